// Register FIFO with gated entries

module vcu_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_se,

  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,

  output logic                         head_valid,
  output logic [WIDTH-1:0]             head_data,
  output logic                         full
);

  localparam int PTR_BITS   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] count;
  logic [DEPTH-1:0]      entry_clk;
  logic [WIDTH-1:0]      entry [DEPTH];

  // Advance pointers and count
  // Empty and full are kept as registers of their own, since they select wide data paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      count      <= '0;
      head_valid <= 1'b0;
      full       <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count      <= count + 1'b1;
        head_valid <= 1'b1;
        full       <= (count == COUNT_BITS'(DEPTH - 1));
      end else if (pop && !push) begin
        count      <= count - 1'b1;
        head_valid <= (count != COUNT_BITS'(1));
        full       <= 1'b0;
      end
    end
  end

  // Store entries behind their own clock gates
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    vcu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_ptr == PTR_BITS'(e)) || !rst_n),
      .test_enable (test_se),
      .gated_clk   (entry_clk[e])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[e]) begin
      data <= push_data;
    end

    assign entry[e] = data;
  end

  // Select the head; pointers never pass DEPTH - 1
  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_ptr == PTR_BITS'(e)) begin
        head_data = entry[e];
      end
    end
  end

endmodule
