// Memory BIST engine

module vcu_mbist #(
  parameter int WALK_LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_se,

  // control and result
  input  logic                       start,
  input  logic [2:0]                 background,
  output logic                       running,
  output logic                       done,
  output logic                       fail,
  output logic [WALK_LANES+1:0]      fail_macros,

  // shared operation
  output logic                       op_valid,
  output logic                       op_write,
  output logic [7:0]                 op_addr,
  output logic [63:0]                op_wdata,

  // read-back from the lanes' read registers
  input  logic [WALK_LANES-1:0][63:0] dir_rdata,
  input  logic [1:0][63:0]            trk_rdata
);

  localparam int MACROS = WALK_LANES + 2;

  // March elements
  localparam logic [2:0] WRITE_ALL   = 3'd0;
  localparam logic [2:0] DOWN_FROM_1 = 3'd1;
  localparam logic [2:0] DOWN_FROM_0 = 3'd2;
  localparam logic [2:0] UP_FROM_1   = 3'd3;
  localparam logic [2:0] UP_FROM_0   = 3'd4;
  localparam logic [2:0] READ_ALL    = 3'd5;

  logic        engine_clk;
  logic [2:0]  pattern_select;
  logic        sequencing;
  logic [2:0]  element;
  logic [2:0]  step;
  logic [7:0]  addr;
  logic [3:1]  check;
  logic [3:1]  check_upper;
  logic        op_one;
  logic [2:1]  expect_one;
  logic [63:0] expected;

  // Gate the whole engine while idle
  vcu_clock_gate u_gate (
    .clk         (clk),
    .enable      (running | start | ~rst_n),
    .test_enable (test_se),
    .gated_clk   (engine_clk)
  );

  // Decode the background word
  logic [63:0] pattern;

  always_comb begin
    case (pattern_select)
      3'd1:    pattern = 64'h5555_5555_5555_5555;
      3'd2:    pattern = 64'h3333_3333_3333_3333;
      3'd3:    pattern = 64'h0f0f_0f0f_0f0f_0f0f;
      3'd4:    pattern = 64'h00ff_00ff_00ff_00ff;
      3'd5:    pattern = 64'h0000_ffff_0000_ffff;
      3'd6:    pattern = 64'h0000_0000_ffff_ffff;
      default: pattern = 64'h0000_0000_0000_0000;
    endcase
  end

  // Decode the current operation
  logic read;
  logic data_one;
  logic step_last;
  logic descending;
  logic addr_last;
  logic next_descending;

  assign read            = element == READ_ALL || (element != WRITE_ALL && !step[0]);
  assign step_last       = element == WRITE_ALL || element == READ_ALL || step == 3'd4;
  assign descending      = element == DOWN_FROM_1 || element == DOWN_FROM_0;
  assign addr_last       = addr == (descending ? 8'h00 : 8'hff);
  assign next_descending = element == WRITE_ALL || element == DOWN_FROM_1;

  always_comb begin
    case (element)
      DOWN_FROM_1, UP_FROM_1: data_one = step == 3'd0;
      DOWN_FROM_0, UP_FROM_0: data_one = step != 3'd0;
      default:                data_one = 1'b1;
    endcase
  end

  // Step through the elements, words and operations
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      sequencing <= 1'b0;
      element    <= WRITE_ALL;
      step       <= '0;
      addr       <= '0;
    end else if (start && !running) begin
      sequencing <= 1'b1;
      element    <= WRITE_ALL;
      step       <= '0;
      addr       <= '0;
    end else if (sequencing) begin
      if (!step_last) begin
        step <= step + 3'd1;
      end else begin
        step <= '0;
        if (!addr_last) begin
          addr <= descending ? addr - 8'd1 : addr + 8'd1;
        end else if (element == READ_ALL) begin
          sequencing <= 1'b0;
        end else begin
          element <= element + 3'd1;
          addr    <= next_descending ? 8'hff : 8'h00;
        end
      end
    end
  end

  // Present the operation to every lane
  always_ff @(posedge engine_clk) begin
    if (!rst_n)
      op_valid <= 1'b0;
    else
      op_valid <= sequencing;
  end

  always_ff @(posedge engine_clk) begin
    op_write <= !read;
    op_one   <= data_one;
    op_addr  <= addr;
    op_wdata <= data_one ? ~pattern : pattern;
  end

  // Delay the expectation to the read-back cycle, three cycles after the operation
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      check       <= '0;
      check_upper <= '0;
    end else begin
      check       <= {check[2:1], op_valid & ~op_write};
      check_upper <= {check_upper[2:1], op_addr[7]};
    end
  end

  always_ff @(posedge engine_clk) begin
    expect_one <= {expect_one[1], op_one};
    expected   <= expect_one[2] ? ~pattern : pattern;
  end

  // Compare every macro and keep its failures.
  // The tracker macros hold only the lower half, so their read-back is ignored for addresses with bit 7 set.
  logic [MACROS-1:0] mismatch;

  for (genvar i = 0; i < WALK_LANES; i++) begin : u_dir_compare
    assign mismatch[i] = check[3] && dir_rdata[i] != expected;
  end

  for (genvar i = 0; i < 2; i++) begin : u_trk_compare
    assign mismatch[WALK_LANES + i] = check[3] && !check_upper[3] && trk_rdata[i] != expected;
  end

  // Finish when no read-back is left in flight
  logic draining;

  assign draining = running && !sequencing && !op_valid && check == '0;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      done        <= 1'b0;
      fail        <= 1'b0;
      fail_macros <= '0;
    end else if (start && !running) begin
      running     <= 1'b1;
      done        <= 1'b0;
      fail        <= 1'b0;
      fail_macros <= '0;
    end else begin
      fail_macros <= fail_macros | mismatch;
      if (draining) begin
        running <= 1'b0;
        done    <= 1'b1;
        fail    <= |fail_macros;
      end
    end
  end

  // Latch the background at the start
  always_ff @(posedge engine_clk) begin
    if (!rst_n)
      pattern_select <= '0;
    else if (start && !running)
      pattern_select <= background;
  end

endmodule
