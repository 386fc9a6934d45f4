// Directory lane

module vcu_dir_lane
  import vcu_ecc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  input  logic [7:0]  mask,

  // sweep control
  input  logic        walk_restart,
  input  logic        init_start,
  output logic        sweep_busy,
  output logic        walk_read,

  // home pipeline write
  input  logic        home_load,
  input  logic [7:0]  home_index,
  input  logic [63:0] home_word,
  input  logic        home_flip_a,
  input  logic [5:0]  home_bit_a,
  input  logic        home_flip_b,
  input  logic [5:0]  home_bit_b,
  output logic        home_busy,

  // hit FIFO towards the poison queue
  output logic        hit_valid,
  output logic [63:0] hit_data,
  input  logic        hit_pop,

  // ECC events
  output logic        corr_event,
  output logic        uncorr_event,
  output logic [7:0]  uncorr_index,

  // macro, through the wrapper
  output logic        mem_ce,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,

  // BIST
  input  logic        bist_mode,
  input  logic        op_valid,
  input  logic        op_write,
  input  logic [7:0]  op_addr,
  input  logic [63:0] op_wdata,
  output logic [63:0] read_data,

  output logic        busy
);

  localparam int         HIT_DEPTH = 5;
  localparam logic [8:0] ENTRIES   = 9'd256;

  // sweep state
  logic        init_mode;
  logic [8:0]  remaining;
  logic [7:0]  pointer;

  // home write register
  logic        home_valid;
  logic        home_held;
  logic [7:0]  home_index_q;
  logic [63:0] home_word_q;
  logic        home_flip_a_q;
  logic [5:0]  home_bit_a_q;
  logic        home_flip_b_q;
  logic [5:0]  home_bit_b_q;
  logic        home_clk;
  logic        home_poison;
  logic [63:0] home_inject;
  logic [63:0] home_store;

  // arbiter
  logic [2:0]  hit_credits;
  logic [2:0]  credit_base;
  logic        reserve;
  logic        give_back;
  logic        credit_ok;
  logic        bist_grant;
  logic        init_want;
  logic        walk_want;
  logic        home_want;
  logic        read_want;
  logic        open_slot;
  logic        pick_home;
  logic        wb_grant;
  logic        init_grant;
  logic        home_grant;
  logic        read_grant;
  logic        sweep_grant;
  logic        prefer_home;

  // macro clock gates
  logic        wdata_clk;
  logic        rdata_clk;

  // walk pipeline
  logic        s1_read;
  logic        s1_home;
  logic        s2_read;
  logic        s2_home;
  logic        s2_replaced;
  logic [7:0]  s2_index;
  logic        s3_read;
  logic        s3_home;
  logic        s3_replaced;
  logic [7:0]  s3_index;
  logic        macro_read;
  logic [63:0] read_q;
  logic [63:0] replace_data;
  logic [5:0]  replace_syndrome;
  logic        replace_overall;
  logic        replace_clk;
  logic        replace_load;
  logic        inject_b_alone;

  logic [63:0] read_encoded;

  logic        s4_read;
  logic        s4_home;
  logic        s4_cancel;
  logic [7:0]  s4_index;
  logic [63:0] s4_word;
  logic [5:0]  s4_syndrome;
  logic [7:0]  s4_overall_parts;
  logic        s4_overall;
  logic [63:0] s4_corrected;
  logic        s4_correctable;
  logic        s4_uncorrectable;
  logic        s4_hit;

  logic        wb_valid;
  logic [7:0]  wb_index;
  logic [63:0] wb_word;
  logic        wb_clk;

  logic        hit_push;
  logic [63:0] hit_push_data;

  // Hold a home write until granted
  // A write stored poisoned keeps the register until its poison write enters the hit FIFO.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      home_valid <= 1'b0;
      home_held  <= 1'b0;
    end else if (home_load) begin
      home_valid <= 1'b1;
      home_held  <= 1'b0;
    end else if (home_grant && !home_poison) begin
      home_valid <= 1'b0;
    end else if (home_grant) begin
      home_held  <= 1'b1;
    end else if (s4_home) begin
      home_valid <= 1'b0;
      home_held  <= 1'b0;
    end
  end

  vcu_clock_gate u_home_gate (
    .clk         (clk),
    .enable      (home_load || !rst_n),
    .test_enable (test_se),
    .gated_clk   (home_clk)
  );

  always_ff @(posedge home_clk) begin
    home_index_q  <= home_index;
    home_word_q   <= home_word;
    home_flip_a_q <= home_flip_a;
    home_bit_a_q  <= home_bit_a;
    home_flip_b_q <= home_flip_b;
    home_bit_b_q  <= home_bit_b;
  end

  assign home_busy = home_valid;

  // Check the owner against the mask in the grant cycle
  assign home_poison = (home_word_q[STATE_LSB +: 2] == STATE_VALID)
                    && ((home_word_q[OWNER_LSB +: 8] & mask) != 8'd0);
  assign home_inject = (home_flip_a_q ? (64'd1 << home_bit_a_q) : 64'd0)
                     | (home_flip_b_q ? (64'd1 << home_bit_b_q) : 64'd0);
  assign home_store  = home_word_q ^ (home_poison ? POISON_FLIP : 64'd0) ^ home_inject;

  // Arbitrate: BIST, write-back, initialization, then home writes and walk reads in turn
  assign credit_ok   = (hit_credits != 3'd0);
  assign bist_grant  = bist_mode && op_valid;
  assign init_want   = init_mode && (remaining != 9'd0);
  assign walk_want   = !init_mode && ((remaining != 9'd0) || walk_restart);
  assign home_want   = home_valid && !home_held && (credit_ok || !home_poison);
  assign read_want   = walk_want && credit_ok;
  assign open_slot   = !bist_mode && !wb_valid && !init_want;
  assign pick_home   = home_want && (prefer_home || !read_want);
  assign wb_grant    = !bist_mode && wb_valid;
  assign init_grant  = !bist_mode && !wb_valid && init_want;
  assign home_grant  = open_slot && pick_home;
  assign read_grant  = open_slot && read_want && !pick_home;
  assign sweep_grant = read_grant || init_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_home <= 1'b0;
    end else if (read_grant) begin
      prefer_home <= 1'b1;
    end else if (home_grant) begin
      prefer_home <= 1'b0;
    end
  end

  // Reserve hit FIFO room for every read in flight
  // The grant and the return of a read that missed come late, so they only pick among
  // sums made ahead of them.
  assign credit_base = hit_credits + 3'(hit_pop);
  assign reserve     = read_grant || (home_grant && home_poison);
  assign give_back   = s4_read && !s4_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_credits <= 3'(HIT_DEPTH);
    end else if (reserve && !give_back) begin
      hit_credits <= credit_base - 3'd1;
    end else if (give_back && !reserve) begin
      hit_credits <= credit_base + 3'd1;
    end else begin
      hit_credits <= credit_base;
    end
  end

  // Step the sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_mode <= 1'b0;
      remaining <= 9'd0;
      pointer   <= 8'd0;
    end else if (init_start) begin
      init_mode <= 1'b1;
      remaining <= ENTRIES;
      pointer   <= 8'd0;
    end else begin
      if (walk_restart) begin
        remaining <= sweep_grant ? ENTRIES - 9'd1 : ENTRIES;
      end else if (sweep_grant) begin
        remaining <= remaining - 9'd1;
      end
      if (sweep_grant) begin
        pointer <= (remaining == 9'd1 && !walk_restart) ? '0 : pointer + 1'b1;
      end
      if (sweep_grant && remaining == 9'd1) begin
        init_mode <= 1'b0;
      end
    end
  end

  // Register the access next to the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
    end else begin
      mem_ce <= bist_grant || wb_grant || init_grant || home_grant || read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_mode) begin
      mem_we   <= op_write;
      mem_addr <= op_addr;
    end else begin
      mem_we   <= !read_grant;
      mem_addr <= wb_grant   ? wb_index
                : home_grant ? home_index_q
                :              pointer;
    end
  end

  vcu_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (bist_mode || wb_grant || init_grant || home_grant || !rst_n),
    .test_enable (test_se),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (bist_mode) begin
      mem_wdata <= op_wdata;
    end else if (wb_grant) begin
      mem_wdata <= wb_word;
    end else if (home_grant) begin
      mem_wdata <= home_store;
    end else begin
      mem_wdata <= 64'd0;
    end
  end


  // Track walk reads and poisoned home writes in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_read     <= 1'b0;
      s1_home     <= 1'b0;
      s2_read     <= 1'b0;
      s2_home     <= 1'b0;
      s3_read     <= 1'b0;
      s3_home     <= 1'b0;
      s2_replaced <= 1'b0;
      s3_replaced <= 1'b0;
      macro_read  <= 1'b0;
      walk_read   <= 1'b0;
    end else begin
      s1_read     <= read_grant;
      s1_home     <= home_grant && home_poison;
      s2_read     <= s1_read;
      s2_home     <= s1_home;
      s3_read     <= s2_read;
      s3_home     <= s2_home;
      s2_replaced <= home_grant && s1_read && (home_index_q == mem_addr);
      s3_replaced <= s2_replaced || (home_grant && s2_read && (home_index_q == s2_index));
      macro_read  <= mem_ce && !mem_we;
      walk_read   <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    s2_index <= mem_addr;
    s3_index <= s2_index;
  end

  // Replace an entry in flight before its compare by the home write
  assign replace_load = home_grant && ((s1_read && home_index_q == mem_addr)
                                    || (s2_read && home_index_q == s2_index));

  vcu_clock_gate u_replace_gate (
    .clk         (clk),
    .enable      (replace_load || !rst_n),
    .test_enable (test_se),
    .gated_clk   (replace_clk)
  );

  // Store its syndrome with it: the home word is a code word, so only the injected bits
  // leave a syndrome, and the replacement select stays out of the parity trees below.
  assign inject_b_alone = home_flip_b_q && !(home_flip_a_q && home_bit_a_q == home_bit_b_q);

  always_ff @(posedge replace_clk) begin
    replace_data     <= home_store;
    replace_syndrome <= (home_flip_a_q ? bit_syndrome(home_bit_a_q) : 6'd0)
                      ^ (inject_b_alone ? bit_syndrome(home_bit_b_q) : 6'd0);
    replace_overall  <= home_flip_a_q ^ inject_b_alone;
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

  // Compute the syndrome of the read word
  vcu_ecc_encode u_encode (
    .payload (read_q[56:0]),
    .word    (read_encoded)
  );

  // A home write granted from the compare on cancels the write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_read   <= 1'b0;
      s4_home   <= 1'b0;
      s4_cancel <= 1'b0;
    end else begin
      s4_read   <= s3_read;
      s4_home   <= s3_home;
      s4_cancel <= home_grant && s3_read && (home_index_q == s3_index);
    end
  end

  // Register the overall parity in bytes and finish it beside the syndrome decode,
  // which keeps the 64-input tree out of this cycle.
  always_ff @(posedge clk) begin
    s4_index <= s3_index;
    if (s3_replaced) begin
      s4_word          <= replace_data;
      s4_syndrome      <= replace_syndrome;
      s4_overall_parts <= {7'd0, replace_overall};
    end else begin
      s4_word     <= read_q;
      s4_syndrome <= read_q[PARITY_LSB +: 6] ^ read_encoded[PARITY_LSB +: 6];
      for (int part = 0; part < 8; part++) begin
        s4_overall_parts[part] <= ^read_q[8 * part +: 8];
      end
    end
  end

  assign s4_overall = ^s4_overall_parts;

  // Correct and compare
  vcu_ecc_decode u_decode (
    .word          (s4_word),
    .syndrome      (s4_syndrome),
    .overall       (s4_overall),
    .corrected     (s4_corrected),
    .correctable   (s4_correctable),
    .uncorrectable (s4_uncorrectable)
  );

  assign s4_hit = s4_read
               && !s4_uncorrectable
               && (s4_corrected[STATE_LSB +: 2] == STATE_VALID)
               && ((s4_corrected[OWNER_LSB +: 8] & mask) != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_event   <= 1'b0;
      uncorr_event <= 1'b0;
    end else begin
      corr_event   <= s4_read && s4_correctable;
      uncorr_event <= s4_read && s4_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    uncorr_index <= s4_index;
  end

  // Request the write-back of a hit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= s4_hit && !s4_cancel && !(home_grant && home_index_q == s4_index);
    end
  end

  vcu_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (s4_hit || !rst_n),
    .test_enable (test_se),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_index <= s4_index;
    wb_word  <= s4_corrected ^ POISON_FLIP;
  end

  // Queue poison writes of walk hits and poisoned home writes
  assign hit_push      = s4_hit || s4_home;
  assign hit_push_data = s4_home ? {1'b1, home_index_q, home_word_q[54:0]}
                                 : {1'b0, s4_index, s4_corrected[54:0]};

  vcu_fifo #(
    .WIDTH (64),
    .DEPTH (HIT_DEPTH)
  ) u_hit_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_se    (test_se),
    .push       (hit_push),
    .push_data  (hit_push_data),
    .pop        (hit_pop),
    .head_valid (hit_valid),
    .head_data  (hit_data),
    .full       ()
  );

  assign sweep_busy = (remaining != 9'd0) || s1_read || s2_read || s3_read || s4_read || wb_valid;
  assign busy       = sweep_busy || home_valid || hit_valid;

endmodule
