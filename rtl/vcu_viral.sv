// Viral flags and wires

module vcu_viral (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       viral_valid,
  input  logic [2:0] viral_socket,
  input  logic [7:0] viral_clr,
  input  logic [7:0] mask,

  output logic       viral_active,
  output logic [7:0] viral_sockets,
  output logic [7:0] viral_failed
);

  logic [7:0] raised;
  logic [7:0] flags_next;

  assign raised     = viral_valid ? (8'd1 << viral_socket) : 8'd0;
  assign flags_next = (viral_sockets & ~viral_clr) | raised;

  // Set by viral messages, cleared by software; a message in the same cycle wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      viral_sockets <= 8'd0;
      viral_failed  <= 8'd0;
      viral_active  <= 1'b0;
    end else begin
      viral_sockets <= flags_next;
      viral_failed  <= mask;
      viral_active  <= (flags_next != 8'd0) || (mask != 8'd0);
    end
  end

endmodule
