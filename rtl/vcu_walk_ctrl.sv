// Walk control

module vcu_walk_ctrl #(
  parameter int WALK_LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // mask changes
  input  logic                  fail_valid,
  input  logic [2:0]            fail_socket,
  input  logic [7:0]            fail_set,
  input  logic [7:0]            fail_clr,
  output logic [7:0]            mask,
  output logic [WALK_LANES-1:0][7:0] lane_mask,

  // BIST requests and state
  input  logic                  test_mbist,
  input  logic                  bist_start,
  input  logic [2:0]            bist_background,
  input  logic                  bist_running,
  output logic                  mbist_start,
  output logic [2:0]            mbist_background,
  output logic [WALK_LANES+1:0] lane_bist,

  // lanes
  input  logic [WALK_LANES-1:0] dir_sweep_busy,
  input  logic [1:0]            trk_sweep_busy,
  input  logic [WALK_LANES-1:0] dir_walk_read,
  input  logic [1:0]            trk_walk_read,
  output logic                  walk_restart,
  output logic                  init_start,

  // status
  output logic                  init_busy,
  output logic                  walk_busy,
  output logic                  bist_busy,
  output logic                  hold,
  output logic                  credit_start,
  output logic                  sweep_done,
  output logic [15:0]           sweep_cycles
);

  typedef enum logic [1:0] {
    PHASE_START,
    PHASE_BIST,
    PHASE_INIT,
    PHASE_RUN
  } phase_t;

  phase_t      phase;
  logic        first_init;
  logic        bist_seen;
  logic        walking;
  logic        pending;
  logic        lanes_busy;
  logic        any_read;
  logic [7:0]  fail_bits;
  logic        gain;
  logic        walk_go;
  logic        walk_stop;
  logic        walk_end;

  logic        counting;
  logic [15:0] cycle_count;
  logic [15:0] last_read;

  assign lanes_busy = (dir_sweep_busy != '0) || (trk_sweep_busy != 2'b00);
  assign any_read   = (dir_walk_read != '0) || (trk_walk_read != 2'b00);

  // Update the failed-socket mask
  assign fail_bits = fail_set | (fail_valid ? (8'd1 << fail_socket) : 8'd0);
  assign gain      = (fail_bits & ~mask) != 8'd0;

  // Keep one copy of the mask for each directory lane, which loads it on every read and
  // home write, so the wide fan-out is split at the register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask      <= 8'd0;
      lane_mask <= '0;
    end else begin
      mask      <= (mask & ~fail_clr) | fail_bits;
      lane_mask <= {WALK_LANES{(mask & ~fail_clr) | fail_bits}};
    end
  end

  // Sequence BIST, initialization and normal operation
  // Each lane gets its own copy of the BIST phase, which gives BIST its macro from the
  // start pulse until the engine has stopped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase            <= PHASE_START;
      first_init       <= 1'b1;
      bist_seen        <= 1'b0;
      mbist_start      <= 1'b0;
      mbist_background <= 3'd0;
      lane_bist        <= '0;
      init_start       <= 1'b0;
      credit_start     <= 1'b0;
    end else begin
      mbist_start  <= 1'b0;
      init_start   <= 1'b0;
      credit_start <= 1'b0;
      case (phase)
        PHASE_START: begin
          if (test_mbist) begin
            phase            <= PHASE_BIST;
            mbist_start      <= 1'b1;
            mbist_background <= 3'd0;
            lane_bist        <= '1;
            bist_seen        <= 1'b0;
          end else begin
            phase      <= PHASE_INIT;
            init_start <= 1'b1;
          end
        end
        PHASE_BIST: begin
          if (bist_running) begin
            bist_seen <= 1'b1;
          end else if (bist_seen) begin
            phase      <= PHASE_INIT;
            lane_bist  <= '0;
            init_start <= 1'b1;
          end
        end
        PHASE_INIT: begin
          if (!init_start && !lanes_busy) begin
            phase        <= PHASE_RUN;
            first_init   <= 1'b0;
            credit_start <= first_init;
          end
        end
        default: begin
          if (bist_start) begin
            phase            <= PHASE_BIST;
            mbist_start      <= 1'b1;
            mbist_background <= bist_background;
            lane_bist        <= '1;
            bist_seen        <= 1'b0;
          end
        end
      endcase
    end
  end

  // Start or restart the walk on every gain of the mask
  // A walk is deferred while BIST or initialization runs. A BIST start that races a walk
  // start wins, and the walk runs again after the initialization sweep.
  assign walk_go   = (phase == PHASE_RUN) && !bist_start && (gain || pending);
  assign walk_stop = (phase == PHASE_RUN) && bist_start;
  assign walk_end  = walking && !walk_restart && !lanes_busy && !walk_go && !walk_stop && !gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking      <= 1'b0;
      pending      <= 1'b0;
      walk_restart <= 1'b0;
      sweep_done   <= 1'b0;
    end else begin
      walk_restart <= walk_go;
      sweep_done   <= 1'b0;
      if (walk_go) begin
        walking <= 1'b1;
        pending <= 1'b0;
      end else if (walk_stop) begin
        walking <= 1'b0;
        pending <= pending || gain || walking;
      end else if (gain) begin
        pending <= 1'b1;
      end else if (walk_end) begin
        walking    <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // Measure from the first to the last walk read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting     <= 1'b0;
      cycle_count  <= 16'd0;
      last_read    <= 16'd0;
      sweep_cycles <= 16'd0;
    end else begin
      if (walk_go && !walking) begin
        counting <= 1'b0;
      end else if (any_read && !counting) begin
        counting    <= 1'b1;
        cycle_count <= 16'd1;
        last_read   <= 16'd1;
      end else if (counting) begin
        if (cycle_count != 16'hffff) begin
          cycle_count <= cycle_count + 16'd1;
        end
        if (any_read) begin
          last_read <= (cycle_count == 16'hffff) ? cycle_count : cycle_count + 16'd1;
        end
      end
      if (walk_end) begin
        sweep_cycles <= last_read;
      end
    end
  end

  assign init_busy = (phase == PHASE_START) || (phase == PHASE_INIT);
  assign bist_busy = (phase == PHASE_BIST);
  assign walk_busy = walking || pending;
  assign hold      = (phase != PHASE_RUN) || bist_start;

endmodule
