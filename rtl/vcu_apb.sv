// APB slave and register crossing

module vcu_apb (
  // APB side
  input  logic        clk_apb,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core side
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        test_se,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_err
);

  // APB domain state
  logic        apb_select;
  logic        apb_skip;
  logic        apb_pending;
  logic        apb_req_toggle;
  logic        apb_core_flag_ack;
  logic        apb_core_flag_tail;
  logic        apb_write_held;
  logic [11:2] apb_addr_held;
  logic [31:0] apb_wdata_held;

  // core domain state
  logic        core_ack_toggle;
  logic        core_busy;
  logic        core_reset_flag;
  logic        core_reset_repeat;
  logic        core_apb_reset_hold;
  logic        core_rsp_err;
  logic [31:0] core_rsp_rdata;
  logic [11:2] core_addr;

  // synchronized partner signals
  logic        apb_ack_sync;
  logic        apb_core_flag_sync;
  logic        core_req_sync;
  logic        core_apb_rst_sync;
  logic        core_flag_ack_sync;

  // ---------------------------------------------------------------
  // APB domain

  vcu_sync #(
    .WIDTH (2)
  ) u_sync_apb (
    .clk   (clk_apb),
    .rst_n (1'b1),
    .d     ({core_ack_toggle, core_reset_flag}),
    .q     ({apb_ack_sync, apb_core_flag_sync})
  );

  // Capture address and data in the setup phase
  logic apb_setup;
  logic apb_held_clk;

  assign apb_setup = apb_psel & ~apb_penable;

  // The held request must not move in a reset, because the core may be taking it, so this gate leaves the reset out
  vcu_clock_gate u_gate_apb_held (
    .clk         (clk_apb),
    .enable      (apb_setup),
    .test_enable (test_se),
    .gated_clk   (apb_held_clk)
  );

  always_ff @(posedge apb_held_clk) begin
    apb_write_held <= apb_pwrite;
    apb_addr_held  <= apb_paddr[11:2];
    apb_wdata_held <= apb_pwdata;
  end

  // Decide each access once
  logic apb_core_held;
  logic apb_outstanding;
  logic apb_handle;
  logic apb_refuse;
  logic apb_launch;
  logic apb_answered;
  logic apb_finish;

  assign apb_core_held   = apb_core_flag_sync | apb_core_flag_tail;
  assign apb_outstanding = apb_req_toggle ^ apb_ack_sync;
  assign apb_handle      = apb_select & ~apb_skip & ~apb_pending & ~apb_pready;
  assign apb_refuse      = apb_handle & apb_core_held;
  assign apb_launch      = apb_handle & ~apb_core_held & ~apb_outstanding;
  assign apb_answered    = apb_pending & ~apb_outstanding;
  assign apb_finish      = apb_refuse | apb_answered;

  // The registered psel of the cycle after pready still shows the finished access, so apb_skip hides it
  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      apb_select  <= 1'b0;
      apb_skip    <= 1'b0;
      apb_pending <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_select  <= apb_psel;
      apb_skip    <= apb_pready;
      apb_pending <= apb_launch | (apb_pending & ~apb_answered);
      apb_pready  <= apb_finish;
      apb_pslverr <= apb_refuse | (apb_answered & core_rsp_err);
    end
  end

  // Keep the request toggle through an APB reset, so that no request is made.
  // It is cleared only while the core flag is seen, so that both toggles start known at power-up.
  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      if (apb_core_flag_sync)
        apb_req_toggle <= 1'b0;
    end else if (apb_launch) begin
      apb_req_toggle <= ~apb_req_toggle;
    end
  end

  // Acknowledge the core reset flag
  always_ff @(posedge clk_apb) begin
    apb_core_flag_ack  <= apb_rst_n & apb_core_flag_sync;
    apb_core_flag_tail <= apb_core_flag_sync;
  end

  // Load read data at the end of each access
  logic apb_rdata_clk;

  vcu_clock_gate u_gate_apb_rdata (
    .clk         (clk_apb),
    .enable      (apb_finish | ~apb_rst_n),
    .test_enable (test_se),
    .gated_clk   (apb_rdata_clk)
  );

  always_ff @(posedge apb_rdata_clk) begin
    if (!apb_rst_n || apb_refuse)
      apb_prdata <= '0;
    else
      apb_prdata <= core_rsp_rdata;
  end

  // ---------------------------------------------------------------
  // core domain

  vcu_sync #(
    .WIDTH (3)
  ) u_sync_core (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     ({apb_req_toggle, apb_rst_n, apb_core_flag_ack}),
    .q     ({core_req_sync, core_apb_rst_sync, core_flag_ack_sync})
  );

  // Classify a new request
  logic core_new;
  logic core_blocked;
  logic core_accept;
  logic core_refuse;

  assign core_new     = core_req_sync ^ core_ack_toggle;
  assign core_blocked = ~core_rst_n | core_reset_flag | core_reset_repeat | ~core_apb_rst_sync | core_apb_reset_hold;
  assign core_accept  = core_new & ~core_busy & ~core_blocked;
  assign core_refuse  = core_new & (~core_busy | ~core_rst_n) & core_blocked;

  // Hold the APB reset until a request taken before it has been answered
  always_ff @(posedge clk_core) begin
    core_apb_reset_hold <= ~core_apb_rst_sync | (core_apb_reset_hold & core_busy);
  end

  // Answer each request once, with an error while blocked
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_busy <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      core_busy <= core_accept | (core_busy & ~acc_done);
      acc_valid <= core_accept;
    end
  end

  // Load the received toggle in a reset, so that nothing waiting is carried out later
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || core_refuse || (core_busy && acc_done))
      core_ack_toggle <= core_req_sync;
  end

  // Flag a core reset until the APB side has acknowledged it.
  // A reset that finds the previous acknowledgement still high cannot trust it, so it asks for one more round.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_reset_flag   <= 1'b1;
      core_reset_repeat <= core_flag_ack_sync & (core_reset_repeat | ~core_reset_flag);
    end else begin
      core_reset_flag   <= ~core_flag_ack_sync & (core_reset_flag | core_reset_repeat);
      core_reset_repeat <= core_reset_repeat & (core_reset_flag | core_flag_ack_sync);
    end
  end

  // Take the held request into the core
  logic core_req_clk;

  // Loaded only when a request is taken, never in a reset, because the APB side may be changing it then
  vcu_clock_gate u_gate_core_req (
    .clk         (clk_core),
    .enable      (core_accept),
    .test_enable (test_se),
    .gated_clk   (core_req_clk)
  );

  assign acc_addr = {core_addr, 2'b00};

  always_ff @(posedge core_req_clk) begin
    acc_write <= apb_write_held;
    core_addr <= apb_addr_held;
    acc_wdata <= apb_wdata_held;
  end

  // Hold the answer for the APB side
  logic core_rsp_load;
  logic core_rsp_clk;

  assign core_rsp_load = core_refuse | (core_busy & acc_done & core_rst_n);

  // The answer must stay put through a core reset while its toggle crosses, so this gate leaves the reset out
  vcu_clock_gate u_gate_core_rsp (
    .clk         (clk_core),
    .enable      (core_rsp_load),
    .test_enable (test_se),
    .gated_clk   (core_rsp_clk)
  );

  always_ff @(posedge core_rsp_clk) begin
    if (core_refuse) begin
      core_rsp_err   <= 1'b1;
      core_rsp_rdata <= '0;
    end else begin
      core_rsp_err   <= acc_err;
      core_rsp_rdata <= acc_rdata;
    end
  end

endmodule
