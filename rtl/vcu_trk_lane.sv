// Tracker lane

module vcu_trk_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  input  logic [7:0]  mask,

  // sweep control
  input  logic        walk_restart,
  input  logic        init_start,
  output logic        sweep_busy,
  output logic        walk_read,

  // allocation
  input  logic        alloc_valid,
  input  logic [6:0]  alloc_index,
  input  logic [63:0] alloc_record,
  output logic        alloc_grant,

  // response queue slot
  output logic        slot_want,
  input  logic        slot_ok,

  // pending map
  output logic        map_valid,
  output logic [6:0]  map_index,
  output logic [7:0]  map_group,
  output logic [15:0] map_member,
  output logic [7:0]  map_clear_group,
  output logic [15:0] map_clear_member,
  input  logic [7:0]  map_live,
  input  logic [7:0]  race_exclude,

  // synthesized response
  output logic        synth_valid,
  output logic [6:0]  synth_index,
  output logic [7:0]  synth_sockets,
  output logic [11:0] synth_txn,
  output logic [2:0]  synth_requester,
  output logic [39:0] synth_addr,
  output logic        slot_release,

  // macro, through the wrapper
  output logic        mem_ce,
  output logic        mem_we,
  output logic [6:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,

  // BIST
  input  logic        bist_mode,
  input  logic        op_valid,
  input  logic        op_write,
  input  logic [7:0]  op_addr,
  input  logic [63:0] op_wdata,
  output logic [63:0] read_data
);

  localparam logic [7:0] RECORDS = 8'd128;

  // sweep state
  logic        init_mode;
  logic [7:0]  remaining;
  logic [6:0]  pointer;

  // arbiter
  logic        bist_grant;
  logic        init_want;
  logic        walk_want;
  logic        pick_alloc;
  logic        read_grant;
  logic        init_grant;
  logic        sweep_grant;
  logic        prefer_alloc;

  // macro clock gates
  logic        wdata_clk;
  logic        rdata_clk;

  // walk pipeline
  logic        s1_read;
  logic        s2_read;
  logic        s2_replaced;
  logic [6:0]  s2_index;
  logic        s3_read;
  logic        s3_replaced;
  logic [6:0]  s3_index;
  logic        macro_read;
  logic [63:0] read_q;
  logic [63:0] replace_data;
  logic        replace_clk;
  logic        s4_valid;
  logic        s4_synth;

  logic [63:0] record;
  logic        alloc_same;
  logic [7:0]  orphan;

  // Arbitrate: BIST, initialization, then allocations and walk reads in turn
  assign bist_grant  = bist_mode && op_valid && !op_addr[7];
  assign init_want   = init_mode && (remaining != 8'd0);
  assign walk_want   = !init_mode && ((remaining != 8'd0) || walk_restart);
  assign slot_want   = !bist_mode && !init_want && (alloc_valid || walk_want);
  assign pick_alloc  = alloc_valid && (prefer_alloc || !walk_want);
  assign alloc_grant = slot_want && slot_ok && pick_alloc;
  assign read_grant  = slot_want && slot_ok && !pick_alloc;
  assign init_grant  = !bist_mode && init_want;
  assign sweep_grant = read_grant || init_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_alloc <= 1'b0;
    end else if (read_grant) begin
      prefer_alloc <= 1'b1;
    end else if (alloc_grant) begin
      prefer_alloc <= 1'b0;
    end
  end

  // Step the sweep
  // The pointer returns to record 0 when a sweep ends, so a walk from idle starts there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_mode <= 1'b0;
      remaining <= 8'd0;
      pointer   <= 7'd0;
    end else if (init_start) begin
      init_mode <= 1'b1;
      remaining <= RECORDS;
      pointer   <= 7'd0;
    end else begin
      if (walk_restart) begin
        remaining <= sweep_grant ? RECORDS - 8'd1 : RECORDS;
      end else if (sweep_grant) begin
        remaining <= remaining - 8'd1;
      end
      if (sweep_grant) begin
        pointer <= (remaining == 8'd1 && !walk_restart) ? '0 : pointer + 1'b1;
      end
      if (sweep_grant && remaining == 8'd1) begin
        init_mode <= 1'b0;
      end
    end
  end

  // Register the access next to the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
    end else begin
      mem_ce <= bist_grant || init_grant || alloc_grant || read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_mode) begin
      mem_we   <= op_write;
      mem_addr <= op_addr[6:0];
    end else begin
      mem_we   <= !read_grant;
      mem_addr <= alloc_grant ? alloc_index : pointer;
    end
  end

  vcu_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (bist_mode || init_grant || alloc_grant || !rst_n),
    .test_enable (test_se),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (bist_mode) begin
      mem_wdata <= op_wdata;
    end else if (alloc_grant) begin
      mem_wdata <= alloc_record;
    end else begin
      mem_wdata <= 64'd0;
    end
  end


  // Track walk reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_read     <= 1'b0;
      s2_read     <= 1'b0;
      s3_read     <= 1'b0;
      s2_replaced <= 1'b0;
      s3_replaced <= 1'b0;
      macro_read  <= 1'b0;
      walk_read   <= 1'b0;
    end else begin
      s1_read     <= read_grant;
      s2_read     <= s1_read;
      s3_read     <= s2_read;
      s2_replaced <= alloc_grant && s1_read && (alloc_index == mem_addr);
      s3_replaced <= s2_replaced || (alloc_grant && s2_read && (alloc_index == s2_index));
      macro_read  <= mem_ce && !mem_we;
      walk_read   <= read_grant;
    end
  end

  // Decode the record one-hot on the way into the map, one copy for its read and one for
  // its clear
  always_ff @(posedge clk) begin
    s2_index         <= mem_addr;
    s3_index         <= s2_index;
    map_group        <= 8'd1 << s2_index[6:4];
    map_member       <= 16'd1 << s2_index[3:0];
    map_clear_group  <= 8'd1 << s2_index[6:4];
    map_clear_member <= 16'd1 << s2_index[3:0];
  end

  // Replace a record in flight by its allocation
  vcu_clock_gate u_replace_gate (
    .clk         (clk),
    .enable      (alloc_grant || !rst_n),
    .test_enable (test_se),
    .gated_clk   (replace_clk)
  );

  always_ff @(posedge replace_clk) begin
    replace_data <= alloc_record;
  end

  // Register read data with nothing in front
  vcu_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (macro_read || !rst_n),
    .test_enable (test_se),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    read_q <= mem_rdata;
  end

  assign read_data = read_q;

  // Find orphaned sockets
  // An allocation of this record in the same cycle replaces its live bits with ones
  // that already leave out every failed socket, so the walk has nothing to answer.
  assign map_valid  = s3_read;
  assign map_index  = s3_index;
  assign record     = s3_replaced ? replace_data : read_q;
  assign alloc_same = alloc_grant && (alloc_index == s3_index);
  assign orphan     = map_live & mask & ~race_exclude & {8{!alloc_same}};

  // Give the slot back from a register of its own, apart from the loaded synth flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid     <= 1'b0;
      s4_synth     <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      s4_valid     <= s3_read;
      s4_synth     <= s3_read && (orphan != 8'd0);
      slot_release <= s3_read && (orphan == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    synth_index     <= s3_index;
    synth_sockets   <= orphan;
    synth_txn       <= record[51:40];
    synth_requester <= record[54:52];
    synth_addr      <= record[39:0];
  end

  assign synth_valid  = s4_synth;
  assign sweep_busy   = (remaining != 8'd0) || s1_read || s2_read || s3_read || s4_valid;

endmodule
