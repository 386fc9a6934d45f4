// Pending response map

module vcu_pending_map (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,

  // snoop response read and clear
  input  logic            rsp_valid,
  input  logic [7:0]      rsp_entry,
  input  logic [2:0]      rsp_socket,
  output logic            rsp_live,

  // walk read and clear, one port per tracker lane
  input  logic [1:0]      walk_valid,
  input  logic [1:0][6:0] walk_index,
  input  logic [7:0]      walk_clear,
  output logic [1:0][7:0] walk_live,

  // allocation write
  input  logic            alloc_valid,
  input  logic [7:0]      alloc_entry,
  input  logic [7:0]      alloc_bits,

  output logic            any_live
);

  logic [255:0][7:0] live;
  logic [7:0]        rsp_bit;

  assign rsp_bit = 8'd1 << rsp_socket;

  // Read ports
  assign rsp_live     = live[rsp_entry][rsp_socket];
  assign walk_live[0] = live[{1'b0, walk_index[0]}];
  assign walk_live[1] = live[{1'b1, walk_index[1]}];

  // Update entries
  // The response and the walk clear at the same edge; the walk leaves out the response's
  // bit itself, so clearing both masks here gives the same state.
  for (genvar e = 0; e < 256; e++) begin : g_entry
    logic       rsp_hit;
    logic       walk_hit;
    logic [7:0] cleared;

    assign rsp_hit  = rsp_valid && (rsp_entry == 8'(e));
    assign walk_hit = walk_valid[e / 128] && (walk_index[e / 128] == 7'(e % 128));
    assign cleared  = live[e] & ~(rsp_hit ? rsp_bit : 8'd0) & ~(walk_hit ? walk_clear : 8'd0);

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        live[e] <= 8'd0;
      end else if (alloc_valid && alloc_entry == 8'(e)) begin
        live[e] <= alloc_bits;
      end else begin
        live[e] <= cleared;
      end
    end
  end

  // Report any live bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_live <= 1'b0;
    end else begin
      any_live <= |live;
    end
  end

endmodule
