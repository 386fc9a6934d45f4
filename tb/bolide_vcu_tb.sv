// BOLIDE-VCU testbench

`timescale 1ns / 1fs

module bolide_vcu_tb;

  import vcu_ref_pkg::*;
  import vcu_stimulus_pkg::*;

  // run settings
  string test_name = "sweep_clean";
  real period_ns = 1.0;
  real apb_period_ns = 10.0;
  real apb_phase_ns = 0.37025;
  int seed = 1;
  real watchdog_ns = 200000.0;
  bit window_table = 1'b0;

  // clocks, resets and test inputs
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n;
  logic test_mode = 1'b0;
  logic test_se = 1'b0;
  logic test_mbist = 1'b0;
  logic [15:0] test_si = '0;

  // port nets
  logic link_valid;
  logic [127:0] link_data;
  logic link_credit;
  logic link_rst_n;
  logic viral_active;
  logic [7:0] viral_sockets;
  logic [7:0] viral_failed;
  logic hp_req_valid;
  logic [127:0] hp_req_data;
  logic hp_req_ready;
  logic hp_rsp_valid;
  logic [127:0] hp_rsp_data;
  logic hp_rsp_ready;
  logic hp_rst_n;
  logic poison_valid;
  logic [63:0] poison_data;
  logic poison_credit;
  logic poison_rst_n;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] test_so;
  logic test_mbist_done;
  logic test_mbist_fail;

  // design
  bolide_vcu dut (
    .clk_core        (clk_core),
    .clk_apb         (clk_apb),
    .rst_core_n      (rst_core_n),
    .rst_apb_n       (rst_apb_n),
    .link_valid      (link_valid),
    .link_data       (link_data),
    .link_credit     (link_credit),
    .link_rst_n      (link_rst_n),
    .viral_active    (viral_active),
    .viral_sockets   (viral_sockets),
    .viral_failed    (viral_failed),
    .hp_req_valid    (hp_req_valid),
    .hp_req_data     (hp_req_data),
    .hp_req_ready    (hp_req_ready),
    .hp_rsp_valid    (hp_rsp_valid),
    .hp_rsp_data     (hp_rsp_data),
    .hp_rsp_ready    (hp_rsp_ready),
    .hp_rst_n        (hp_rst_n),
    .poison_valid    (poison_valid),
    .poison_data     (poison_data),
    .poison_credit   (poison_credit),
    .poison_rst_n    (poison_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (test_mode),
    .test_se         (test_se),
    .test_mbist      (test_mbist),
    .test_si         (test_si),
    .test_so         (test_so),
    .test_mbist_done (test_mbist_done),
    .test_mbist_fail (test_mbist_fail)
  );

  // partners
  vcu_link_model u_link (
    .clk           (clk_core),
    .channel_rst_n (link_rst_n),
    .valid         (link_valid),
    .data          (link_data),
    .credit        (link_credit)
  );

  vcu_hp_model u_hp (
    .clk           (clk_core),
    .channel_rst_n (hp_rst_n),
    .req_valid     (hp_req_valid),
    .req_data      (hp_req_data),
    .req_ready     (hp_req_ready),
    .rsp_valid     (hp_rsp_valid),
    .rsp_ready     (hp_rsp_ready)
  );

  vcu_mc_model u_mc (
    .clk           (clk_core),
    .channel_rst_n (poison_rst_n),
    .poison_valid  (poison_valid),
    .poison_credit (poison_credit)
  );

  vcu_apb_master u_apb (
    .clk     (clk_apb),
    .rst_n   (rst_apb_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  vcu_ref_model model;
  vcu_stimulus stim;

  // bench state
  longint cycle = 0;
  bit judge = 1'b0;
  int core_reset_low_edges = 0;
  bit channels_up_once = 1'b0;
  bit in_reset = 1'b1;
  bit bist_running = 1'b0;
  realtime core_release_ns = 0.0;
  realtime core_assert_ns = -1.0e9;

  // observed events
  longint last_failure_cycle [8];
  longint first_poison_cycle = -1;
  longint last_poison_cycle = -1;
  logic [63:0] poison_log [$];
  longint poison_log_cycle [$];
  logic [127:0] response_log [$];
  longint response_log_cycle [$];
  bit log_events = 1'b0;
  longint req_ready_low_cycles = 0;
  longint rsp_stall_cycles = 0;
  bit prev_rsp_valid = 1'b0;
  bit prev_rsp_ready = 1'b0;
  logic [127:0] prev_rsp_data = '0;
  logic [7:0] prev_viral_sockets = '0;
  logic [7:0] prev_viral_failed = '0;

  // Link messages whose credit has not come back. Past the 16 credits of the initialization each
  // credit is seen two edges after the intake takes one message, in the order sent.
  logic [127:0] link_unpopped [$];
  bit link_unpopped_gain [$];
  int link_credits_seen = 0;

  // walk starts seen at the ports since the last judged walk, as the edge that sets STATUS.walk
  longint walk_starts [$];
  int walk_first_ticket = 0;
  longint walk_falls [$];
  bit walk_deferred = 1'b0;

  // clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "sweep_clean";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    forever begin
      #(period_ns / 2.0);
      core_edges++;
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // Offset the APB clock by 370.25 ps, so its first edge comes at 5.37025 ns. With a 1 fs time step
  // its edges then never meet a clk_core edge at 0.833, 0.9 or 1.0 ns, because the half periods'
  // common step (500 fs at 0.833 ns) does not divide the offset.
  initial begin
    if (!$value$plusargs("apb_phase_ns=%f", apb_phase_ns)) apb_phase_ns = 0.37025;
    #(apb_phase_ns);
    forever #(apb_period_ns / 2.0) clk_apb = ~clk_apb;
  end

  // Fail on an APB edge at the time of a core edge, where the order of the two would decide an access.
  // Each clock compares its edge with the other's last one, which is negative until that clock's first edge.
  realtime core_edge_ns = -1.0;
  realtime apb_edge_ns = -1.0;

  function automatic void core_edge();
    core_edge_ns = $realtime;
    if (apb_edge_ns == core_edge_ns) report($sformatf("clk_apb and clk_core edges coincide at %0.6f ns", $realtime));
  endfunction

  function automatic void apb_edge();
    apb_edge_ns = $realtime;
    if (apb_edge_ns == core_edge_ns) report($sformatf("clk_apb and clk_core edges coincide at %0.6f ns", $realtime));
  endfunction

  always @(posedge clk_core) core_edge();
  always @(negedge clk_core) core_edge();
  always @(posedge clk_apb) apb_edge();
  always @(negedge clk_apb) apb_edge();

  // watchdog
  initial begin
    window_table = $test$plusargs("window_table");
    if (window_table) watchdog_ns = 2.0e6;
    #(watchdog_ns);
    $display("BENCH FAIL watchdog expired at %0t in test %s", $time, test_name);
    $finish;
  end

  // observe the ports
  always @(posedge clk_core) begin
    cycle = now_cycle();
    if (model != null) model.cycle = cycle;
    // Count edges with rst_core_n low, so that channel resets low from a random start state are not taken
    // for the reset itself: the synchronizer and the channel registers need four edges to pass it.
    core_reset_low_edges = rst_core_n === 1'b0 ? core_reset_low_edges + 1 : 0;
    if (!judge && core_reset_low_edges > 4 && link_rst_n === 1'b0 && hp_rst_n === 1'b0 && poison_rst_n === 1'b0)
      judge = 1'b1;
    if (judge && model != null) observe();
  end

  function automatic void observe();
    // judge outputs from the first rise of the channel resets on
    if (!channels_up_once) begin
      if (link_rst_n === 1'b1 && hp_rst_n === 1'b1 && poison_rst_n === 1'b1) channels_up_once = 1'b1;
      else begin
        model.core_reset();
        stim.scheduled.delete();
        return;
      end
    end

    // control outputs known
    if ($isunknown({link_credit, link_rst_n, viral_active, viral_sockets, viral_failed, hp_req_ready,
                    hp_rsp_valid, hp_rst_n, poison_valid, poison_rst_n})) begin
      report($sformatf("control output unknown: credit %b rst %b%b%b valid %b%b ready %b viral %b %h %h",
                       link_credit, link_rst_n, hp_rst_n, poison_rst_n, hp_rsp_valid, poison_valid,
                       hp_req_ready, viral_active, viral_sockets, viral_failed));
    end
    if (!in_reset && !bist_running && $isunknown({test_mbist_done, test_mbist_fail})) report("BIST outputs unknown");
    if (hp_rsp_valid === 1'b1 && $isunknown(hp_rsp_data)) report("hp_rsp_data unknown while valid");
    if (poison_valid === 1'b1 && $isunknown(poison_data)) report("poison_data unknown while valid");

    // channel resets leave together
    if (!(link_rst_n === hp_rst_n && hp_rst_n === poison_rst_n)) begin
      report($sformatf("channel resets differ: link %b home %b poison %b", link_rst_n, hp_rst_n, poison_rst_n));
    end

    // no transfer while a channel is in reset
    if (link_rst_n !== 1'b1 || hp_rst_n !== 1'b1 || poison_rst_n !== 1'b1) begin
      if (link_rst_n === 1'b0 && link_credit === 1'b1) report("link_credit pulses while link_rst_n is low");
      if (hp_rst_n === 1'b0 && hp_rsp_valid === 1'b1) report("hp_rsp_valid high while hp_rst_n is low");
      if (hp_rst_n === 1'b0 && hp_req_ready === 1'b1) report("hp_req_ready high while hp_rst_n is low");
      if (poison_rst_n === 1'b0 && poison_valid === 1'b1) report("poison_valid high while poison_rst_n is low");
      model.core_reset();
      stim.scheduled.delete();
      prev_rsp_valid = 1'b0;
      link_unpopped.delete();
      link_unpopped_gain.delete();
      link_credits_seen = 0;
      walk_starts.delete();
      return;
    end

    // a failure message that gains the mask sets STATUS.walk at the edge after the intake takes it
    if (link_credit === 1'b1) begin
      link_credits_seen++;
      if (link_credits_seen > 16 && link_unpopped.size() > 0) begin
        void'(link_unpopped.pop_front());
        if (link_unpopped_gain.pop_front()) walk_started(cycle - 1);
      end
    end

    // response held while not taken
    if (prev_rsp_valid && !prev_rsp_ready) begin
      if (hp_rsp_valid !== 1'b1) report("hp_rsp_valid fell before the response was taken");
      else if (hp_rsp_data !== prev_rsp_data) report("hp_rsp_data changed before the response was taken");
    end
    prev_rsp_valid = hp_rsp_valid === 1'b1;
    prev_rsp_ready = hp_rsp_ready === 1'b1;
    prev_rsp_data = hp_rsp_data;
    if (hp_rsp_valid === 1'b1 && hp_rsp_ready !== 1'b1) rsp_stall_cycles++;
    if (hp_req_ready !== 1'b1) req_ready_low_cycles++;

    // responses
    if (hp_rsp_valid === 1'b1 && hp_rsp_ready === 1'b1) begin
      model.hp_response(hp_rsp_data);
      if (log_events) begin
        response_log.push_back(hp_rsp_data);
        response_log_cycle.push_back(cycle);
      end
    end

    // poison writes
    if (poison_valid === 1'b1) begin
      model.poison_write(poison_data);
      if (first_poison_cycle < 0) first_poison_cycle = cycle;
      last_poison_cycle = cycle;
      if (log_events) begin
        poison_log.push_back(poison_data);
        poison_log_cycle.push_back(cycle);
      end
    end

    // link messages
    if (link_valid === 1'b1) begin
      link_unpopped.push_back(link_data);
      link_unpopped_gain.push_back(link_data[127:124] == 4'h2 && !model.mask[int'(link_data[115:113])]);
      if (link_data[127:124] == 4'h2) begin
        last_failure_cycle[int'(link_data[115:113])] = cycle;
        if (!model.mask[int'(link_data[115:113])]) stim.sweep_cycles_known = 1'b0;
      end
      model.link_message(link_data);
    end

    // home pipeline requests
    if (hp_req_valid === 1'b1 && hp_req_ready === 1'b1) begin
      model.hp_request(hp_req_data);
      if (hp_req_data[127:124] == 4'h2) stim.schedule_responses(int'(hp_req_data[123:116]), hp_req_data[100:93]);
    end

    // viral wires
    model.observe_failed(viral_failed);
    model.observe_viral(viral_sockets);
    if (viral_sockets == prev_viral_sockets && viral_failed == prev_viral_failed) begin
      if (viral_active !== (|viral_sockets || |viral_failed)) report("viral_active disagrees with the flags");
    end
    prev_viral_sockets = viral_sockets;
    prev_viral_failed = viral_failed;
  endfunction

  // release due responses and generate background traffic
  always @(posedge clk_core) begin
    if (judge && model != null) stim.step(link_rst_n === 1'b1, hp_rst_n === 1'b1);
  end

  // waits
  task automatic core_cycles(int count);
        repeat (count) @(posedge clk_core);
  endtask

  // send a failure message and wait until the link has taken it
  task automatic fail_now(int socket);
    longint sent;
    sent = cycle;
    stim.send_failure(socket);
    for (int n = 0; last_failure_cycle[socket] < sent && n < 2000; n++) @(posedge clk_core);
    if (last_failure_cycle[socket] < sent) report($sformatf("failure message of socket %0d never sent", socket));
  endtask

  task automatic wait_hp_empty(int limit);
        for (int n = 0; hp_queue.size() > 0; n++) begin
      if (n > limit) begin
        report($sformatf("home pipeline requests not accepted in %0d cycles", limit));
        break;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic wait_link_empty(int limit);
        for (int n = 0; link_queue.size() > 0 || stim.scheduled.size() > 0; n++) begin
      if (n > limit) begin
        report($sformatf("link messages not sent in %0d cycles", limit));
        break;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic wait_poison(int limit);
        for (int n = 0; model.poison_outstanding() > 0; n++) begin
      if (n > limit) begin
        report($sformatf("%0d poison writes missing after %0d cycles", model.poison_outstanding(), limit));
        break;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic wait_pairs(int limit);
        for (int n = 0; model.pairs_outstanding() > 0; n++) begin
      if (n > limit) begin
        report($sformatf("%0d snoop pairs unanswered after %0d cycles", model.pairs_outstanding(), limit));
        break;
      end
      if (n % 64 == 0) stim.respond_all(8'hff);
      @(posedge clk_core);
    end
  endtask

  // start up and core reset
  task automatic start_up();
    $display("[%0d] phase: reset", cycle);
    rst_core_n = 1'b0;
    u_link.enabled = 1'b1;
    u_hp.enabled = 1'b1;
    u_mc.enabled = 1'b1;
    repeat (4) @(negedge clk_apb);
    u_apb.release_reset();
    for (int n = 0; !judge; n++) begin
      if (n > 100) begin
        report("channel resets never fell while rst_core_n was low");
        break;
      end
      @(posedge clk_core);
    end
    core_cycles(8);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_ready(test_mbist ? 20000 : 2000);
  endtask

  task automatic wait_ready(int limit);
        for (int n = 0; !(link_rst_n === 1'b1 && hp_rst_n === 1'b1 && poison_rst_n === 1'b1); n++) begin
      if (n > 100) begin
        report("channel resets did not rise after the core reset");
        break;
      end
      @(posedge clk_core);
    end
    in_reset = 1'b0;
    for (int n = 0; u_link.credits_returned < 16 || hp_req_ready !== 1'b1; n++) begin
      if (n > limit) begin
        report($sformatf("initialization did not end in %0d cycles: %0d credits, hp_req_ready %b", limit,
                         u_link.credits_returned, hp_req_ready));
        break;
      end
      @(posedge clk_core);
    end
    $display("[%0d] phase: ready after reset", cycle);
  endtask

  task automatic core_reset_pulse(int low_cycles);
    $display("[%0d] phase: core reset for %0d cycles", cycle, low_cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    in_reset = 1'b1;
    repeat (low_cycles) @(negedge clk_core);

    // release just after an APB rising edge, so the next setup phase meets the first edge after it
    @(posedge clk_apb);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_release_ns = $realtime;
    core_reset_expectations();
    accesses_after_core_reset();
  endtask

  // Crossing rule around a core reset, in APB cycles from the edge that starts an access's access
  // phase, with t the core period in APB cycles: carried out up to 1 + 2t before rst_core_n falls,
  // refused from 1 + t before the fall while within 2 + 3t of the rise or 5 + 3t of the fall, carried
  // out again once past both 2 + 4t after the rise and 5 + 4t after the fall. Either outcome is
  // correct in the two windows between. Scan mode bypasses the reset synchronizer, so every bound
  // comes two core cycles sooner.
  typedef enum {CROSS_REFUSED, CROSS_CARRIED, CROSS_EITHER} crossing_t;

  always @(negedge rst_core_n) core_assert_ns = $realtime;

  always @(posedge rst_core_n) core_release_ns = $realtime;

  function automatic crossing_t crossing_outcome(realtime start_ns);
    real t;
    real sooner;
    real margin;
    real after_fall;
    real after_rise;
    t = period_ns / apb_period_ns;
    sooner = test_mode === 1'b1 ? 2.0 * t : 0.0;
    margin = 1.0e-6;
    after_fall = (start_ns - core_assert_ns) / apb_period_ns;
    after_rise = (start_ns - core_release_ns) / apb_period_ns;
    if (after_fall <= -(1.0 + 2.0 * t) - sooner - margin) return CROSS_CARRIED;
    if (after_fall < -(1.0 + t) - sooner + margin) return CROSS_EITHER;
    if (core_release_ns < core_assert_ns) return CROSS_REFUSED;
    if (after_rise <= 2.0 + 3.0 * t - sooner - margin || after_fall <= 5.0 + 3.0 * t - sooner - margin) return CROSS_REFUSED;
    if (after_rise > 2.0 + 4.0 * t - sooner + margin && after_fall > 5.0 + 4.0 * t - sooner + margin) return CROSS_CARRIED;
    return CROSS_EITHER;
  endfunction

  // judge an access's outcome against the crossing rule
  function automatic void crossing_check(int ticket, string what);
    crossing_t expected;
    real after_fall;
    real after_rise;
    string when;
    expected = crossing_outcome(u_apb.result_start[ticket]);
    after_fall = (u_apb.result_start[ticket] - core_assert_ns) / apb_period_ns;
    after_rise = (u_apb.result_start[ticket] - core_release_ns) / apb_period_ns;
    when = core_release_ns < core_assert_ns ? $sformatf("%0.2f APB cycles after rst_core_n fell, in the reset", after_fall)
                                            : $sformatf("%0.2f APB cycles after rst_core_n fell and %0.2f after it rose", after_fall, after_rise);
    if (expected == CROSS_CARRIED && u_apb.result_error[ticket]) report($sformatf("%s refused, starting %s, outside the window", what, when));
    if (expected == CROSS_REFUSED && !u_apb.result_error[ticket]) report($sformatf("%s carried out, starting %s, inside the window", what, when));
  endfunction

  // access made in the first APB cycle after rst_core_n rises, retried while refused
  task automatic access_after_core_reset(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                         output logic [31:0] rdata, output bit done);
    bit error;
    int cycles;
    bit completed;
    int ticket;
    done = 1'b0;
    for (int tries = 0; tries < 8 && !done; tries++) begin
      ticket = u_apb.finished;
      apb_job(write, address, wdata, 0, 0, rdata, error, cycles, completed);
      if (!completed) begin
        report($sformatf("access to %h after the core reset cut short", address));
        return;
      end
      crossing_check(ticket, $sformatf("access to %h after the core reset", address));
      if (!error) begin
        done = 1'b1;
      end else if (crossing_outcome(u_apb.result_start[ticket]) == CROSS_CARRIED) begin
        return;
      end else begin
        if (!write && rdata !== '0) report($sformatf("refused read of %h after the core reset returns %h", address, rdata));
        $display("[%0d] access to %h %0.2f APB cycles after the core reset refused, retried", cycle, address,
                 (u_apb.result_start[ticket] - core_release_ns) / apb_period_ns);
      end
    end
    if (!done) report($sformatf("access to %h after the core reset refused %0d times", address, 8));
  endtask

  // STATUS during the initialization sweep, then a write whose effect the next register check sees
  task automatic accesses_after_core_reset();
    logic [31:0] data;
    bit done;
    access_after_core_reset(1'b0, REG_STATUS, '0, data, done);
    if (done) begin
      $display("[%0d] STATUS after the core reset: %h", cycle, data);
      if (data[3:0] != 4'b0001) report($sformatf("STATUS reads %h during the initialization sweep, expected init_busy alone", data));
    end
    access_after_core_reset(1'b0, REG_INJECT, '0, data, done);
    if (done && (data & 32'h0007_3f3f) != 0) report($sformatf("INJECT reads %h after the core reset", data));
    access_after_core_reset(1'b1, REG_INJECT, 32'h0003_1f21, data, done);
    if (done) model.inject = 32'h0003_1f21;
  endtask

  // software clears a socket only when none of its messages can still arrive
  function automatic void check_clear_drained(logic [7:0] sockets);
    for (int s = 0; s < SOCKETS; s++) begin
      if (!sockets[s]) continue;
      foreach (link_queue[i]) begin
        if (link_queue[i][127:124] == 4'h1 && int'(link_queue[i][115:113]) == s) begin
          report($sformatf("bench clears socket %0d with a response of it still queued", s));
        end
      end
      foreach (stim.scheduled[i]) begin
        if (stim.scheduled[i].socket == s) report($sformatf("bench clears socket %0d with a response of it scheduled", s));
      end
    end
  endfunction

  // what a core reset clears on the bench's side
  function automatic void core_reset_expectations();
    stim.expected_sweeps = 0;
    stim.sweeps_known = 1'b1;
    stim.corr_known = 1'b1;
    stim.err_status_known = 4'hf;
    stim.bist_done_expected = 1'b0;
    stim.bist_fail_expected = 1'b0;
    stim.bist_failing_expected = '0;
    stim.bist_background = '0;
    stim.sweep_cycles_expected = 0;
    stim.sweep_cycles_known = 1'b1;
  endfunction

  // register access through the APB master's job queue
  task automatic apb_job(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                         input int reset_before, input int reset_during, output logic [31:0] rdata,
                         output bit error, output int cycles, output bit completed);
    int ticket;
    ticket = u_apb.submit(write, address, wdata, reset_before, reset_during);
    while (u_apb.finished <= ticket) @(posedge clk_apb);
    rdata = u_apb.result_rdata[ticket];
    error = u_apb.result_error[ticket];
    cycles = u_apb.result_cycles[ticket];
    completed = u_apb.result_completed[ticket];
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int cycles;
    bit completed;
    apb_job(write, address, wdata, 0, 0, rdata, error, cycles, completed);
    if (!completed) report($sformatf("APB access to %h cut short", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error) report($sformatf("read of %h ends with PSLVERR", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit gain;
    int ticket;
    gain = address == REG_FAIL_SET && (data[7:0] & ~model.mask) != 0;
    if (address == REG_FAIL_SET) begin
      if ((data[7:0] & ~model.mask) != 0) stim.sweep_cycles_known = 1'b0;
      for (int s = 0; s < SOCKETS; s++) begin
        if (data[s]) model.fail_socket(s, 1'b0);
      end
    end
    if (address == REG_FAIL_CLR) begin
      check_clear_drained(data[7:0]);
      model.clearing = data[7:0] & model.mask;
    end
    ticket = u_apb.submitted;
    apb_access(1'b1, address, data, unused, error);
    if (error) report($sformatf("write of %h to %h ends with PSLVERR", data, address));

    // a FAIL_SET write that gains the mask sets STATUS.walk at the edge after the one that carries it out
    if (gain && !error && u_apb.result_carry[ticket] >= 0) walk_started(u_apb.result_carry[ticket] + 1);

    // BIST defers a walk, whose timing is then not judged
    if (address == REG_BIST_CTRL && data[0] && !error) walk_starts.delete();
    if (address == REG_FAIL_CLR && !error) begin
      for (int s = 0; s < SOCKETS; s++) begin
        if (data[s]) model.clear_socket(s);
      end
    end
    model.clearing = '0;
    if (address == REG_VIRAL && !error) model.viral &= ~data[7:0];
    if (address == REG_ERR_STATUS && !error) model.err_status &= ~data[3:0];
    if (address == REG_INJECT && !error) model.inject = data & 32'h0007_3f3f;
    if (address == REG_BIST_CTRL && !error) stim.bist_background = data[6:4];
  endtask

  task automatic reg_write_refused(input logic [11:0] address, input logic [31:0] data, input string why);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (!error) report($sformatf("write of %h to %h accepted, expected PSLVERR (%s)", data, address, why));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] bits,
                            input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & bits) !== (expected & bits)) begin
      report($sformatf("%s reads %h, expected %h (bits %h)", name, data, expected, bits));
    end
  endtask

  task automatic reg_value(input logic [11:0] address, output logic [31:0] data);
        reg_read(address, data);
  endtask

  // every register against the model at a quiet point
  function automatic void compare_registers(int first);
    foreach (stim.check_address[i]) begin
      logic [31:0] data;
      data = u_apb.result_rdata[first + i];
      if (!u_apb.result_completed[first + i] || u_apb.result_error[first + i]) begin
        report($sformatf("read of %s ends with PSLVERR or was cut short", stim.check_name[i]));
      end else if ((data & stim.check_bits[i]) !== (stim.check_value[i] & stim.check_bits[i])) begin
        report($sformatf("%s reads %h, expected %h (bits %h)", stim.check_name[i], data, stim.check_value[i], stim.check_bits[i]));
      end
    end

    // undefined offsets refuse reads
    for (int k = 0; k < 2; k++) begin
      if (!u_apb.result_error[first + stim.check_address.size() + k]) report("read of an undefined offset accepted");
    end
    if (test_mbist_done !== stim.bist_done_expected || test_mbist_fail !== stim.bist_fail_expected) begin
      report($sformatf("test_mbist_done %b test_mbist_fail %b, expected %b %b", test_mbist_done, test_mbist_fail,
                       stim.bist_done_expected, stim.bist_fail_expected));
    end
  endfunction

  task automatic check_registers(input string where);
    int first;
    $display("[%0d] phase: register check (%s)", cycle, where);
    stim.register_expectations();
    first = u_apb.submitted;
    foreach (stim.check_address[i]) void'(u_apb.submit(1'b0, stim.check_address[i], '0, 0, 0));
    void'(u_apb.submit(1'b0, 12'h03c, '0, 0, 0));
    void'(u_apb.submit(1'b0, 12'h058, '0, 0, 0));
    while (u_apb.finished < u_apb.submitted) @(posedge clk_apb);
    compare_registers(first);
  endtask

  // note a walk start, the first since the last judged walk or one that may extend it
  function automatic void walk_started(longint set_cycle);
    if (walk_starts.size() == 0) begin
      walk_first_ticket = u_apb.finished;
      walk_deferred = 1'b0;
    end
    walk_starts.push_back(set_cycle);
    if (bist_running) walk_deferred = 1'b1;
  endfunction

  // Edges from a walk start to the earliest fall of its bit: the first read two edges after the start,
  // at least 256 reads, and the fall four edges after the last
  localparam longint WALK_SHORTEST = 261;

  // STATUS.walk seen by a read carried out at edge carry if the last walk began at start first:
  // 1 or 0, or -1 where the ports do not tell
  function automatic int walk_bit_due(longint carry, int first, int sweep);
    if (carry > walk_starts[first]) return carry <= walk_starts[first] + sweep + 5 ? 1 : 0;
    if (first > 0 && carry == walk_starts[first]) return 0;
    for (int k = first - 1; k >= 0; k--) begin
      if (walk_starts[k] < carry) return carry <= walk_starts[k] + WALK_SHORTEST ? 1 : -1;
    end
    return -1;
  endfunction

  // Judge every STATUS read since the walk began against its last read. STATUS.walk is set from the
  // edge after the one that sets it, the first walk read follows two edges later, and the bit falls
  // at the fourth edge after the last read, so a read carried out at edge C sees the walk while
  // set + 1 <= C <= set + SWEEP_CYCLES + 5.
  //
  // SWEEP_CYCLES belongs to the last start that found no walk running. A start within WALK_SHORTEST
  // edges of the one before extends the walk. A later start may have found the walk ended, and then
  // the measure names the start, because it reaches 256 reads past the walk's last start.
  task automatic judge_walk();
    logic [31:0] data;
    longint last_read;
    longint fall;
    int sweep;
    int last;
    int first;
    int named [$];
    int reads;
    int unjudged;
    if (walk_starts.size() == 0) return;
    reg_read(REG_SWEEP_CYCLES, data);
    sweep = int'(data[15:0]);

    // A walk deferred by BIST starts after the initialization sweep, at no edge that the ports show
    if (walk_deferred) begin
      $display("[%0d] walk deferred by BIST, SWEEP_CYCLES %0d, not timed", cycle, sweep);
      walk_starts.delete();
      return;
    end

    // name the start of the last walk
    last = walk_starts.size() - 1;
    foreach (walk_starts[k]) begin
      if (k > 0 && walk_starts[k] <= walk_starts[k - 1] + WALK_SHORTEST) continue;
      if (longint'(sweep) < walk_starts[last] - walk_starts[k] + 256) continue;
      named.push_back(k);
    end
    if (named.size() == 0) begin
      report($sformatf("SWEEP_CYCLES %0d does not reach 256 reads past the walk start at %0d (%0d starts from %0d)",
                       sweep, walk_starts[last], walk_starts.size(), walk_starts[0]));
      walk_starts.delete();
      return;
    end
    first = named[named.size() - 1];
    last_read = walk_starts[first] + 2 + sweep - 1;
    fall = last_read + 4;

    // judge each read where every start the measure may belong to gives the same bit
    reads = 0;
    unjudged = 0;
    for (int t = walk_first_ticket; t < u_apb.finished; t++) begin
      int due;
      if (u_apb.result_address[t] != REG_STATUS || !u_apb.result_completed[t] || u_apb.result_error[t]) continue;
      if (u_apb.result_carry[t] < 0) continue;
      due = walk_bit_due(u_apb.result_carry[t], first, sweep);
      foreach (named[n]) if (walk_bit_due(u_apb.result_carry[t], named[n], sweep) != due) due = -1;
      if (due < 0) begin
        if (u_apb.result_carry[t] > walk_starts[0]) unjudged++;
        continue;
      end
      reads++;
      if (u_apb.result_rdata[t][1] !== due[0]) begin
        report($sformatf("STATUS.walk reads %b at edge %0d, expected %b: walk set at %0d, last read at %0d (SWEEP_CYCLES %0d)",
                         u_apb.result_rdata[t][1], u_apb.result_carry[t], due[0], walk_starts[first], last_read, sweep));
      end
    end
    if (named.size() > 1) begin
      $display("[%0d] walk of %0d starts: SWEEP_CYCLES %0d fits %0d of them, STATUS reads judged only where they agree",
               cycle, walk_starts.size(), sweep, named.size());
    end else begin
      walk_falls.push_back(fall);
    end
    $display("[%0d] walk set at %0d (start %0d of %0d), last read at %0d, STATUS.walk falls at %0d, %0d STATUS reads agree, %0d not judged",
             cycle, walk_starts[first], first + 1, walk_starts.size(), last_read, fall, reads, unjudged);
    walk_starts.delete();
  endtask

  // poll STATUS until no walk, sweep or BIST runs, then judge the walk
  task automatic wait_walk_done(int limit_reads);
    logic [31:0] data;
    for (int n = 0; 1; n++) begin
      reg_read(REG_STATUS, data);
      if (data[2:0] == 3'b000) break;
      if (n > limit_reads) begin
        report($sformatf("walk still busy after %0d STATUS reads (%h)", limit_reads, data));
        break;
      end
    end
    judge_walk();
  endtask

  // let traffic settle, then answer every open pair
  task automatic settle(input string where);
    $display("[%0d] phase: settle (%s)", cycle, where);
    wait_hp_empty(20000);
    wait_link_empty(20000);
    wait_poison(40000);
    wait_walk_done(400);
    wait_pairs(20000);
    wait_link_empty(20000);
    core_cycles(40);
    wait_poison(1000);
  endtask

  // end of run
  task automatic finish_run();
    stim.traffic_off();
    settle("end of run");
    check_registers("end of run");
    if (u_link.credits != 16) report($sformatf("link holds %0d credits at the end, expected 16", u_link.credits));
    model.final_check();
    if (errors == 0) begin
      $display("[%0d] test %s ends with no mismatch", cycle, test_name);
      $display("BENCH PASS");
    end else begin
      $display("[%0d] %0d mismatches, first: %s", cycle, errors, first_error);
      $display("BENCH FAIL %s: %s", test_name, first_error);
    end
    $finish;
  endtask

  // Workload window, from the edge that raises the first poison write to the edge that takes the last.
  // Running totals are copied on falling edges, between the macro models' counts and the port monitor.
  localparam int WINDOW_COUNTS = 5;
  bit window_armed = 1'b0;
  bit window_open = 1'b0;
  bit poison_taken = 1'b0;
  realtime window_start_ns = 0.0;
  realtime window_end_ns = 0.0;
  longint window_totals [WINDOW_COUNTS];
  longint window_first [WINDOW_COUNTS];
  longint window_last [WINDOW_COUNTS];
  longint unsigned window_start_accesses [vcu_macro_pkg::MAX_MACROS];
  longint unsigned window_end_accesses [vcu_macro_pkg::MAX_MACROS];

  // count cycles, link messages, requests, poison writes and responses
  always @(posedge clk_core) begin
    poison_taken = window_armed && poison_valid === 1'b1;
    if (window_armed) begin
      window_totals[0]++;
      if (link_valid === 1'b1) window_totals[1]++;
      if (hp_req_valid === 1'b1 && hp_req_ready === 1'b1) window_totals[2]++;
      if (poison_valid === 1'b1) window_totals[3]++;
      if (hp_rsp_valid === 1'b1 && hp_rsp_ready === 1'b1) window_totals[4]++;
    end
    if (poison_taken) window_end_ns = $realtime;
  end

  always @(negedge clk_core) begin
    if (window_armed && !window_open && poison_valid === 1'b1) begin
      window_open = 1'b1;
      window_start_ns = $realtime - period_ns / 2.0;
      window_first = window_totals;
      for (int id = 0; id < vcu_macro_pkg::macro_total; id++) window_start_accesses[id] = vcu_macro_pkg::macro_accesses[id];
    end
    if (window_open && poison_taken) begin
      window_last = window_totals;
      for (int id = 0; id < vcu_macro_pkg::macro_total; id++) window_end_accesses[id] = vcu_macro_pkg::macro_accesses[id];
    end
  end

  function automatic longint window_count(int kind);
    return window_last[kind] - window_first[kind];
  endfunction

  // sweep with no hits and no other traffic
  task automatic test_sweep_clean();
    logic [31:0] data;
    check_registers("after reset");

    // start the walk with a failure message
    $display("[%0d] phase: clean sweep from a failure message", cycle);
    fail_now(3);
    stim.expected_sweeps++;
    reg_expect(REG_STATUS, 32'h0000_0802, 32'h0000_ff0f, "STATUS during the walk");
    core_cycles(400);
    wait_walk_done(100);
    reg_value(REG_SWEEP_CYCLES, data);
    $display("FIGURE sweep_clean_cycles %0d", data[15:0]);
    if (data[15:0] > 256) report($sformatf("clean sweep took %0d cycles, goal 256", data[15:0]));
    if (data[15:0] < 256) report($sformatf("clean sweep read for only %0d cycles, fewer than 256 indices", data[15:0]));
    stim.sweep_cycles_expected = 256;
    stim.sweep_cycles_known = 1'b1;
    check_registers("after the clean sweep");

    // start a second walk from FAIL_SET
    $display("[%0d] phase: clean sweep from FAIL_SET", cycle);
    reg_write(REG_FAIL_SET, 32'h20);
    stim.expected_sweeps++;
    reg_expect(REG_STATUS, 32'h0000_2802, 32'h0000_ff0f, "STATUS during the walk from FAIL_SET");
    core_cycles(400);
    wait_walk_done(100);
    reg_value(REG_SWEEP_CYCLES, data);
    $display("[%0d] second clean sweep took %0d cycles", cycle, data[15:0]);
    if (data[15:0] != 256) report($sformatf("second clean sweep took %0d cycles, expected 256", data[15:0]));
    stim.sweep_cycles_expected = 256;
    stim.sweep_cycles_known = 1'b1;

    // a socket already in the mask starts no walk
    fail_now(5);
    core_cycles(300);
    check_registers("after a repeated failure");

    // clear both sockets
    reg_write(REG_FAIL_CLR, 32'h28);
    check_registers("after FAIL_CLR");

    test_stale_after_clear();
    test_every_pending_bit();
  endtask

  // every pending bit of every entry cleared once by a walk and once by a response
  task automatic test_every_pending_bit();
    $display("[%0d] phase: every pending bit answered by the walks", cycle);
    for (int e = 0; e < TRACKER_ENTRIES; e++) stim.push_allocation(e, 8'hff);
    wait_hp_empty(1000);
    core_cycles(20);
    for (int s = 0; s < SOCKETS; s++) begin
      fail_now(s);
      stim.expected_sweeps++;
      wait_walk_done(100);
      for (int n = 0; model.pairs_outstanding() > TRACKER_ENTRIES * (7 - s) && n < 1000; n++) @(posedge clk_core);
      if (s < 7) reg_expect(REG_STATUS, 32'h0, 32'h0000_0008, "STATUS.idle with live pending bits");
    end
    check_registers("after every socket failed");
    reg_write(REG_FAIL_CLR, 32'hff);

    $display("[%0d] phase: every pending bit answered by a response", cycle);
    stim.auto_respond = 1'b1;
    stim.respond_sockets = 8'hff;
    for (int e = 0; e < TRACKER_ENTRIES; e++) stim.push_allocation(e, 8'hff);
    wait_hp_empty(1000);
    wait_pairs(5000);
    stim.auto_respond = 1'b0;
    check_registers("after every pending bit was answered");
  endtask

  // a late response of a failed socket is dropped, and only then is the socket cleared and snooped again
  task automatic test_stale_after_clear();
    logic [31:0] data;
    int entries [4] = '{5, 77, 133, 250};
    $display("[%0d] phase: late responses of a failed socket before its clear", cycle);
    foreach (entries[k]) stim.push_allocation(entries[k], k % 2 == 0 ? 8'h04 : 8'h44);
    wait_hp_empty(100);
    core_cycles(20);
    stim.auto_respond = 1'b1;
    stim.respond_sockets = 8'h40;
    stim.respond_all(8'h40);
    fail_now(2);
    stim.expected_sweeps++;
    core_cycles(200);

    // the responses that socket 2 sent before it failed arrive after the walk has answered for it
    foreach (entries[k]) link_queue.push_back(link_response(entries[k], 2, stim.random_payload()));
    wait_link_empty(200);
    wait_walk_done(100);
    wait_pairs(1000);
    foreach (entries[k]) begin
      if (model.trk_kind[entries[k]][2] != 2) report($sformatf("entry %0d socket 2 answered by kind %0d, expected the walk",
                                                         entries[k], model.trk_kind[entries[k]][2]));
    end
    reg_expect(REG_CNT_RSP_DROPPED, 32'd4, 32'hffff, "CNT_RSP_DROPPED after the late responses");

    // clear socket 2 once nothing of it can arrive, then snoop it again
    reg_write(REG_FAIL_CLR, 32'h04);
    foreach (entries[k]) stim.push_allocation(entries[k], 8'h04);
    stim.respond_sockets = 8'hff;
    wait_hp_empty(100);
    wait_pairs(1000);
    foreach (entries[k]) begin
      if (model.trk_kind[entries[k]][2] != 1) report($sformatf("entry %0d: new snoop of socket 2 answered by kind %0d after its clear",
                                                         entries[k], model.trk_kind[entries[k]][2]));
    end
    stim.auto_respond = 1'b0;
    check_registers("after the late responses and the clear");
  endtask

  // sweep in which every entry hits
  task automatic test_sweep_full();
    logic [31:0] data;
    int sweep_cycles;

    // every entry valid and owned by socket 5
    $display("[%0d] phase: fill the directory", cycle);
    for (int id = 0; id < DIR_ENTRIES; id++) stim.push_write(id, DIR_VALID, 8'h20 | (8'($urandom()) & 8'h9b));
    wait_hp_empty(20000);
    core_cycles(20);

    // fail socket 5 and time the poison writes
    $display("[%0d] phase: full sweep", cycle);
    first_poison_cycle = -1;
    fail_now(5);
    stim.expected_sweeps++;
    wait_poison(20000);
    sweep_cycles = int'(last_poison_cycle - first_poison_cycle + 1);
    $display("FIGURE sweep_full_cycles %0d", sweep_cycles);
    $display("FIGURE directory_entries %0d", DIR_ENTRIES);
    if (model.count_poison != DIR_ENTRIES || model.count_poison_walk != DIR_ENTRIES) begin
      report($sformatf("%0d poison writes (%0d from the walk), expected %0d", model.count_poison,
                       model.count_poison_walk, DIR_ENTRIES));
    end
    wait_walk_done(200);
    reg_value(REG_SWEEP_CYCLES, data);
    $display("[%0d] SWEEP_CYCLES reads %0d", cycle, data[15:0]);
    check_registers("after the full sweep");

    // a second failure finds only poisoned lines
    $display("[%0d] phase: sweep over poisoned lines", cycle);
    fail_now(0);
    stim.expected_sweeps++;
    core_cycles(400);
    wait_walk_done(100);
    check_registers("after the sweep over poisoned lines");
  endtask

  // Peak workload plan. Two lane reads in thirteen hit, and home writes come once in 16 cycles per lane, so a
  // lane reads in 13/16 of its cycles and writes back in 1/8, and eight lanes make one hit a cycle. Sockets 0 to 6
  // fail WORKLOAD_SPACING cycles apart, in which each lane reads about WORKLOAD_PASS entries and each tracker lane
  // finishes no walk. A hit line is owned by the socket that failed half a pass to a pass and a half before its
  // visit, so a failure some reads early or late still finds it on that visit and not on the one before.
  localparam int WORKLOAD_SOCKETS = 7;
  localparam int WORKLOAD_SPACING = 136;
  localparam int WORKLOAD_PASS = 110;
  localparam int WORKLOAD_LAST_VISIT = 6 * WORKLOAD_PASS + 90;
  localparam int WORKLOAD_LIVE = 7;

  // share of the window that the ports and every macro must reach
  localparam real WORKLOAD_MIN_SHARE = 0.98;

  function automatic int workload_owner(int bank, int index);
    for (int visit = index; visit < WORKLOAD_LAST_VISIT; visit += 256) begin
      if ((visit + 5 * bank) % 13 inside {0, 6}) begin
        if (visit < WORKLOAD_PASS * 3 / 2) return 0;
        return (visit - WORKLOAD_PASS / 2) / WORKLOAD_PASS < WORKLOAD_SOCKETS - 1
               ? (visit - WORKLOAD_PASS / 2) / WORKLOAD_PASS : WORKLOAD_SOCKETS - 1;
      end
    end
    return WORKLOAD_LIVE;
  endfunction

  // peak workload for power
  task automatic test_workload();
    int planned;
    longint cycles;
    real busy_share;
    real link_share;

    // planned hits, and lines of the live socket elsewhere, written bank by bank in turn
    $display("[%0d] phase: fill the directory", cycle);
    planned = 0;
    for (int index = 0; index < 256; index++) begin
      for (int bank = 0; bank < LANES; bank++) begin
        int owner;
        owner = workload_owner(bank, index);
        if (owner != WORKLOAD_LIVE) planned++;
        stim.push_write(bank * 256 + index, DIR_VALID, 8'(1 << owner));
      end
    end
    $display("[%0d] %0d lines planned to hit", cycle, planned);
    wait_hp_empty(20000);
    core_cycles(20);

    // traffic on every port: allocations and rewrites of live lines in turn, one link message per cycle
    $display("[%0d] phase: workload", cycle);
    stim.auto_respond = 1'b1;
    stim.respond_min = 2;
    stim.respond_max = 12;
    stim.alloc_single = 1'b1;
    stim.alloc_failed_percent = 10;
    stim.interleave = 1'b1;
    stim.write_rotate = 1'b1;
    stim.write_owners = 8'(1 << WORKLOAD_LIVE);
    stim.rewrite_owners = 8'(1 << WORKLOAD_LIVE);
    stim.link_filler = 1'b1;
    stim.filler_sockets = 8'(1 << WORKLOAD_LIVE);
    core_cycles(50);
    window_armed = 1'b1;

    // fail sockets 0 to 6 in turn, each extending the walk
    for (int s = 0; s < WORKLOAD_SOCKETS; s++) begin
      stim.send_failure(s);
      core_cycles(WORKLOAD_SPACING);
    end
    wait_poison(4000);
    @(negedge clk_core);
    window_armed = 1'b0;
    stim.sweeps_known = 1'b0;
    $display("FIGURE workload_start_ns %0.6f", window_start_ns);
    $display("FIGURE workload_end_ns %0.6f", window_end_ns);

    // busy shares
    if (!window_open || window_count(0) == 0) begin
      report("no poison write opened the workload window");
      return;
    end
    cycles = window_count(0);
    busy_share = real'(window_count(3)) / real'(cycles);
    link_share = real'(window_count(1)) / real'(cycles);
    $display("FIGURE workload_cycles %0d", cycles);
    $display("FIGURE poison_busy_cycles %0d", window_count(3));
    $display("FIGURE link_messages %0d", window_count(1));
    $display("FIGURE hp_requests %0d", window_count(2));
    $display("FIGURE hp_responses %0d", window_count(4));
    $display("FIGURE poison_busy_share %0.3f", busy_share);
    $display("FIGURE link_share %0.3f", link_share);
    $display("[%0d] poison port busy %0.3f of the window, link %0.3f", cycle, busy_share, link_share);
    if (busy_share < WORKLOAD_MIN_SHARE) report($sformatf("poison port busy only %0.3f of the window", busy_share));
    if (link_share < WORKLOAD_MIN_SHARE) report($sformatf("link carried a message in only %0.3f of cycles", link_share));
    if (window_count(2) < cycles * 95 / 100) begin
      report($sformatf("home pipeline transferred %0d requests in %0d cycles", window_count(2), cycles));
    end
    if (model.count_poison != planned) report($sformatf("%0d lines poisoned, %0d planned", model.count_poison, planned));
    report_macro_accesses(cycles);
    stim.traffic_off();
  endtask

  // failure-to-response bound and the race window
  task automatic test_race();
    int latency;
    int first_response;
    string pattern [2];
    int kinds [2][3];

    // latency on an idle block
    $display("[%0d] phase: failure to response on an idle block", cycle);
    stim.push_allocation(0, 8'h02);
    wait_hp_empty(200);
    core_cycles(40);
    log_events = 1'b1;
    response_log.delete();
    response_log_cycle.delete();
    fail_now(1);
    stim.expected_sweeps++;
    for (int n = 0; model.trk_busy[0]; n++) begin
      if (n > 200) break;
      @(posedge clk_core);
    end
    first_response = -1;
    foreach (response_log[i]) begin
      if (first_response < 0 && response_log[i][123:116] == 8'd0) first_response = i;
    end
    if (first_response < 0) begin
      report("no response for entry 0 after the failure");
    end else begin
      latency = int'(response_log_cycle[first_response] - last_failure_cycle[1]);
      $display("FIGURE failure_to_response_cycles %0d", latency);
      if (response_log[first_response][127:124] != 4'h2) report("entry 0 not answered by a walk response");
      if (latency > 12) report($sformatf("response %0d cycles after the failure message, bound 12", latency));
    end
    log_events = 1'b0;
    wait_walk_done(100);
    reg_write(REG_FAIL_CLR, 32'h02);

    // snoops pending on sockets 1 and 5 in records 16 to 46 of both lanes
    $display("[%0d] phase: responses racing the walk", cycle);
    for (int n = 0; n <= 30; n++) begin
      stim.push_allocation(16 + n, 8'h22);
      stim.push_allocation(144 + n, 8'h22);
    end
    wait_hp_empty(500);
    core_cycles(40);

    // failure, then socket 1's responses one cycle apart, each record two cycles later than the last
    @(posedge clk_core);
    stim.send_failure(1);
    for (int n = 0; n <= 30; n++) begin
      @(posedge clk_core);
      link_queue.push_back(link_response(16 + n, 1, stim.random_payload()));
      @(posedge clk_core);
      link_queue.push_back(link_response(144 + n, 1, stim.random_payload()));
    end
    stim.expected_sweeps++;
    wait_link_empty(500);
    wait_walk_done(100);
    core_cycles(50);

    // each pair answered once, by the response early and by the walk late
    for (int lane = 0; lane < 2; lane++) begin
      pattern[lane] = "";
      for (int k = 0; k < 3; k++) kinds[lane][k] = 0;
      for (int n = 0; n <= 30; n++) begin
        int kind;
        kind = model.trk_kind[lane * 128 + 16 + n][1];
        pattern[lane] = {pattern[lane], kind == 1 ? "F" : kind == 2 ? "W" : "?"};
        if (kind == 1) kinds[lane][1]++;
        else if (kind == 2) kinds[lane][2]++;
        else kinds[lane][0]++;
      end
      $display("[%0d] lane %0d records 16 to 46: %s (F forwarded, W walk)", cycle, lane, pattern[lane]);
      if (kinds[lane][0] != 0) report($sformatf("lane %0d: %0d racing pairs unanswered", lane, kinds[lane][0]));
      if (kinds[lane][1] == 0 || kinds[lane][2] == 0) begin
        report($sformatf("lane %0d: the responses did not straddle the walk's reads (%s)", lane, pattern[lane]));
      end
    end

    // socket 5 answers afterwards
    stim.respond_all(8'h20);
    wait_pairs(2000);
    check_registers("after the race");

    // the same race with the response port stalling half the time
    $display("[%0d] phase: race with a stalling response port", cycle);
    reg_write(REG_FAIL_CLR, 32'h02);
    for (int n = 0; n <= 30; n++) begin
      stim.push_allocation(16 + n, 8'h22);
      stim.push_allocation(144 + n, 8'h22);
    end
    wait_hp_empty(500);
    core_cycles(40);
    u_hp.ready_percent = 50;
    @(posedge clk_core);
    stim.send_failure(1);
    for (int n = 0; n <= 30; n++) begin
      @(posedge clk_core);
      link_queue.push_back(link_response(144 + n, 1, stim.random_payload()));
      @(posedge clk_core);
      link_queue.push_back(link_response(16 + n, 1, stim.random_payload()));
    end
    stim.expected_sweeps++;
    wait_link_empty(2000);
    wait_walk_done(100);
    u_hp.ready_percent = 100;
    stim.respond_all(8'h20);
    wait_pairs(2000);
    reg_write(REG_FAIL_CLR, 32'h02);

    test_response_lead();
    test_race_priority();
    test_order_one_entry();
  endtask

  // responses that reach link_valid exactly eight cycles after their allocation's transfer
  task automatic test_response_lead();
    int exact_before;
    int forwarded_before;
    int sent;
    $display("[%0d] phase: responses eight cycles after their allocation", cycle);
    stim.auto_respond = 1'b1;
    stim.respond_sockets = 8'hc0;
    stim.respond_min = RESPONSE_LEAD - 1;
    stim.respond_max = RESPONSE_LEAD - 1;
    exact_before = model.count_lead_exact;
    forwarded_before = model.count_forwarded;
    sent = 0;
    for (int k = 0; k < 16; k++) begin
      stim.push_allocation((k % 2) * 128 + 60 + k, k % 3 == 0 ? 8'h80 : 8'h40);
      sent++;
      core_cycles(4);
    end
    wait_hp_empty(200);
    wait_pairs(500);

    // the same while a walk reads the tracker and the allocations also name the failed socket
    for (int e = 0; e < 50; e += 7) stim.push_allocation(e, 8'h01);
    wait_hp_empty(200);
    core_cycles(20);
    fail_now(0);
    stim.expected_sweeps++;
    for (int k = 0; k < 16; k++) begin
      stim.push_allocation((k % 2) * 128 + 100 + k, k % 2 == 0 ? 8'h41 : 8'h80);
      sent++;
      core_cycles(4);
    end
    wait_hp_empty(200);
    wait_walk_done(100);
    wait_pairs(500);
    $display("[%0d] %0d of %0d responses reached the link eight cycles after their allocation", cycle,
             model.count_lead_exact - exact_before, sent);
    if (model.count_lead_exact - exact_before < sent) report("not every directed response was sent at the eight-cycle lead");
    if (model.count_forwarded - forwarded_before != sent) begin
      report($sformatf("%0d of %0d responses sent at the eight-cycle lead were forwarded", model.count_forwarded - forwarded_before, sent));
    end
    reg_write(REG_FAIL_CLR, 32'h01);
    stim.respond_min = 8;
    stim.respond_max = 24;
    stim.respond_sockets = 8'hff;
    stim.auto_respond = 1'b0;
  endtask

  // one response timed at each offset around the walk's read of its record, with a second failed socket pending
  task automatic test_race_priority();
    string pattern [2];
    int forwarded [2];
    int walked [2];
    $display("[%0d] phase: race priority around the read of one record", cycle);
    pattern[0] = "";
    pattern[1] = "";
    forwarded = '{0, 0};
    walked = '{0, 0};
    for (int offset = -6; offset <= 6; offset++) begin
      longint base;
      int first_forward;
      int first_walk;
      stim.push_allocation(40, 8'h06);
      stim.push_allocation(169, 8'h02);
      wait_hp_empty(100);
      core_cycles(20);
      log_events = 1'b1;
      response_log.delete();
      response_log_cycle.delete();

      // socket 2 then socket 1 fail; socket 1's responses meet the reads of records 40 and 41
      base = now_cycle();
      stim.send_failure(2);
      stim.send_failure(1);
      for (int n = 0; (last_failure_cycle[1] < base || last_failure_cycle[2] < base) && n < 100; n++) @(posedge clk_core);
      base = last_failure_cycle[2];
      while (now_cycle() < base + 44 + offset) @(posedge clk_core);
      link_queue.push_back(link_response(40, 1, stim.random_payload()));
      @(posedge clk_core);
      link_queue.push_back(link_response(169, 1, stim.random_payload()));
      stim.expected_sweeps++;
      wait_link_empty(100);
      wait_walk_done(100);
      core_cycles(20);
      log_events = 1'b0;

      // record 40: forwarded before the walk's answer for socket 2 alone, or one walk answer for both
      first_forward = -1;
      first_walk = -1;
      foreach (response_log[i]) begin
        if (response_log[i][123:116] != 8'd40) continue;
        if (response_log[i][127:124] == 4'h1 && first_forward < 0) first_forward = i;
        if (response_log[i][127:124] == 4'h2 && first_walk < 0) first_walk = i;
      end
      if (model.trk_kind[40][1] == 1) begin
        pattern[0] = {pattern[0], "F"};
        forwarded[0]++;
        if (first_walk >= 0 && first_walk < first_forward) report($sformatf("offset %0d: walk response of record 40 left before the forwarded one", offset));
      end else begin
        pattern[0] = {pattern[0], model.trk_kind[40][1] == 2 ? "W" : "?"};
        if (model.trk_kind[40][1] == 2) walked[0]++;
      end
      if (model.trk_kind[40][2] != 2) report($sformatf("offset %0d: record 40 socket 2 answered by kind %0d", offset, model.trk_kind[40][2]));
      pattern[1] = {pattern[1], model.trk_kind[169][1] == 1 ? "F" : model.trk_kind[169][1] == 2 ? "W" : "?"};
      if (model.trk_kind[169][1] == 1) forwarded[1]++;
      if (model.trk_kind[169][1] == 2) walked[1]++;
      reg_write(REG_FAIL_CLR, 32'h06);
    end
    $display("[%0d] record 40 (sockets 1 and 2) offsets -6 to 6: %s (F forwarded, W walk)", cycle, pattern[0]);
    $display("[%0d] record 41 of lane 1 (socket 1) offsets -6 to 6: %s", cycle, pattern[1]);
    for (int lane = 0; lane < 2; lane++) begin
      if (forwarded[lane] == 0 || walked[lane] == 0 || forwarded[lane] + walked[lane] != 13) begin
        report($sformatf("lane %0d: race offsets did not straddle the read (%s)", lane, pattern[lane]));
      end
      for (int i = 1; i < pattern[lane].len(); i++) begin
        if (pattern[lane][i - 1] == "W" && pattern[lane][i] == "F") report($sformatf("lane %0d: a later response won the race (%s)", lane, pattern[lane]));
      end
    end
  endtask

  // forwarded responses sent just before a failure leave ahead of the walk's answers for their entries
  task automatic test_order_one_entry();
    int checked_before;
    $display("[%0d] phase: order of responses for one entry", cycle);
    for (int k = 0; k < 6; k++) stim.push_allocation((k % 2) * 128 + k, 8'h28);
    wait_hp_empty(100);
    core_cycles(20);
    checked_before = model.count_order_checked;
    u_hp.ready_percent = 0;
    core_cycles(4);
    for (int k = 0; k < 6; k++) begin
      link_queue.push_back(link_response((k % 2) * 128 + k, 5, stim.random_payload()));
      if (k == 3) stim.send_failure(3);
    end
    stim.expected_sweeps++;
    reg_expect(REG_STATUS, 32'h0000_0800, 32'h0000_ff08, "STATUS.idle with responses held");
    core_cycles(60);
    u_hp.ready_percent = 100;
    wait_walk_done(100);
    wait_pairs(500);
    $display("[%0d] %0d forwarded responses checked ahead of their entry's walk answer", cycle,
             model.count_order_checked - checked_before);
    if (model.count_order_checked - checked_before < 4) report("fewer than four forwarded responses met the order check");
    reg_write(REG_FAIL_CLR, 32'h08);
  endtask

  // allocations and directory writes next to a mask change
  task automatic test_alloc_mask();
    string pattern;
    int kind_count [4];
    bit seen_alloc;
    int entry;

    test_replace_in_flight();
    test_write_in_flight();

    // old records in records 0 to 16 of both lanes
    $display("[%0d] phase: old records", cycle);
    stim.auto_respond = 1'b1;
    stim.respond_min = 2;
    stim.respond_max = 10;
    for (int k = 0; k <= 16; k++) begin
      stim.push_allocation(k, 8'h08);
      stim.push_allocation(128 + k, 8'h08);
    end
    wait_hp_empty(500);
    wait_pairs(2000);
    core_cycles(40);
    stim.auto_respond = 1'b0;

    // allocations with sockets 3 and 6 pending, one a cycle, around socket 3's failure
    $display("[%0d] phase: allocations next to a mask change", cycle);
    for (int j = 0; j <= 32; j++) begin
      @(posedge clk_core);
      stim.push_allocation((j % 2) * 128 + j / 2, 8'h48);
      if (j == 8) stim.send_failure(3);
    end
    stim.expected_sweeps++;
    wait_hp_empty(500);
    wait_walk_done(100);
    core_cycles(40);
    pattern = "";
    seen_alloc = 1'b0;
    for (int k = 0; k < 4; k++) kind_count[k] = 0;
    for (int j = 0; j <= 32; j++) begin
      int kind;
      kind = model.trk_kind[(j % 2) * 128 + j / 2][3];
      pattern = {pattern, kind == 2 ? "W" : kind == 3 ? "A" : "?"};
      kind_count[kind]++;
      if (kind == 3) seen_alloc = 1'b1;
      if (kind == 2 && seen_alloc) report($sformatf("allocation %0d answered by the walk after a later one was answered at allocation", j));
    end
    $display("[%0d] allocation offsets -8 to +24: %s (W walk, A allocation)", cycle, pattern);
    if (kind_count[0] != 0) report($sformatf("%0d allocations near the mask change unanswered", kind_count[0]));
    if (kind_count[2] == 0 || kind_count[3] == 0) report("the allocations did not straddle the mask change");
    stim.respond_all(8'h40);
    wait_pairs(2000);

    // lines that socket 4 owns, with the outcome of their successors decided later
    $display("[%0d] phase: directory writes next to a mask change", cycle);
    for (int b = 0; b < LANES; b++) begin
      for (int index = 8; index < 16; index++) stim.push_write(b * 256 + index, DIR_VALID, 8'h10);
    end
    wait_hp_empty(500);
    core_cycles(20);
    log_events = 1'b1;
    poison_log.delete();
    for (int j = 0; j <= 48; j++) begin
      @(posedge clk_core);
      if (j <= 16) stim.push_write((j % 8) * 256 + j / 8, DIR_VALID, 8'h10);
      else stim.push_write((j % 8) * 256 + 8 + (j - 17) / 4, DIR_VALID, 8'h80);
      if (j == 8) stim.send_failure(4);
    end
    stim.expected_sweeps++;
    wait_hp_empty(500);
    wait_walk_done(100);
    wait_poison(2000);
    pattern = "";
    for (int j = 0; j <= 16; j++) begin
      int id;
      int found;
      id = (j % 8) * 256 + j / 8;
      found = 0;
      foreach (poison_log[i]) begin
        if (poison_log[i][62:55] == 8'(j / 8) && poison_log[i][10:0] == 11'(id)
            && poison_log[i][46:11] == model.dir_address[id][46:11]) begin
          pattern = {pattern, poison_log[i][63] ? "H" : "W"};
          found++;
        end
      end
      if (found != 1) begin
        pattern = {pattern, "?"};
        report($sformatf("write %0d next to the mask change poisoned %0d times", j, found));
      end
    end
    $display("[%0d] write offsets -8 to +8: %s (W walk hit, H home write)", cycle, pattern);
    log_events = 1'b0;

    // the replacing lines of socket 7 must all be stored
    $display("[%0d] phase: lines written over walk hits", cycle);
    fail_now(7);
    stim.expected_sweeps++;
    wait_walk_done(100);
    wait_poison(2000);
    $display("[%0d] %0d of 32 replaced lines of socket 4 were poisoned before replacement", cycle,
             32 - count_optional());
    model.drop_optional_poison();

    // new snoops to failed sockets while no walk runs
    $display("[%0d] phase: new snoops to failed sockets", cycle);
    reg_expect(REG_STATUS, 32'h0000_9800, 32'h0000_ff07, "STATUS before the allocations to failed sockets");
    stim.auto_respond = 1'b1;
    entry = stim.free_entry();
    stim.push_allocation(entry, 8'h50);
    wait_hp_empty(100);
    for (int n = 0; (model.unanswered(entry) & 8'h10) != 0 && n < 40; n++) @(posedge clk_core);
    if (model.trk_kind[entry][4] != 3) report($sformatf("allocation to failed socket 4 answered by kind %0d", model.trk_kind[entry][4]));
    entry = stim.free_entry();
    stim.push_allocation(entry, 8'h18);
    wait_hp_empty(100);
    for (int n = 0; model.trk_busy[entry] && n < 100; n++) @(posedge clk_core);
    if (model.trk_busy[entry]) report("allocation to failed sockets 3 and 4 not answered");
    if (model.trk_kind[entry][3] != 3 || model.trk_kind[entry][4] != 3) report("allocation to failed sockets 3 and 4 not answered at allocation");
    stim.push_allocation(entry, 8'h48);
    wait_hp_empty(100);
    wait_pairs(2000);

    // mixed traffic with failures and clears
    $display("[%0d] phase: mixed traffic", cycle);
    wait_walk_done(100);
    reg_write(REG_FAIL_CLR, 32'h98);
    stim.sweeps_known = 1'b0;
    stim.respond_min = 3;
    stim.respond_max = 30;
    stim.alloc_percent = 45;
    stim.write_percent = 45;
    stim.alloc_failed_percent = 25;
    stim.write_owners = 8'hff;
    stim.write_any_entry = 1'b1;
    stim.link_filler = 1'b1;
    stim.filler_sockets = 8'h0f;
    core_cycles(500);
    stim.send_failure(0);
    core_cycles(700);
    stim.send_failure(1);
    core_cycles(150);
    reg_write(REG_FAIL_SET, 32'h04);
    core_cycles(800);
    wait_walk_done(200);
    reg_write(REG_FAIL_CLR, 32'h01);
    core_cycles(600);
    stim.traffic_off();
    stim.write_any_entry = 1'b0;
  endtask

  // allocations that follow the walk's reads of lane 0 one record ahead or behind, and a socket of theirs failing
  // in mid-stream, so that some allocation lands on a record in flight at the mask change
  task automatic test_replace_in_flight();
    string pattern;
    $display("[%0d] phase: allocations over records in flight at a mask change", cycle);
    for (int offset = -6; offset <= 6; offset++) begin
      longint start;
      int first;
      int walked;
      int allocated;

      // old snoops of socket 6, answered, in records 20 to 99 of lane 0
      stim.auto_respond = 1'b1;
      stim.respond_sockets = 8'h40;
      for (int r = 20; r < 100; r++) stim.push_allocation(r, 8'h40);
      wait_hp_empty(500);
      wait_pairs(1000);
      stim.auto_respond = 1'b0;
      core_cycles(10);

      // a walk for socket 0, which holds nothing, passes record 40 about 45 cycles after its failure
      fail_now(0);
      stim.expected_sweeps++;
      start = last_failure_cycle[0];
      first = 40 + offset;
      while (now_cycle() < start + 40) @(posedge clk_core);

      // one allocation every two cycles holds the lane to one read every two cycles, so the stream keeps its offset
      for (int j = 0; j < 24; j++) begin
        stim.push_allocation(first + j, 8'h08);
        if (j == 12) stim.send_failure(3);
        core_cycles(2);
      end
      wait_hp_empty(200);
      wait_walk_done(100);
      wait_pairs(1000);

      // walk answers before the change, allocation answers after it
      pattern = "";
      walked = 0;
      allocated = 0;
      for (int j = 0; j < 24; j++) begin
        int kind;
        kind = model.trk_kind[first + j][3];
        pattern = {pattern, kind == 2 ? "W" : kind == 3 ? "A" : "?"};
        if (kind == 2) walked++;
        if (kind == 3) allocated++;
      end
      $display("[%0d] stream offset %0d: %s (W walk, A allocation)", cycle, offset, pattern);
      if (walked == 0 || allocated == 0 || walked + allocated != 24) report($sformatf("stream offset %0d did not straddle the mask change (%s)", offset, pattern));
      reg_write(REG_FAIL_CLR, 32'h09);
    end
    stim.respond_sockets = 8'hff;
  endtask

  // home writes to every other index of one bank overtake the walk's reads of hit lines there, so each
  // stream passes through writes after the write-back, after the compare, in flight and before the read
  task automatic test_write_in_flight();
    int bank;
    int first;
    int optional;
    $display("[%0d] phase: home writes over walk reads in flight", cycle);
    for (int trial = 0; trial < 4; trial++) begin
      bank = 2 * trial + 1;

      // old lines of socket 4 at indices 20 to 99
      for (int index = 20; index < 100; index++) stim.push_write(bank * 256 + index, DIR_VALID, 8'h10);
      wait_hp_empty(500);
      core_cycles(10);
      log_events = 1'b1;
      poison_log.delete();
      fail_now(4);
      stim.expected_sweeps++;

      // the walk's poison writes show how far it has come
      first = -1;
      for (int n = 0; first < 0 && n < 2000; n++) begin
        @(posedge clk_core);
        foreach (poison_log[i]) begin
          if (poison_log[i][10:0] == 11'(bank * 256 + 30) || poison_log[i][10:0] == 11'(bank * 256 + 31)) first = 30;
        end
      end
      log_events = 1'b0;
      if (first < 0) report($sformatf("bank %0d: no poison write of index 30", bank));
      first = 26 + trial;

      // new lines of socket 7 on every other index, from a few behind the walk to ahead of it
      for (int j = 0; j < 32; j++) begin
        stim.push_write(bank * 256 + first + 2 * j, DIR_VALID, 8'h80);
        core_cycles(2);
      end
      wait_hp_empty(200);
      wait_walk_done(100);
      wait_poison(2000);
      optional = count_optional();
      model.drop_optional_poison();

      // every new line was stored as written, so socket 7's walk poisons each once
      fail_now(7);
      stim.expected_sweeps++;
      wait_walk_done(100);
      wait_poison(2000);
      $display("[%0d] bank %0d: %0d old lines were replaced before the walk poisoned them", cycle, bank, optional);
      if (optional == 0 || optional == 32) report($sformatf("bank %0d: the new lines did not overtake the walk", bank));
      reg_write(REG_FAIL_CLR, 32'h90);
    end
  endtask

  function automatic int count_optional();
    int count;
    count = 0;
    foreach (model.poison_expected[address]) begin
      if (model.poison_expected[address].optional) count++;
    end
    return count;
  endfunction

  // response back-pressure and request coupling
  task automatic test_backpressure();
    int accepted_before;
    longint low_before;

    // every snoop pending on socket 2, some also on 5 and 6
    $display("[%0d] phase: every snoop orphaned", cycle);
    stim.auto_respond = 1'b1;
    stim.respond_sockets = 8'h60;
    stim.respond_min = 3;
    stim.respond_max = 60;
    for (int e = 0; e < TRACKER_ENTRIES; e++) stim.push_allocation(e, 8'h04 | (8'($urandom()) & 8'h60));
    wait_hp_empty(5000);
    core_cycles(10);

    // hold the response port for 100 cycles after the failure
    u_hp.ready_percent = 0;
    fail_now(2);
    stim.expected_sweeps++;
    for (int n = 0; last_failure_cycle[2] < 0 && n < 200; n++) @(posedge clk_core);
    core_cycles(100);
    $display("[%0d] phase: release the response port", cycle);
    u_hp.ready_percent = 100;
    wait_walk_done(200);
    wait_pairs(5000);
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      if (model.trk_kind[e][2] != 2) report($sformatf("entry %0d socket 2 answered by kind %0d", e, model.trk_kind[e][2]));
    end
    $display("[%0d] response port stalled %0d cycles", cycle, rsp_stall_cycles);

    test_slots_full();

    // allocations to the failed socket while responses are held, in rounds with random partners
    for (int round = 0; round < 6; round++) begin
      $display("[%0d] phase: allocations to a failed socket with the response port held (round %0d)", cycle, round);
      u_hp.ready_percent = 0;
      core_cycles(4);
      accepted_before = u_hp.accepted;
      low_before = req_ready_low_cycles;
      stim.respond_min = 3;
      stim.respond_max = 60;
      for (int n = 0; n < 48; n++) begin
        if (model.entry_free(n + 48 * (round % 2))) stim.push_allocation(n + 48 * (round % 2), 8'h04 | (8'($urandom()) & 8'h20));
      end
      core_cycles(100);
      $display("[%0d] %0d allocations accepted while responses were held, hp_req_ready low %0d cycles", cycle,
               u_hp.accepted - accepted_before, req_ready_low_cycles - low_before);
      if (u_hp.accepted - accepted_before == 0) report("no allocation accepted while responses were held");
      if (u_hp.accepted - accepted_before >= 48) report("all 48 allocations accepted with no response slot free");
      u_hp.ready_percent = 100;
      wait_hp_empty(2000);
      wait_pairs(5000);
    end

    // poison port back-pressure against a walk with one hit in eight
    $display("[%0d] phase: slow poison credits", cycle);
    for (int id = 0; id < DIR_ENTRIES; id += 8) stim.push_write(id, DIR_VALID, 8'h02);
    wait_hp_empty(5000);
    u_mc.return_delay = 12;
    fail_now(1);
    stim.expected_sweeps++;
    wait_poison(20000);
    u_mc.return_delay = 0;
    wait_walk_done(100);
    check_registers("after back-pressure");

    // random stalls with mixed traffic
    $display("[%0d] phase: random response stalls", cycle);
    stim.sweeps_known = 1'b0;
    u_hp.ready_percent = 40;
    stim.respond_sockets = 8'hff;
    stim.alloc_percent = 50;
    stim.write_percent = 30;
    stim.alloc_failed_percent = 30;
    stim.write_owners = 8'h38;
    stim.link_filler = 1'b1;
    stim.filler_sockets = 8'h01;
    core_cycles(600);
    stim.send_failure(3);
    core_cycles(900);
    stim.traffic_off();
    u_hp.ready_percent = 100;
  endtask

  // forwarded responses fill the held response queue to a different depth as both tracker lanes meet orphans
  task automatic test_slots_full();
    logic [31:0] data;
    $display("[%0d] phase: response queue held full while both lanes read orphans", cycle);
    stim.auto_respond = 1'b0;
    reg_write(REG_FAIL_CLR, 32'h04);
    for (int depth = 12; depth <= 18; depth += 2) begin
      for (int k = 0; k < 24; k++) stim.push_allocation((k % 2) * 128 + 100 + k / 2, 8'h30);
      wait_hp_empty(200);
      core_cycles(20);
      u_hp.ready_percent = 0;
      core_cycles(2);

      // socket 5 answers depth snoops, socket 4 fails, socket 5 answers the rest
      for (int k = 0; k < 24; k++) begin
        link_queue.push_back(link_response((k % 2) * 128 + 100 + k / 2, 5, stim.random_payload()));
        if (k == depth - 1) stim.send_failure(4);
      end
      stim.expected_sweeps++;
      core_cycles(30);
      if (depth <= 16) reg_expect(REG_STATUS, 32'h0000_1002, 32'h0000_ff0f, "STATUS with the response queue held full");
      else reg_expect(REG_STATUS, 32'h0000_0000, 32'h0000_0008, "STATUS.idle with the response queue held full");
      core_cycles(60);
      u_hp.ready_percent = 100;
      wait_link_empty(200);
      wait_walk_done(100);
      wait_pairs(500);
      for (int k = 0; k < 24; k++) begin
        int entry;
        entry = (k % 2) * 128 + 100 + k / 2;
        if (model.trk_kind[entry][4] != 2 || model.trk_kind[entry][5] != 1) begin
          report($sformatf("depth %0d: entry %0d answered by kinds %0d and %0d", depth, entry, model.trk_kind[entry][4], model.trk_kind[entry][5]));
        end
      end
      reg_write(REG_FAIL_CLR, 32'h10);
    end
    reg_write(REG_FAIL_SET, 32'h04);
    stim.expected_sweeps++;
    wait_walk_done(100);
    stim.auto_respond = 1'b1;
    check_registers("after the held full queue");
  endtask

  // core resets alone: at peak traffic, after odd APB writes, while a write waits, and short ones
  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    int cycles;
    bit completed;
    int stale_entry;
    int ticket;

    // peak traffic with a walk running
    $display("[%0d] phase: traffic before the reset", cycle);
    for (int id = 0; id < DIR_ENTRIES; id++) stim.push_write(id, DIR_VALID, id % 7 == 0 ? 8'h04 : 8'h40);
    wait_hp_empty(20000);
    stim.auto_respond = 1'b1;
    stim.respond_sockets = 8'hbb;
    stim.alloc_single = 1'b1;
    stim.alloc_percent = 40;
    stim.write_percent = 60;
    stim.alloc_failed_percent = 20;
    stim.write_owners = 8'h80;
    stim.write_any_entry = 1'b1;
    stim.link_filler = 1'b1;
    stim.filler_sockets = 8'h80;
    core_cycles(200);
    stim.send_failure(2);
    core_cycles(150);
    stale_entry = -1;
    for (int e = 0; e < TRACKER_ENTRIES && stale_entry < 0; e++) begin
      if (model.trk_busy[e] && (model.unanswered(e) & 8'h40) != 0) stale_entry = e;
    end

    // reset the core alone; the memory controller grants six credits and returns none
    stim.traffic_off();
    u_mc.loop_credits = 6;
    u_mc.returns = 1'b0;
    fork
      core_reset_pulse(12);
      begin
        // failure message as soon as the first credit returns, then a response to a snoop from before the reset
        for (int n = 0; rst_core_n !== 1'b0 && n < 1000; n++) @(posedge clk_core);
        for (int n = 0; link_rst_n !== 1'b0 && n < 1000; n++) @(posedge clk_core);
        for (int n = 0; link_rst_n !== 1'b1 && n < 1000; n++) @(posedge clk_core);
        @(negedge clk_core);
        model.stale_sockets = 8'h40;
        stim.send_failure(4);
        if (stale_entry >= 0) link_queue.push_back(link_response(stale_entry, 6, stim.random_payload()));
      end
    join
    wait_ready(2000);
    core_cycles(4);
    if (last_failure_cycle[4] != u_link.first_credit_cycle + 1) begin
      report($sformatf("failure message sent at %0d, first credit at %0d", last_failure_cycle[4], u_link.first_credit_cycle));
    end
    for (int n = 0; viral_failed[4] !== 1'b1 && n < 40; n++) @(posedge clk_core);
    if (viral_failed[4] !== 1'b1) report("failure message sent with the first credit did not reach the mask");
    stim.expected_sweeps++;
    wait_walk_done(100);

    // six lines of socket 5 need all six credits granted after the reset
    $display("[%0d] phase: poison credits granted from the first cycle after the reset", cycle);
    for (int k = 0; k < 6; k++) stim.push_write(k * 300 + 7, DIR_VALID, 8'h20);
    wait_hp_empty(200);
    core_cycles(10);
    fail_now(5);
    stim.expected_sweeps++;
    wait_poison(2000);
    if (u_mc.granted != 6 || u_mc.written != 6) report($sformatf("%0d credits granted, %0d poison writes", u_mc.granted, u_mc.written));
    u_mc.returns = 1'b1;
    u_mc.loop_credits = 4;
    u_mc.grant(4);
    wait_walk_done(100);
    check_registers("after the core reset at peak traffic");

    // a second reset with the response port stalling
    $display("[%0d] phase: core reset with the response port stalling", cycle);
    u_hp.ready_percent = 50;
    stim.alloc_percent = 50;
    stim.write_percent = 50;
    stim.link_filler = 1'b1;
    core_cycles(300);
    stim.send_failure(1);
    core_cycles(60);
    stim.traffic_off();
    core_reset_pulse(5);
    u_hp.ready_percent = 100;
    wait_ready(2000);
    settle("after the second core reset");
    check_registers("after the second core reset");

    // core reset after an odd number of APB accesses, the last a write to FAIL_SET
    $display("[%0d] phase: core reset after an odd number of APB accesses", cycle);
    reg_write(REG_INJECT, 32'h0000_0305);
    reg_write(REG_BIST_CTRL, 32'h0000_0050);
    reg_write(REG_VIRAL, 32'h0);
    if (u_apb.accesses % 2 == 1) reg_value(REG_ID, data);
    reg_write(REG_FAIL_SET, 32'h02);
    stim.expected_sweeps++;
    core_cycles(400);
    core_reset_pulse(20);
    wait_ready(2000);
    core_cycles(100);
    check_registers("after the reset following an odd number of accesses");

    // core reset while a write waits for its acknowledge
    $display("[%0d] phase: core reset while a write waits", cycle);
    ticket = u_apb.submitted;
    fork
      apb_job(1'b1, REG_FAIL_SET, 32'h04, 0, 0, data, error, cycles, completed);
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b1);
        #2.0;
        rst_core_n = 1'b0;
        in_reset = 1'b1;
        #20.0;
        rst_core_n = 1'b1;
        core_release_ns = $realtime;
        core_reset_expectations();
      end
    join
    crossing_check(ticket, "write in flight at the core reset");
    accesses_after_core_reset();
    // a write that the core had carried out may end normally, and the reset undoes it
    $display("[%0d] write in flight at the core reset: PSLVERR %b after %0d cycles", cycle, error, cycles);
    if (!completed) report("write in flight when the core entered reset never ended");
    wait_ready(2000);
    core_cycles(200);
    check_registers("after the reset during a write");

    // core reset of 6 ns around the start of an access
    $display("[%0d] phase: 6 ns core reset as an access starts", cycle);
    @(posedge clk_apb);
    ticket = u_apb.submitted;
    fork
      apb_job(1'b1, REG_FAIL_SET, 32'h08, 0, 0, data, error, cycles, completed);
      begin
        // the setup phase is driven at the falling edge 5 ns on and sampled at 10 ns
        #7.0;
        rst_core_n = 1'b0;
        in_reset = 1'b1;
        #6.0;
        rst_core_n = 1'b1;
        core_release_ns = $realtime;
        core_reset_expectations();
      end
    join
    crossing_check(ticket, "write made in a 6 ns core reset");
    accesses_after_core_reset();
    $display("[%0d] write made in a 6 ns core reset: PSLVERR %b after %0d cycles", cycle, error, cycles);
    if (!error) report("write made while the core was in reset did not end with PSLVERR");
    if (cycles > 8) report($sformatf("write made in a short core reset ended after %0d APB cycles", cycles));
    wait_ready(2000);
    core_cycles(200);
    check_registers("after the 6 ns reset at an access start");

    // core reset of 6 ns in the middle of a read
    $display("[%0d] phase: 6 ns core reset during a read", cycle);
    ticket = u_apb.submitted;
    fork
      apb_job(1'b0, REG_ID, '0, 0, 0, data, error, cycles, completed);
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b1);
        #2.0;
        rst_core_n = 1'b0;
        in_reset = 1'b1;
        #6.0;
        rst_core_n = 1'b1;
        core_release_ns = $realtime;
        core_reset_expectations();
      end
    join
    crossing_check(ticket, "read during a 6 ns core reset");
    accesses_after_core_reset();
    $display("[%0d] read during a 6 ns core reset: %h, PSLVERR %b after %0d cycles", cycle, data, error, cycles);
    if (!(error && data == 0) && !(!error && data == ID_VALUE)) begin
      report($sformatf("read during a 6 ns core reset returned %h with PSLVERR %b", data, error));
    end
    if (cycles > 8) report($sformatf("read during a short core reset ended after %0d APB cycles", cycles));
    wait_ready(2000);
    core_cycles(100);
    check_registers("after the 6 ns reset during a read");

    test_reset_window();
    test_scan_mode_reset();
  endtask

  // Core resets from half an APB cycle to eight, and five lengths off the half-cycle grid, in ns
  localparam int WINDOW_LENGTHS = 21;
  real window_lengths_ns [WINDOW_LENGTHS] = '{5.0, 10.0, 15.0, 20.0, 25.0, 30.0, 35.0, 40.0, 45.0, 50.0, 55.0,
                                             60.0, 65.0, 70.0, 75.0, 80.0, 2.7, 12.3, 27.1, 43.7, 66.2};

  // rst_core_n falls this long after an APB rising edge
  localparam int WINDOW_PHASES = 4;
  real window_phases_ns [WINDOW_PHASES] = '{1.3, 3.8, 6.3, 8.8};

  // extremes seen per length: latest carried out before the fall, earliest refused, latest refused
  // (from the rise and from the fall) and earliest carried out after it (from the rise and from the fall)
  real window_seen [WINDOW_LENGTHS][6];
  real window_length_cycles [WINDOW_LENGTHS];

  // One read of ID whose access phase starts offset APB cycles after a reference APB rising edge,
  // with rst_core_n low from the first clk_core falling edge phase_ns after that edge for length_ns
  task automatic window_access(int length_index, real phase_ns, int offset, output bit refused,
                               output real from_fall, output real from_rise);
    real length_ns;
    int lead;
    int ticket;
    logic [31:0] data;
    bit error;
    int cycles;
    bit completed;
    length_ns = window_lengths_ns[length_index];
    lead = offset < 1 ? 1 - offset : 0;
    @(posedge clk_apb);
    ticket = u_apb.submitted;
    fork
      begin
        repeat (lead + offset - 1) @(posedge clk_apb);
        apb_job(1'b0, REG_ID, '0, 0, 0, data, error, cycles, completed);
      end
      begin
        realtime fall_ns;
        repeat (lead) @(posedge clk_apb);
        #(phase_ns);
        @(negedge clk_core);
        rst_core_n = 1'b0;
        in_reset = 1'b1;
        fall_ns = $realtime;
        core_assert_ns = fall_ns;
        while ($realtime < fall_ns + length_ns) @(negedge clk_core);
        rst_core_n = 1'b1;
        core_release_ns = $realtime;
        core_reset_expectations();
      end
    join
    if (!completed) report("read around a core reset cut short");
    crossing_check(ticket, "read around a core reset");
    if (error && data != 0) report($sformatf("refused read around a core reset returns %h", data));
    if (!error && data != ID_VALUE) report($sformatf("ID reads %h around a core reset", data));
    refused = error;
    from_fall = (u_apb.result_start[ticket] - core_assert_ns) / apb_period_ns;
    from_rise = (u_apb.result_start[ticket] - core_release_ns) / apb_period_ns;

    // let the reset flag's round trip end before the next reset
    repeat (10) @(posedge clk_apb);
    for (int n = 0; !(link_rst_n === 1'b1 && hp_rst_n === 1'b1 && poison_rst_n === 1'b1) && n < 100; n++) @(posedge clk_core);
    in_reset = 1'b0;
  endtask

  // Reads around core resets of every length, one per APB cycle from two before the fall to about
  // eight after the rise. Unless the whole table is asked for, the reads end about five cycles after
  // the rise, and those well inside the reset are left out (shown as '-').
  task automatic reset_window_sweep(int phase_first, int phase_count);
    foreach (window_seen[k]) window_seen[k] = '{-1.0e9, 1.0e9, -1.0e9, -1.0e9, 1.0e9, 1.0e9};
    for (int p = phase_first; p < phase_first + phase_count; p++) begin
      foreach (window_lengths_ns[k]) begin
        string outcomes;
        real phase_ns;
        int span;
        real first_fall;
        phase_ns = window_phases_ns[(p + k) % WINDOW_PHASES];
        span = int'($ceil(window_lengths_ns[k] / apb_period_ns));
        outcomes = "";
        for (int offset = -2; offset <= span + (window_table ? 8 : 5); offset++) begin
          bit refused;
          real from_fall;
          real from_rise;
          if (!window_table && offset > 1 && offset < span - 1) begin
            outcomes = {outcomes, "-"};
            continue;
          end
          window_access(k, phase_ns, offset, refused, from_fall, from_rise);
          if (offset == -2) first_fall = from_fall;
          outcomes = {outcomes, refused ? "R" : "C"};
          if (from_fall < 0.0) begin
            if (!refused && from_fall > window_seen[k][0]) window_seen[k][0] = from_fall;
          end
          if (refused && from_fall < window_seen[k][1]) window_seen[k][1] = from_fall;
          if (refused && from_rise > window_seen[k][2]) window_seen[k][2] = from_rise;
          if (refused && from_fall > window_seen[k][3]) window_seen[k][3] = from_fall;
          if (!refused && from_fall > 0.0 && from_rise < window_seen[k][4]) window_seen[k][4] = from_rise;
          if (!refused && from_fall > 0.0 && from_fall < window_seen[k][5]) window_seen[k][5] = from_fall;
        end
        window_length_cycles[k] = (core_release_ns - core_assert_ns) / apb_period_ns;
        $display("[%0d] window: reset of %0.3f APB cycles falling %0.3f cycles after an APB edge, reads from %0.2f cycles after the fall: %s",
                 cycle, window_length_cycles[k], -first_fall - 2.0, first_fall, outcomes);
      end
    end
  endtask

  // one read at each APB cycle around core resets of every length, judged by the window
  task automatic test_reset_window();
    $display("[%0d] phase: reads around core resets of %0d lengths", cycle, WINDOW_LENGTHS);
    reset_window_sweep(0, 1);
    wait_ready(2000);
    check_registers("after the reads around core resets");
  endtask

  // The whole table at every fall phase (+window_table with +test=core_reset)
  task automatic measure_reset_window();
    $display("[%0d] phase: reset window table at %0.3f ns", cycle, period_ns);
    reset_window_sweep(0, WINDOW_PHASES);
    $display("[%0d] window table: reset length, latest carried out before the fall, earliest refused, latest refused from the rise and from the fall, earliest carried out after from the rise and from the fall (APB cycles)", cycle);
    foreach (window_lengths_ns[k]) begin
      $display("WINDOW %0.3f %0.3f %6.2f %6.2f %6.2f %6.2f %6.2f %6.2f", period_ns, window_length_cycles[k],
               window_seen[k][0], window_seen[k][1], window_seen[k][2], window_seen[k][3], window_seen[k][4], window_seen[k][5]);
    end
    wait_ready(2000);
  endtask

  // cycles from the raw core reset falling to the channel resets falling
  task automatic timed_core_reset(output int delay);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    in_reset = 1'b1;
    delay = 0;
    for (int n = 0; link_rst_n !== 1'b0 && n < 20; n++) begin
      @(posedge clk_core);
      delay++;
    end
    repeat (4) @(negedge clk_core);
    @(posedge clk_apb);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_release_ns = $realtime;
    core_reset_expectations();
    accesses_after_core_reset();
    wait_ready(2000);
  endtask

  // scan mode bypasses both reset synchronizers, so the channel resets follow two stages sooner
  task automatic test_scan_mode_reset();
    int functional_delay;
    int scan_delay;
    logic [31:0] data;
    bit error;
    int cycles;
    bit completed;
    $display("[%0d] phase: resets with the synchronizers bypassed", cycle);
    timed_core_reset(functional_delay);
    test_mode = 1'b1;
    timed_core_reset(scan_delay);
    $display("[%0d] raw core reset to channel resets: %0d cycles, %0d in scan mode", cycle, functional_delay, scan_delay);
    if (scan_delay != functional_delay - 2) report($sformatf("channel resets fell %0d cycles after the raw reset in scan mode, %0d otherwise",
                                                            scan_delay, functional_delay));
    apb_job(1'b0, REG_STATUS, '0, 3, 0, data, error, cycles, completed);
    if (!completed || error) report("access in the first cycle after an APB reset in scan mode did not complete normally");
    test_mode = 1'b0;
    core_cycles(50);
    check_registers("after the resets in scan mode");
  endtask

  localparam logic [11:0] undefined_offsets [7] = '{12'h03c, 12'h044, 12'h058, 12'h0fc, 12'h40c, 12'h814, 12'hc40};

  // APB reset alone
  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] status_before;
    logic [31:0] status_after;
    bit error;
    int cycles;
    bit completed;

    check_registers("after reset");

    // read-only registers refuse writes
    $display("[%0d] phase: register access rules", cycle);
    reg_write_refused(REG_ID, 32'h1, "read-only");
    reg_write_refused(REG_CONFIG, 32'h1, "read-only");
    reg_write_refused(REG_STATUS, 32'hffff_ffff, "read-only");
    reg_write_refused(REG_ERR_LOG, 32'hffff_ffff, "read-only");
    reg_write_refused(REG_CNT_POISON, 32'h5, "read-only");
    reg_write_refused(REG_CNT_SWEEPS, 32'h5, "read-only");
    reg_write_refused(REG_SWEEP_CYCLES, 32'h5, "read-only");
    reg_write_refused(REG_BIST_STATUS, 32'h7, "read-only");
    reg_write(REG_INJECT, 32'h0003_0a05);
    reg_write(REG_INJECT, 32'h0000_2a15);
    reg_write_refused(REG_BIST_CTRL, 32'h0000_0070, "background 7");

    // writes to undefined offsets, some of which alias a register in their low bits
    foreach (undefined_offsets[k]) reg_write_refused(undefined_offsets[k], 32'hffff_ffff, "undefined offset");
    reg_write(REG_BIST_CTRL, 32'h0000_0060);
    link_queue.push_back(link_viral(1, stim.random_filler()));
    link_queue.push_back(link_viral(6, stim.random_filler()));
    wait_link_empty(100);
    core_cycles(20);
    reg_write(REG_VIRAL, 32'h02);
    check_registers("after register writes");

    // FAIL_CLR refused while a walk runs
    $display("[%0d] phase: FAIL_CLR during a walk", cycle);
    for (int id = 0; id < DIR_ENTRIES; id += 4) stim.push_write(id, DIR_VALID, 8'h01);
    wait_hp_empty(2000);
    fail_now(0);
    stim.expected_sweeps++;
    core_cycles(30);
    reg_write_refused(REG_FAIL_CLR, 32'h01, "walk running");
    wait_walk_done(200);
    wait_poison(2000);
    reg_write(REG_FAIL_CLR, 32'h01);
    check_registers("after the walk");

    // traffic on the core ports while APB is reset
    $display("[%0d] phase: APB reset in mid-traffic", cycle);
    stim.auto_respond = 1'b1;
    stim.alloc_percent = 40;
    stim.write_percent = 50;
    stim.write_owners = 8'h70;
    stim.alloc_failed_percent = 0;
    stim.link_filler = 1'b1;
    stim.filler_sockets = 8'h08;
    if (u_apb.accesses % 2 == 1) reg_value(REG_ID, data);
    reg_write(REG_INJECT, 32'h0005_0005);
    for (int n = 0; model.inject[18] && n < 1000; n++) @(posedge clk_core);
    apb_job(1'b0, REG_INJECT, '0, 4, 0, data, error, cycles, completed);
    $display("[%0d] read of INJECT in the first cycle after the APB reset: %h, PSLVERR %b", cycle, data, error);
    if (!completed || error) report("access in the first cycle after the APB reset did not complete normally");
    else if ((data & 32'h0007_3f3f) != model.inject) report($sformatf("INJECT reads %h after the APB reset, expected %h", data, model.inject));
    core_cycles(300);
    stim.traffic_off();
    settle("after the APB reset in mid-traffic");
    check_registers("after the APB reset in mid-traffic");

    // APB reset during a write: the write may have happened before, never after
    $display("[%0d] phase: APB reset during a write", cycle);
    stim.traffic_off();
    settle("before the APB reset during a write");
    model.maybe_failed = 8'h80;
    apb_job(1'b1, REG_FAIL_SET, 32'h80, 0, 1, data, error, cycles, completed);
    if (completed) report("write cut by an APB reset completed");
    core_cycles(200);
    reg_value(REG_STATUS, status_before);
    core_cycles(2000);
    reg_value(REG_STATUS, status_after);
    if (status_before[15:8] != status_after[15:8]) begin
      report($sformatf("mask changed from %h to %h after an APB reset", status_before[15:8], status_after[15:8]));
    end
    model.maybe_failed = '0;
    if (status_after[15]) begin
      model.fail_socket(7, 1'b0);
      stim.expected_sweeps++;
    end
    $display("[%0d] write cut by the APB reset %s carried out before it", cycle, status_after[15] ? "was" : "was not");

    // APB reset while idle, access in its first cycle
    $display("[%0d] phase: APB reset while idle", cycle);
    if (u_apb.accesses % 2 == 0) reg_value(REG_ID, data);
    apb_job(1'b0, REG_STATUS, '0, 3, 0, data, error, cycles, completed);
    if (!completed || error) report("access in the first cycle after the idle APB reset did not complete normally");
    check_registers("after the idle APB reset");
  endtask

  // store one line with an injected error
  task automatic write_with_error(int id, logic [7:0] owner, int bit_a, int bit_b, bit flip_a, bit flip_b);
    logic [31:0] value;
    value = {13'h0, 1'b1, flip_b, flip_a, 2'b00, 6'(bit_b), 2'b00, 6'(bit_a)};
    reg_write(REG_INJECT, value);
    stim.push_write(id, DIR_VALID, owner);
    wait_hp_empty(200);
    core_cycles(4);
    reg_expect(REG_INJECT, model.inject, 32'h0007_3f3f, "INJECT after the injected write");
  endtask

  // error injection and error status
  task automatic test_ecc();
    int single_hit [13] = '{0, 7, 13, 29, 46, 47, 50, 54, 55, 56, 57, 62, 63};
    int single_miss [4] = '{3, 33, 52, 60};
    int double_a [8] = '{0, 12, 46, 47, 50, 20, 55, 30};
    int double_b [8] = '{1, 45, 47, 54, 63, 57, 56, 31};
    logic [31:0] data;

    // bad link and home pipeline messages
    $display("[%0d] phase: malformed messages", cycle);
    link_queue.push_back({4'h7, 124'h0});
    hp_queue.push_back({4'hf, 124'h0});
    stim.push_write(100, 2'b11, 8'h80);
    wait_link_empty(100);
    wait_hp_empty(100);
    core_cycles(20);
    check_registers("after malformed messages");

    // single errors on lines of socket 2 and socket 6, double errors on lines of socket 2
    $display("[%0d] phase: inject errors", cycle);
    foreach (single_hit[k]) write_with_error((k % 8) * 256 + 10 + k, 8'h04, single_hit[k], 0, 1'b1, 1'b0);
    foreach (single_miss[k]) write_with_error((k % 8) * 256 + 40 + k, 8'h40, 0, single_miss[k], 1'b0, 1'b1);
    foreach (double_a[k]) write_with_error((k % 8) * 256 + 80 + k, 8'h04, double_a[k], double_b[k], 1'b1, 1'b1);
    write_with_error(5 * 256 + 200, 8'h04, 5, 40, 1'b1, 1'b1);
    stim.push_write(3 * 256 + 150, DIR_VALID, 8'h04);
    wait_hp_empty(100);

    // walk for socket 2
    $display("[%0d] phase: walk over injected errors", cycle);
    fail_now(2);
    stim.expected_sweeps++;
    core_cycles(400);
    wait_walk_done(100);
    wait_poison(1000);
    check_registers("after the walk over injected errors");
    reg_write(REG_ERR_STATUS, 32'h1);
    check_registers("after clearing dir_corr");

    // uncorrectable words stay uncorrectable at the next walk, and corrected words that missed stay uncorrected
    $display("[%0d] phase: second walk", cycle);
    fail_now(6);
    stim.expected_sweeps++;
    core_cycles(400);
    wait_walk_done(100);
    wait_poison(1000);
    reg_value(REG_CNT_CORR, data);
    $display("[%0d] CNT_CORR reads %0d after the second walk, expected %0d", cycle, data[15:0], model.expect_corr);
    check_registers("after the second walk");

    // fresh writes replace two uncorrectable words
    $display("[%0d] phase: uncorrectable words rewritten", cycle);
    stim.push_write(5 * 256 + 200, DIR_VALID, 8'h80);
    stim.push_write(0 * 256 + 80, DIR_VALID, 8'h80);
    wait_hp_empty(100);
    core_cycles(10);
    fail_now(7);
    stim.expected_sweeps++;
    core_cycles(400);
    wait_walk_done(100);
    wait_poison(1000);
    check_registers("after rewriting uncorrectable words");

    // a single error at every bit of a word in every bank, each line a hit with its true fields
    $display("[%0d] phase: single errors at every bit of every bank", cycle);
    for (int b = 0; b < LANES; b++) begin
      for (int p = 0; p < 64; p++) begin
        reg_write(REG_INJECT, {13'h0, 1'b1, 1'b0, 1'b1, 2'b00, 6'd0, 2'b00, 6'(p)});
        stim.push_write(b * 256 + 160 + p, DIR_VALID, 8'h08 | 8'(p[1:0]) << 4);
        for (int n = 0; model.inject[18] && n < 200; n++) @(posedge clk_core);
      end
    end
    wait_hp_empty(100);
    core_cycles(10);
    fail_now(3);
    stim.expected_sweeps++;
    wait_walk_done(100);
    wait_poison(2000);
    check_registers("after single errors at every bit");

    test_replace_at_mask_change();
  endtask

  // Home writes that replace a walk read in flight while their owner fails. In each walk from idle, one write
  // per bank follows its bank's read of the same index, bank after bank a cycle apart, so the failure lands at
  // a different point of each write's window. The writes are granted one cycle after their reads, then two,
  // the first and the last cycle in which they replace the copy in flight. The first write carries a single
  // error, whose syndrome travels with the replacing copy: at bit 2 in the first eight walks, then at a Hamming
  // parity bit and at the overall parity bit.
  localparam int REPLACE_INDEX = 8;
  localparam int REPLACE_PUSH = 9;
  localparam int REPLACE_FIRST_HOME = 2;

  task automatic test_replace_at_mask_change();
    int fail_lag;
    $display("[%0d] phase: home writes with an error replacing reads in flight at a mask change", cycle);
    stim.corr_known = 1'b0;
    stim.err_status_known[ERR_DIR_CORR] = 1'b0;

    // rewrite the words left with errors, since a walk that a second failure extends reads some entries twice
    for (int id = 0; id < DIR_ENTRIES; id++) begin
      if (model.dir_error[id] != 0) stim.push_write(id, DIR_INVALID, 8'h00);
    end
    wait_hp_empty(2000);
    fail_lag = 0;
    for (int round = 0; round < 2 * LANES; round++) begin
      int first_bank;
      int push;
      int error_bit;
      int ids [LANES];
      logic [46:0] lines [LANES];
      int outcome [LANES];
      int first_home;
      longint start;
      string pattern;
      first_bank = round % LANES;
      push = REPLACE_PUSH + round / LANES;
      error_bit = round < LANES ? 2 : round < LANES + LANES / 2 ? 60 : 63;

      // arm the error, then start a walk from idle at index 0 of every bank
      reg_write(REG_INJECT, {13'h0, 1'b1, 1'b0, 1'b1, 2'b00, 6'd0, 2'b00, 6'(error_bit)});
      log_events = 1'b1;
      poison_log.delete();
      fail_now(0);
      stim.expected_sweeps++;
      start = last_failure_cycle[0];

      // lines of socket 1 over the reads in flight, then socket 1 fails
      while (cycle < start + push) @(posedge clk_core);
      for (int n = 0; n < LANES; n++) begin
        ids[n] = ((first_bank + n) % LANES) * 256 + REPLACE_INDEX + n;
        stim.push_write(ids[n], DIR_VALID, 8'h02);
        lines[n] = hp_queue[hp_queue.size() - 1][46:0];
      end
      while (cycle < start + push + fail_lag) @(posedge clk_core);
      stim.send_failure(1);

      // new lines of live socket 7 on the same entries before the walk comes back to them
      core_cycles(30);
      for (int n = 0; n < LANES; n++) stim.push_write(ids[n], DIR_VALID, 8'h80);
      wait_hp_empty(200);
      wait_walk_done(100);
      wait_poison(2000);
      log_events = 1'b0;

      // each old line is poisoned by its home write (H), by the walk (W) or not at all (-)
      pattern = "";
      first_home = LANES;
      for (int n = 0; n < LANES; n++) begin
        outcome[n] = 0;
        foreach (poison_log[i]) begin
          if (poison_log[i][46:0] == lines[n]) begin
            outcome[n] = poison_log[i][63] ? 2 : 1;
          end
        end
        if (outcome[n] == 2 && first_home == LANES) first_home = n;
        pattern = {pattern, outcome[n] == 2 ? "H" : outcome[n] == 1 ? "W" : "-"};
      end
      $display("[%0d] first bank %0d, error at bit %0d, writes %0d and failure %0d cycles after the walk's failure: %s",
               cycle, first_bank, error_bit, push, push + fail_lag, pattern);

      // a later write meets a mask no older than an earlier one
      for (int n = 1; n < LANES; n++) begin
        if (outcome[n] < outcome[n - 1]) report($sformatf("first bank %0d: poisoning of the written lines goes back at bank %0d (%s)",
                                                          first_bank, (first_bank + n) % LANES, pattern));
      end

      // keep the change between the grants of the second and the third write
      if (first_home == LANES) report($sformatf("first bank %0d: no written line was poisoned by its write (%s)", first_bank, pattern));
      else fail_lag += REPLACE_FIRST_HOME - first_home;
      reg_write(REG_FAIL_CLR, 32'h03);
    end
    check_registers("after writes replacing reads at a mask change");
  endtask

  // BIST
  task automatic run_bist(logic [2:0] background, bit expect_fail, logic [9:0] failing, string why);
    logic [31:0] data;
    $display("[%0d] phase: BIST with background %0d (%s)", cycle, background, why);
    reg_write(REG_BIST_CTRL, {25'h0, background, 4'h1});
    bist_running = 1'b1;
    model.clear_directory();
    reg_value(REG_BIST_STATUS, data);
    if (!data[0]) report("BIST_STATUS.running not set after start");
    reg_expect(REG_STATUS, 32'h0000_0004, 32'h0000_000f, "STATUS while BIST runs");
    for (int n = 0; n < 8; n++) begin
      @(posedge clk_core);
      if (hp_req_ready !== 1'b0) report("hp_req_ready high while BIST runs");
    end
    for (int n = 0; 1; n++) begin
      reg_value(REG_BIST_STATUS, data);
      if (!data[0]) break;
      if (hp_req_ready !== 1'b0 && data[0]) report("hp_req_ready high while BIST runs");
      if (n > 2000) begin
        report("BIST did not finish");
        break;
      end
      core_cycles(100);
    end
    bist_running = 1'b0;
    stim.bist_done_expected = 1'b1;
    stim.bist_fail_expected = expect_fail;
    stim.bist_failing_expected = failing;
    if (data[2:1] != {expect_fail, 1'b1} || data[25:16] != failing) begin
      report($sformatf("BIST with background %0d ends with status %h, expected fail %b macros %b", background, data,
                       expect_fail, failing));
    end
    core_cycles(300);
  endtask

  task automatic test_bist();
    logic [31:0] data;
    longint released;

    // BIST at the end of the core reset
    test_mbist = 1'b0;
    stim.bist_done_expected = 1'b1;
    if (test_mbist_done !== 1'b1 || test_mbist_fail !== 1'b0) begin
      report($sformatf("BIST after reset: done %b fail %b", test_mbist_done, test_mbist_fail));
    end
    $display("[%0d] BIST after reset done, initialization ended at cycle %0d", cycle, cycle);
    if (cycle < 22 * 256) report($sformatf("BIST and initialization took only %0d cycles", cycle));
    check_registers("after BIST at reset");

    // BIST refused while a walk runs
    $display("[%0d] phase: BIST requested in mid-walk", cycle);
    for (int id = 0; id < DIR_ENTRIES; id += 4) stim.push_write(id, DIR_VALID, 8'h08);
    for (int id = 2; id < DIR_ENTRIES; id += 64) stim.push_write(id, DIR_VALID, 8'h80);
    for (int e = 0; e < 20; e++) stim.push_allocation(e * 11, 8'h28);
    wait_hp_empty(2000);
    fail_now(3);
    stim.expected_sweeps++;
    core_cycles(40);
    reg_write_refused(REG_BIST_CTRL, 32'h11, "walk running");
    reg_expect(REG_BIST_STATUS, 32'h2, 32'h7, "BIST_STATUS after a refused start");
    wait_walk_done(200);
    wait_poison(2000);

    // refused while pending bits are live
    reg_expect(REG_STATUS, 32'h0, 32'h8, "STATUS.idle with live pending bits");
    reg_write_refused(REG_BIST_CTRL, 32'h11, "live pending bits");
    stim.respond_all(8'h20);
    wait_pairs(1000);
    core_cycles(40);
    reg_expect(REG_STATUS, 32'h8, 32'hf, "STATUS when idle");

    // BIST over APB with traffic arriving during it
    fork
      run_bist(3'd1, 1'b0, '0, "alternating");
      begin
        core_cycles(300);
        link_queue.push_back(link_viral(2, stim.random_filler()));
        stim.send_failure(6);
        stim.push_allocation(77, 8'h01);
      end
    join
    stim.expected_sweeps++;
    wait_hp_empty(2000);
    wait_walk_done(200);
    stim.auto_respond = 1'b1;
    stim.respond_all(8'h01);
    wait_pairs(1000);
    check_registers("after BIST over APB");

    // the directory was cleared, so socket 7 owns nothing
    fail_now(7);
    stim.expected_sweeps++;
    core_cycles(400);
    wait_walk_done(200);
    check_registers("after a walk over the cleared directory");

    // coupling fault between two bits of one word
    test_coupling_fault();

    // faults that only one of backgrounds 3, 4 and 5 separates, in other macros and words
    set_coupling_fault("u_trk[1].u_bank.u_macro", 100, 12, 8);
    run_bist(3'd2, 1'b0, '0, "bits 12 and 8 alike in background 2");
    run_bist(3'd3, 1'b1, 10'h200, "bits 12 and 8 apart in background 3");
    set_coupling_fault("u_lane[6].u_bank.u_macro", 255, 8, 0);
    run_bist(3'd4, 1'b1, 10'h040, "bits 8 and 0 apart in background 4");
    set_coupling_fault("u_trk[0].u_bank.u_macro", 0, 0, 16);
    run_bist(3'd5, 1'b1, 10'h100, "bits 0 and 16 apart in background 5");
    vcu_macro_pkg::fault_enable = 1'b0;

    // the last background on fault-free macros
    run_bist(3'd6, 1'b0, '0, "fault-free");
    check_registers("after every BIST");
  endtask

  // second failure during a walk
  task automatic test_second_failure();
    logic [31:0] data;
    longint gap;
    int poison_before;

    test_restart_at_end();

    // lines of sockets 1, 2, both, and 5
    $display("[%0d] phase: fill the directory", cycle);
    poison_before = model.count_poison;
    for (int id = 0; id < DIR_ENTRIES; id++) begin
      case (id % 4)
        0: stim.push_write(id, DIR_VALID, 8'h02);
        1: stim.push_write(id, DIR_VALID, 8'h04);
        2: stim.push_write(id, DIR_VALID, 8'h06);
        default: stim.push_write(id, DIR_VALID, 8'h20);
      endcase
    end
    stim.auto_respond = 1'b1;
    stim.respond_sockets = 8'h20;
    for (int e = 0; e < 64; e++) begin
      case (e % 4)
        0: stim.push_allocation(e * 4, 8'h02);
        1: stim.push_allocation(e * 4, 8'h04);
        2: stim.push_allocation(e * 4, 8'h06);
        default: stim.push_allocation(e * 4, 8'h22);
      endcase
    end
    wait_hp_empty(20000);
    core_cycles(20);

    // socket 2 fails 100 cycles into socket 1's walk
    $display("[%0d] phase: second failure during a walk", cycle);
    stim.send_failure(1);
    for (int n = 0; last_failure_cycle[1] < 0 && n < 100; n++) @(posedge clk_core);
    core_cycles(100);
    stim.send_failure(2);
    stim.expected_sweeps++;
    reg_expect(REG_STATUS, 32'h2, 32'h2, "STATUS.walk_busy during the walk");
    reg_write_refused(REG_FAIL_CLR, 32'h02, "walk running");
    wait_poison(20000);
    wait_walk_done(200);
    gap = last_failure_cycle[2] - last_failure_cycle[1];
    reg_value(REG_SWEEP_CYCLES, data);
    $display("[%0d] extended walk: SWEEP_CYCLES %0d, second failure %0d cycles after the first", cycle, data[15:0], gap);
    if (longint'(data[15:0]) < 256 + gap - 8) report($sformatf("walk of %0d cycles did not run 256 indices past the change", data[15:0]));
    if (model.count_poison - poison_before != DIR_ENTRIES * 3 / 4) begin
      report($sformatf("%0d lines poisoned, expected %0d", model.count_poison - poison_before, DIR_ENTRIES * 3 / 4));
    end
    check_registers("after the extended walk");

    // a failure after the walk starts a new one
    $display("[%0d] phase: third failure after the walk", cycle);
    fail_now(5);
    stim.expected_sweeps++;
    wait_poison(20000);
    wait_walk_done(200);
    reg_write(REG_FAIL_CLR, 32'h02);
    check_registers("after the third failure");
  endtask

  // a second failure at each cycle around the last reads of a walk: it extends the walk or starts another,
  // and in both cases every line and snoop of the late socket is answered
  task automatic test_restart_at_end();
    string pattern;
    logic [31:0] sweeps_before;
    logic [31:0] sweeps_after;
    logic [31:0] sweep_cycles;
    $display("[%0d] phase: second failure at the end of a walk", cycle);
    pattern = "";
    for (int offset = -8; offset <= 8; offset++) begin
      longint start;
      longint gap;

      // lines of socket 7 at index 0 of every bank, snoops of socket 7 in the first record of each lane
      for (int b = 0; b < LANES; b++) stim.push_write(b * 256, DIR_VALID, 8'h80);
      stim.push_allocation(0, 8'h80);
      stim.push_allocation(128, 8'h80);
      wait_hp_empty(100);
      core_cycles(10);
      reg_value(REG_CNT_SWEEPS, sweeps_before);

      // socket 6 fails, then socket 7 about 256 cycles later
      fail_now(6);
      start = last_failure_cycle[6];
      while (now_cycle() < start + 255 + offset) @(posedge clk_core);
      stim.send_failure(7);
      for (int n = 0; last_failure_cycle[7] < start && n < 100; n++) @(posedge clk_core);
      gap = last_failure_cycle[7] - start;
      wait_walk_done(100);
      wait_poison(1000);
      wait_pairs(1000);
      reg_value(REG_CNT_SWEEPS, sweeps_after);
      reg_value(REG_SWEEP_CYCLES, sweep_cycles);

      // one walk counted when extended, two when the second failure came after the end
      if (sweeps_after[15:0] - sweeps_before[15:0] == 1) begin
        pattern = {pattern, "E"};
        if (longint'(sweep_cycles[15:0]) < 256 + gap - 8) report($sformatf("gap %0d: walk of %0d cycles did not run 256 indices past the change", gap, sweep_cycles[15:0]));
      end else if (sweeps_after[15:0] - sweeps_before[15:0] == 2) begin
        pattern = {pattern, "N"};

        // one hit in each bank costs each lane a read slot or two for its write-back
        if (sweep_cycles[15:0] < 256 || sweep_cycles[15:0] > 260) report($sformatf("gap %0d: the second walk read for %0d cycles", gap, sweep_cycles[15:0]));
      end else begin
        pattern = {pattern, "?"};
        report($sformatf("gap %0d: CNT_SWEEPS went from %0d to %0d", gap, sweeps_before[15:0], sweeps_after[15:0]));
      end
      stim.expected_sweeps += int'(sweeps_after[15:0] - sweeps_before[15:0]);
      if (model.trk_kind[0][7] != 2 || model.trk_kind[128][7] != 2) report($sformatf("gap %0d: snoops of socket 7 not answered by the walk", gap));
      reg_write(REG_FAIL_CLR, 32'hc0);
    end
    $display("[%0d] second failure 247 to 263 cycles after the first: %s (E extended, N new walk)", cycle, pattern);
    for (int i = 1; i < pattern.len(); i++) begin
      if (pattern[i - 1] == "N" && pattern[i] == "E") report($sformatf("a later failure extended the walk that an earlier one did not (%s)", pattern));
    end
    if (pattern[0] != "E" || pattern[pattern.len() - 1] != "N") report($sformatf("second failures did not straddle the end of the walk (%s)", pattern));
  endtask

  // macro access counts from the macro models
  function automatic string macro_name(int id);
    string path;
    int dots;
    path = vcu_macro_pkg::macro_path[id];
    dots = 0;
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") dots++;
      if (dots == 3) return path.substr(i + 1, path.len() - 1);
    end
    return path;
  endfunction

  function automatic bit is_tracker_macro(int id);
    string path;
    path = vcu_macro_pkg::macro_path[id];
    for (int i = 0; i + 5 <= path.len(); i++) begin
      if (path.substr(i, i + 4) == "u_trk") return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic report_macro_accesses(longint window);
    int directory_macros;
    int tracker_macros;
    real directory_least;
    real tracker_least;
    directory_macros = 0;
    tracker_macros = 0;
    directory_least = 1.0;
    tracker_least = 1.0;
    for (int id = 0; id < vcu_macro_pkg::macro_total; id++) begin
      longint unsigned accesses;
      real share;
      accesses = window_end_accesses[id] - window_start_accesses[id];
      share = real'(accesses) / real'(window);
      $display("FIGURE macro_accesses_%0d %0d", id, accesses);
      $display("[%0d] macro %0d (%s): %0d accesses in %0d cycles (%0.3f)", cycle, id, macro_name(id), accesses, window, share);
      if (is_tracker_macro(id)) begin
        tracker_macros++;
        if (share < tracker_least) tracker_least = share;
      end else begin
        directory_macros++;
        if (share < directory_least) directory_least = share;
      end
      if (share < WORKLOAD_MIN_SHARE) report($sformatf("macro %s accessed in only %0.3f of cycles", macro_name(id), share));
    end
    $display("FIGURE directory_share_least %0.3f", directory_least);
    $display("FIGURE tracker_share_least %0.3f", tracker_least);
    if (directory_macros != LANES || tracker_macros != 2) begin
      report($sformatf("%0d directory and %0d tracker macros counted, expected %0d and 2", directory_macros,
                       tracker_macros, LANES));
    end
  endtask

  function automatic void set_coupling_fault(string macro, int word, int aggressor, int victim);
    vcu_macro_pkg::fault_macro = macro;
    vcu_macro_pkg::fault_word = word;
    vcu_macro_pkg::fault_aggressor = aggressor;
    vcu_macro_pkg::fault_victim = victim;
    vcu_macro_pkg::fault_enable = 1'b1;
  endfunction

  // coupling fault between two bits of one directory word, missed by the solid background
  task automatic test_coupling_fault();
    vcu_macro_pkg::fault_macro = "u_lane[3].u_bank.u_macro";
    vcu_macro_pkg::fault_word = 17;
    vcu_macro_pkg::fault_aggressor = 9;
    vcu_macro_pkg::fault_victim = 8;
    vcu_macro_pkg::fault_enable = 1'b1;
    run_bist(3'd0, 1'b0, '0, "coupling fault, solid background");
    run_bist(3'd1, 1'b1, 10'h008, "coupling fault, alternating background");
    vcu_macro_pkg::fault_enable = 1'b0;
    run_bist(3'd1, 1'b0, '0, "fault removed");
  endtask

  // run
  bit started = 1'b0;
  bit test_done = 1'b0;

  initial begin
    model = new();
    stim = new(model);
    for (int s = 0; s < SOCKETS; s++) last_failure_cycle[s] = -1;
    void'($urandom(seed));
    $display("[0] phase: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    if (test_name == "bist") test_mbist = 1'b1;
    start_up();
    started = 1'b1;
    wait (test_done);
    finish_run();
  end

  // each test in a process of its own, to keep the simulator's build small
  initial begin
    wait (started);
    if (test_name == "sweep_clean") begin
      test_sweep_clean();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "sweep_full") begin
      test_sweep_full();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "race") begin
      test_race();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "alloc_mask") begin
      test_alloc_mask();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      if (window_table) measure_reset_window();
      else test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "ecc") begin
      test_ecc();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist") begin
      test_bist();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "second_failure") begin
      test_second_failure();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (!(test_name inside {"sweep_clean", "sweep_full", "workload", "race", "alloc_mask", "backpressure", "core_reset", "apb_reset", "ecc", "bist", "second_failure"})) begin
      report($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
  end

endmodule
