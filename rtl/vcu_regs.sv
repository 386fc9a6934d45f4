// Register file

module vcu_regs #(
  parameter int WALK_LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  // access from the APB crossing
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [11:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic        acc_err,

  // status
  input  logic        init_busy,
  input  logic        walk_busy,
  input  logic        bist_busy,
  input  logic        idle,
  input  logic [7:0]  failed_mask,
  input  logic [7:0]  viral_flags,

  // events
  input  logic [3:0]  corr_count,
  input  logic [3:0]  uncorr_count,
  input  logic        uncorr_valid,
  input  logic [2:0]  uncorr_bank,
  input  logic [7:0]  uncorr_index,
  input  logic        rsp_dropped,
  input  logic        poison_sent,
  input  logic [1:0]  synth_count,
  input  logic        sweep_done,
  input  logic [15:0] sweep_cycles,
  input  logic        link_bad,
  input  logic        hp_bad,
  input  logic        corr_seen,

  // controls
  output logic [7:0]  fail_set,
  output logic [7:0]  fail_clr,
  output logic [7:0]  viral_clr,
  output logic        inject_armed,
  output logic [5:0]  inject_bit_a,
  output logic [5:0]  inject_bit_b,
  output logic        inject_flip_a,
  output logic        inject_flip_b,
  input  logic        inject_used,

  // BIST
  output logic        bist_start,
  output logic [2:0]  bist_background,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [9:0]  bist_fail_macros
);

  // Word offsets
  localparam logic [9:0] ID           = 10'h000;
  localparam logic [9:0] CONFIG       = 10'h001;
  localparam logic [9:0] STATUS       = 10'h002;
  localparam logic [9:0] FAIL_SET     = 10'h003;
  localparam logic [9:0] FAIL_CLR     = 10'h004;
  localparam logic [9:0] VIRAL        = 10'h005;
  localparam logic [9:0] ERR_STATUS   = 10'h006;
  localparam logic [9:0] ERR_LOG      = 10'h007;
  localparam logic [9:0] CNT_CORR     = 10'h008;
  localparam logic [9:0] CNT_UNCORR   = 10'h009;
  localparam logic [9:0] CNT_DROPPED  = 10'h00a;
  localparam logic [9:0] CNT_POISON   = 10'h00b;
  localparam logic [9:0] CNT_SYNTH    = 10'h00c;
  localparam logic [9:0] CNT_SWEEPS   = 10'h00d;
  localparam logic [9:0] SWEEP_CYCLES = 10'h00e;
  localparam logic [9:0] INJECT       = 10'h010;
  localparam logic [9:0] BIST_CTRL    = 10'h014;
  localparam logic [9:0] BIST_STATUS  = 10'h015;

  localparam logic [31:0] ID_VALUE     = 32'h5643_0100;
  localparam logic [31:0] CONFIG_VALUE = {16'(256 * WALK_LANES), 8'd2, 8'(WALK_LANES)};

  logic [15:0] count_corr;
  logic [15:0] count_uncorr;
  logic [15:0] count_dropped;
  logic [15:0] count_poison;
  logic [15:0] count_synth;
  logic [15:0] count_sweeps;
  logic [15:0] last_sweep_cycles;
  logic [3:0]  error_status;
  logic        error_log_valid;
  logic [2:0]  error_log_bank;
  logic [7:0]  error_log_index;

  // Decode the access
  logic [9:0] word;
  logic       read_only;
  logic       writable;
  logic       refused;
  logic       write_ok;

  assign word = acc_addr[11:2];

  always_comb begin
    read_only = 1'b0;
    writable  = 1'b0;
    case (word)
      ID, CONFIG, STATUS, ERR_LOG, CNT_CORR, CNT_UNCORR, CNT_DROPPED, CNT_POISON,
      CNT_SYNTH, CNT_SWEEPS, SWEEP_CYCLES, BIST_STATUS:
        read_only = 1'b1;
      FAIL_SET, FAIL_CLR, VIRAL, ERR_STATUS, INJECT, BIST_CTRL:
        writable = 1'b1;
      default: ;
    endcase
  end

  // Refuse by address, access type and state.
  // Background 7 names no pattern, so a BIST_CTRL write that selects it is refused.
  always_comb begin
    refused = !(read_only || writable);
    if (acc_write) begin
      if (read_only)
        refused = 1'b1;
      if (word == FAIL_CLR && (walk_busy || init_busy))
        refused = 1'b1;
      if (word == BIST_CTRL && ((acc_wdata[0] && !idle) || acc_wdata[6:4] == 3'd7))
        refused = 1'b1;
    end
  end

  assign write_ok = acc_valid && acc_write && !refused;

  // Select read data
  logic [31:0] read_value;

  always_comb begin
    case (word)
      ID:           read_value = ID_VALUE;
      CONFIG:       read_value = CONFIG_VALUE;
      STATUS:       read_value = {8'd0, viral_flags, failed_mask, 4'd0, idle, bist_busy, walk_busy, init_busy};
      FAIL_SET:     read_value = {24'd0, failed_mask};
      FAIL_CLR:     read_value = {24'd0, failed_mask};
      VIRAL:        read_value = {24'd0, viral_flags};
      ERR_STATUS:   read_value = {28'd0, error_status};
      ERR_LOG:      read_value = {error_log_valid, 15'd0, error_log_index, 5'd0, error_log_bank};
      CNT_CORR:     read_value = {16'd0, count_corr};
      CNT_UNCORR:   read_value = {16'd0, count_uncorr};
      CNT_DROPPED:  read_value = {16'd0, count_dropped};
      CNT_POISON:   read_value = {16'd0, count_poison};
      CNT_SYNTH:    read_value = {16'd0, count_synth};
      CNT_SWEEPS:   read_value = {16'd0, count_sweeps};
      SWEEP_CYCLES: read_value = {16'd0, last_sweep_cycles};
      INJECT:       read_value = {13'd0, inject_armed, inject_flip_b, inject_flip_a, 2'd0, inject_bit_b, 2'd0, inject_bit_a};
      BIST_CTRL:    read_value = {25'd0, bist_background, 4'd0};
      BIST_STATUS:  read_value = {6'd0, bist_fail_macros, 13'd0, bist_fail, bist_done, bist_running};
      default:      read_value = '0;
    endcase
  end

  // Answer the access
  logic response_clk;

  vcu_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (acc_valid | ~rst_n),
    .test_enable (test_se),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      acc_err   <= 1'b0;
      acc_rdata <= '0;
    end else begin
      acc_err   <= refused;
      acc_rdata <= refused || acc_write ? '0 : read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      acc_done <= 1'b0;
    else
      acc_done <= acc_valid;
  end

  // Drive one-cycle control pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_set   <= '0;
      fail_clr   <= '0;
      viral_clr  <= '0;
      bist_start <= 1'b0;
    end else begin
      fail_set   <= write_ok && word == FAIL_SET ? acc_wdata[7:0] : '0;
      fail_clr   <= write_ok && word == FAIL_CLR ? acc_wdata[7:0] : '0;
      viral_clr  <= write_ok && word == VIRAL ? acc_wdata[7:0] : '0;
      bist_start <= write_ok && word == BIST_CTRL && acc_wdata[0];
    end
  end

  // Keep the BIST background
  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_background <= '0;
    else if (write_ok && word == BIST_CTRL)
      bist_background <= acc_wdata[6:4];
  end

  // Set error bits on events, clear on writes of ones; an event in the same cycle wins
  logic [3:0] error_events;

  assign error_events = {hp_bad, link_bad, uncorr_valid, corr_seen};

  always_ff @(posedge clk) begin
    if (!rst_n)
      error_status <= '0;
    else if (write_ok && word == ERR_STATUS)
      error_status <= (error_status & ~acc_wdata[3:0]) | error_events;
    else
      error_status <= error_status | error_events;
  end

  // Log the last uncorrectable word
  logic error_log_clk;

  vcu_clock_gate u_gate_error_log (
    .clk         (clk),
    .enable      (uncorr_valid | ~rst_n),
    .test_enable (test_se),
    .gated_clk   (error_log_clk)
  );

  always_ff @(posedge error_log_clk) begin
    if (!rst_n) begin
      error_log_valid <= 1'b0;
      error_log_bank  <= '0;
      error_log_index <= '0;
    end else begin
      error_log_valid <= 1'b1;
      error_log_bank  <= uncorr_bank;
      error_log_index <= uncorr_index;
    end
  end

  // Keep the injection setting; a write in the cycle of its use wins
  logic inject_write;
  logic inject_clk;

  assign inject_write = write_ok && word == INJECT;

  vcu_clock_gate u_gate_inject (
    .clk         (clk),
    .enable      (inject_write | inject_used | ~rst_n),
    .test_enable (test_se),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    if (!rst_n) begin
      inject_armed  <= 1'b0;
      inject_bit_a  <= '0;
      inject_bit_b  <= '0;
      inject_flip_a <= 1'b0;
      inject_flip_b <= 1'b0;
    end else if (inject_write) begin
      inject_armed  <= acc_wdata[18];
      inject_bit_a  <= acc_wdata[5:0];
      inject_bit_b  <= acc_wdata[13:8];
      inject_flip_a <= acc_wdata[16];
      inject_flip_b <= acc_wdata[17];
    end else begin
      inject_armed  <= 1'b0;
    end
  end

  // Count events, saturating at all ones
  function automatic logic [15:0] saturating_add(logic [15:0] count, logic [3:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {13'd0, increment};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  localparam int COUNTERS = 6;

  logic [3:0]  increment [COUNTERS];
  logic [15:0] count [COUNTERS];

  assign increment[0] = corr_count;
  assign increment[1] = uncorr_count;
  assign increment[2] = {3'd0, rsp_dropped};
  assign increment[3] = {3'd0, poison_sent};
  assign increment[4] = {2'd0, synth_count};
  assign increment[5] = {3'd0, sweep_done};

  for (genvar i = 0; i < COUNTERS; i++) begin : u_counter
    logic        counter_clk;
    logic [15:0] value;

    vcu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((|increment[i]) | ~rst_n),
      .test_enable (test_se),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n)
        value <= '0;
      else
        value <= saturating_add(value, increment[i]);
    end

    assign count[i] = value;
  end

  assign count_corr    = count[0];
  assign count_uncorr  = count[1];
  assign count_dropped = count[2];
  assign count_poison  = count[3];
  assign count_synth   = count[4];
  assign count_sweeps  = count[5];

  // Keep the length of the last sweep
  logic sweep_clk;

  vcu_clock_gate u_gate_sweep (
    .clk         (clk),
    .enable      (sweep_done | ~rst_n),
    .test_enable (test_se),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (!rst_n)
      last_sweep_cycles <= '0;
    else
      last_sweep_cycles <= sweep_cycles;
  end

endmodule
