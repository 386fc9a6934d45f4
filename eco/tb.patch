--- a/tb/bolide_vcu_tb.sv
+++ b/tb/bolide_vcu_tb.sv
@@ -171,6 +171,7 @@
   // credit is seen two edges after the intake takes one message, in the order sent.
   logic [127:0] link_unpopped [$];
   bit link_unpopped_gain [$];
+  bit link_unpopped_forward [$];
   int link_credits_seen = 0;
 
   // walk starts seen at the ports since the last judged walk, as the edge that sets STATUS.walk
@@ -281,6 +282,7 @@
       prev_rsp_valid = 1'b0;
       link_unpopped.delete();
       link_unpopped_gain.delete();
+      link_unpopped_forward.delete();
       link_credits_seen = 0;
       walk_starts.delete();
       return;
@@ -290,7 +292,9 @@
     if (link_credit === 1'b1) begin
       link_credits_seen++;
       if (link_credits_seen > 16 && link_unpopped.size() > 0) begin
-        void'(link_unpopped.pop_front());
+        logic [127:0] taken;
+        taken = link_unpopped.pop_front();
+        if (taken[127:124] == 4'h1) note_counted(2, cycle, cycle, !link_unpopped_forward.pop_front());
         if (link_unpopped_gain.pop_front()) walk_started(cycle - 1);
       end
     end
@@ -330,6 +334,7 @@
     if (link_valid === 1'b1) begin
       link_unpopped.push_back(link_data);
       link_unpopped_gain.push_back(link_data[127:124] == 4'h2 && !model.mask[int'(link_data[115:113])]);
+      if (link_data[127:124] == 4'h1) link_unpopped_forward.push_back(model.response_forwards(link_data));
       if (link_data[127:124] == 4'h2) begin
         last_failure_cycle[int'(link_data[115:113])] = cycle;
         if (!model.mask[int'(link_data[115:113])]) stim.sweep_cycles_known = 1'b0;
@@ -687,7 +692,7 @@
     end
 
     // undefined offsets refuse reads
-    for (int k = 0; k < 2; k++) begin
+    for (int k = 0; k < 3; k++) begin
       if (!u_apb.result_error[first + stim.check_address.size() + k]) report("read of an undefined offset accepted");
     end
     if (test_mbist_done !== stim.bist_done_expected || test_mbist_fail !== stim.bist_fail_expected) begin
@@ -704,6 +709,7 @@
     foreach (stim.check_address[i]) void'(u_apb.submit(1'b0, stim.check_address[i], '0, 0, 0));
     void'(u_apb.submit(1'b0, 12'h03c, '0, 0, 0));
     void'(u_apb.submit(1'b0, 12'h058, '0, 0, 0));
+    void'(u_apb.submit(1'b0, 12'h078, '0, 0, 0));
     while (u_apb.finished < u_apb.submitted) @(posedge clk_apb);
     compare_registers(first);
   endtask
@@ -2153,7 +2159,7 @@
     check_registers("after the resets in scan mode");
   endtask
 
-  localparam logic [11:0] undefined_offsets [7] = '{12'h03c, 12'h044, 12'h058, 12'h0fc, 12'h40c, 12'h814, 12'hc40};
+  localparam logic [11:0] undefined_offsets [9] = '{12'h03c, 12'h044, 12'h058, 12'h078, 12'h07c, 12'h0fc, 12'h40c, 12'h814, 12'hc40};
 
   // APB reset alone
   task automatic test_apb_reset();
@@ -2748,6 +2754,547 @@
     run_bist(3'd1, 1'b0, '0, "fault removed");
   endtask
 
+  // read-and-clear aliases of the counters
+
+  // Read-and-clears made in traffic are judged one by one once traffic has settled. Each counted
+  // event is kept with the first and last edge at which its counter can add it, and whether it is
+  // certain to be counted at all. A read carried out at edge C returns the events added at edges up
+  // to C - 1, so the values read since the base, plus the value then, lie between the certain events
+  // added by C - 1 at the latest and every event that can be added by C - 1.
+  int counted_counter [$];
+  longint counted_first [$];
+  longint counted_last [$];
+  bit counted_certain [$];
+  longint traffic_base_edge = 0;
+  int traffic_base_value [COUNTERS];
+  int traffic_base_events [COUNTERS];
+  int traffic_read_counter [$];
+  int traffic_read_ticket [$];
+  int traffic_reads_judged = 0;
+  int traffic_reads_exact = 0;
+  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
+
+  function automatic void note_counted(int counter, longint first, longint last, bit certain);
+    counted_counter.push_back(counter);
+    counted_first.push_back(first);
+    counted_last.push_back(last);
+    counted_certain.push_back(certain);
+  endfunction
+
+  // start of a traffic phase, at a quiet point where the model knows every counter
+  function automatic void traffic_base();
+    traffic_base_edge = now_cycle();
+    for (int c = 0; c < COUNTERS; c++) begin
+      traffic_base_value[c] = int'(model.counter_value(c, stim.expected_sweeps));
+      traffic_base_events[c] = model.counter_events(c, stim.expected_sweeps);
+    end
+    counted_counter.delete();
+    counted_first.delete();
+    counted_last.delete();
+    counted_certain.delete();
+    traffic_read_counter.delete();
+    traffic_read_ticket.delete();
+  endfunction
+
+  function automatic void traffic_read(int counter, int ticket);
+    traffic_read_counter.push_back(counter);
+    traffic_read_ticket.push_back(ticket);
+    model.counter_taken(counter, u_apb.result_rdata[ticket]);
+  endfunction
+
+  // Events whose counting edge no port shows: a corrected or uncorrectable word of a walk is
+  // counted by the end of the walk, and a queued synthesized response by the walk's end
+  function automatic void note_walk_events(int counter, int count);
+    longint last;
+    last = NEVER;
+    foreach (walk_falls[k]) if (walk_falls[k] > traffic_base_edge) last = walk_falls[k] + 1;
+    for (int n = 0; n < count; n++) note_counted(counter, traffic_base_edge + 1, last, 1'b1);
+  endfunction
+
+  // judge every read of the phase
+  function automatic void judge_traffic_reads(string where);
+    note_walk_events(0, model.counter_events(0, stim.expected_sweeps) - traffic_base_events[0]);
+    note_walk_events(1, model.counter_events(1, stim.expected_sweeps) - traffic_base_events[1]);
+    foreach (walk_falls[k]) if (walk_falls[k] > traffic_base_edge) note_counted(5, walk_falls[k] + 1, walk_falls[k] + 1, 1'b1);
+    for (int c = 0; c < COUNTERS; c++) begin
+      longint taken;
+      taken = 0;
+      foreach (traffic_read_counter[k]) begin
+        longint carry;
+        int low;
+        int high;
+        int ticket;
+        if (traffic_read_counter[k] != c) continue;
+        ticket = traffic_read_ticket[k];
+        carry = u_apb.result_carry[ticket];
+        taken += longint'(u_apb.result_rdata[ticket][15:0]);
+        low = 0;
+        high = 0;
+        foreach (counted_first[i]) begin
+          longint first;
+          if (counted_counter[i] != c || counted_last[i] <= traffic_base_edge) continue;
+          first = counted_first[i] > traffic_base_edge ? counted_first[i] : traffic_base_edge + 1;
+          if (counted_certain[i] && counted_last[i] <= carry - 1) low++;
+          if (first <= carry - 1) high++;
+        end
+        traffic_reads_judged++;
+        if (low == high) traffic_reads_exact++;
+        if (carry < 0) begin
+          report($sformatf("%s_RC read %s has no carry-out edge", counter_name(c), where));
+        end else if (taken < traffic_base_value[c] + low || taken > traffic_base_value[c] + high) begin
+          report($sformatf("%s_RC reads %0d at edge %0d %s, so %0d events by edge %0d, expected %0d to %0d", counter_name(c),
+                           u_apb.result_rdata[ticket][15:0], carry, where, taken - traffic_base_value[c], carry - 1,
+                           low, high));
+        end
+      end
+    end
+    $display("[%0d] %0d read-and-clears judged one by one %s, %0d of them exactly", cycle, traffic_reads_judged, where,
+             traffic_reads_exact);
+    traffic_reads_judged = 0;
+    traffic_reads_exact = 0;
+  endfunction
+
+  // Counting points seen at the ports: a poison write at the edge that shows poison_valid, and a
+  // dropped response at the edge of its credit (noted where the bench takes the credit). A synthesized
+  // response is written into the response queue two edges or more before the edge that shows it at
+  // hp_rsp_valid, and exactly two when hp_rsp_valid was low at the edge before, since the queue
+  // then held nothing.
+  bit rsp_valid_before = 1'b0;
+
+  always @(posedge clk_core) begin
+    if (judge && model != null && channels_up_once && link_rst_n === 1'b1 && poison_valid === 1'b1) begin
+      note_counted(3, now_cycle(), now_cycle(), 1'b1);
+    end
+    if (judge && model != null && channels_up_once && hp_rst_n === 1'b1 && hp_rsp_valid === 1'b1
+        && hp_rsp_ready === 1'b1 && hp_rsp_data[127:124] inside {4'h2, 4'h3}) begin
+      note_counted(4, rsp_valid_before ? traffic_base_edge + 1 : now_cycle() - 2, now_cycle() - 2, 1'b1);
+    end
+    rsp_valid_before = hp_rsp_valid === 1'b1;
+  end
+
+  // read-and-clears in turn while traffic runs
+  bit reader_running = 1'b0;
+  bit reader_stopped = 1'b1;
+  logic [5:0] reader_counters = '0;
+  int reader_reads = 0;
+  int reader_apb_reset_at = -1;
+
+  task automatic read_and_clear_loop();
+    logic [31:0] data;
+    bit error;
+    int cycles;
+    bit completed;
+    int counter;
+    int ticket;
+    counter = 0;
+    while (reader_running) begin
+      if (reader_counters[counter]) begin
+        ticket = u_apb.submitted;
+        apb_job(1'b0, alias_offset(counter), '0, reader_reads == reader_apb_reset_at ? 3 : 0, 0, data, error, cycles,
+                completed);
+        if (!completed || error) report($sformatf("read of %s_RC in traffic ends with PSLVERR or was cut short",
+                                                  counter_name(counter)));
+        else traffic_read(counter, ticket);
+        if (reader_reads == reader_apb_reset_at) begin
+          $display("[%0d] %s_RC read in the first cycle after an APB reset: %0d", cycle, counter_name(counter), data);
+        end
+        reader_reads++;
+      end
+      counter = (counter + 1) % COUNTERS;
+    end
+    reader_stopped = 1'b1;
+  endtask
+
+  task automatic start_reader(logic [5:0] counters, int apb_reset_at);
+    traffic_base();
+    reader_counters = counters;
+    reader_apb_reset_at = apb_reset_at;
+    reader_reads = 0;
+    reader_running = 1'b1;
+    reader_stopped = 1'b0;
+    fork
+      read_and_clear_loop();
+    join_none
+  endtask
+
+  task automatic stop_reader();
+    reader_running = 1'b0;
+    wait (reader_stopped);
+    $display("[%0d] %0d read-and-clears made in traffic", cycle, reader_reads);
+    judge_traffic_reads("in traffic");
+  endtask
+
+  // read-and-clear at a quiet point, where the model knows the value
+  task automatic alias_expect(int counter, string where);
+    logic [31:0] data;
+    logic [31:0] expected;
+    bit error;
+    expected = model.counter_value(counter, stim.expected_sweeps);
+    apb_access(1'b0, alias_offset(counter), '0, data, error);
+    if (error) begin
+      report($sformatf("read of %s_RC %s ends with PSLVERR", counter_name(counter), where));
+    end else begin
+      if (data !== expected) report($sformatf("%s_RC reads %h %s, expected %h", counter_name(counter), data, where, expected));
+      model.counter_cleared(counter, stim.expected_sweeps);
+    end
+  endtask
+
+  task automatic counters_expect(string where);
+    for (int c = 0; c < COUNTERS; c++) begin
+      reg_expect(counter_offset(c), model.counter_value(c, stim.expected_sweeps),
+                 c == 5 && !stim.sweeps_known ? 32'h0 : 32'hffff, {counter_name(c), " ", where});
+    end
+  endtask
+
+  // late responses of a failed socket to an idle entry, one a cycle
+  task automatic send_drops(int count, int socket, int entry);
+    for (int sent = 0; sent < count; ) begin
+      while (link_queue.size() < 32 && sent < count) begin
+        link_queue.push_back(link_response(entry, socket, stim.random_payload()));
+        sent++;
+      end
+      @(posedge clk_core);
+    end
+    wait_link_empty(1000);
+    core_cycles(20);
+  endtask
+
+  // peak workload with read-and-clears in turn, one of them in the first cycle after an APB reset
+  task automatic test_clear_in_workload();
+    $display("[%0d] phase: read-and-clears through the peak workload", cycle);
+    start_reader(6'b011111, 38);
+    test_workload();
+    stim.traffic_off();
+    settle("after the peak workload");
+    stop_reader();
+    check_registers("after the read-and-clears of the peak workload");
+    stim.auto_respond = 1'b0;
+    stim.alloc_single = 1'b0;
+    stim.alloc_failed_percent = 0;
+    stim.write_rotate = 1'b0;
+  endtask
+
+  // alias accesses in flight at, during and in the first cycle after a core reset
+  task automatic test_clear_core_reset();
+    logic [31:0] data;
+    logic [31:0] held;
+    bit error;
+    int cycles;
+    bit completed;
+    bit done;
+    int ticket;
+
+    $display("[%0d] phase: read-and-clear in flight when the core enters reset", cycle);
+    send_drops(9, 0, 200);
+    held = model.counter_value(2, stim.expected_sweeps);
+    ticket = u_apb.submitted;
+    fork
+      apb_job(1'b0, alias_offset(2), '0, 0, 0, data, error, cycles, completed);
+      begin
+        for (int n = 0; !(apb_psel === 1'b1 && apb_penable === 1'b1) && n < 1000; n++) #0.1;
+        #2.0;
+        rst_core_n = 1'b0;
+        in_reset = 1'b1;
+      end
+    join
+    $display("[%0d] CNT_RSP_DROPPED_RC in flight at the core reset: %h, PSLVERR %b", cycle, data, error);
+    crossing_check(ticket, "read-and-clear in flight at the core reset");
+    if (!completed) report("read-and-clear in flight at the core reset never ended");
+    else if (!(error && data == 0) && !(!error && data == held)) begin
+      report($sformatf("read-and-clear in flight at the core reset returns %h with PSLVERR %b, counter held %h", data, error,
+                       held));
+    end
+
+    // accesses while the core is in reset
+    $display("[%0d] phase: read-and-clear and alias write during a core reset", cycle);
+    apb_job(1'b0, alias_offset(3), '0, 0, 0, data, error, cycles, completed);
+    if (!completed || !error || data != 0) begin
+      report($sformatf("read of CNT_POISON_RC in a core reset returns %h with PSLVERR %b", data, error));
+    end
+    if (cycles > 8) report($sformatf("read of CNT_POISON_RC in a core reset ended after %0d APB cycles", cycles));
+    apb_job(1'b1, alias_offset(4), 32'hffff_ffff, 0, 0, data, error, cycles, completed);
+    if (!completed || !error) report("write to CNT_SYNTH_RC in a core reset did not end with PSLVERR");
+
+    // release just after an APB rising edge, then read and write an alias in the first cycle
+    @(posedge clk_apb);
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+    core_release_ns = $realtime;
+    core_reset_expectations();
+    access_after_core_reset(1'b0, alias_offset(2), '0, data, done);
+    if (done && data != 0) report($sformatf("CNT_RSP_DROPPED_RC reads %h after the core reset", data));
+    apb_job(1'b1, alias_offset(5), 32'h0000_0001, 0, 0, data, error, cycles, completed);
+    if (!completed || !error) report("write to CNT_SWEEPS_RC after the core reset did not end with PSLVERR");
+    wait_ready(2000);
+    for (int c = 0; c < COUNTERS; c++) alias_expect(c, "after the core reset");
+    check_registers("after the core reset with alias accesses");
+  endtask
+
+  localparam logic [11:0] alias_neighbours [3] = '{12'h05c, 12'h078, 12'h07c};
+
+  // every counter counting, then each read and cleared alone, in turn
+  task automatic test_clear_each();
+    int single_lines [3] = '{10, 300, 600};
+    int double_lines [2] = '{900, 1200};
+    int snoops [7] = '{20, 21, 22, 150, 151, 152, 153};
+
+    $display("[%0d] phase: every counter counting", cycle);
+    foreach (single_lines[k]) write_with_error(single_lines[k], 8'h80, 5 + 17 * k, 0, 1'b1, 1'b0);
+    foreach (double_lines[k]) write_with_error(double_lines[k], 8'h80, 3 + 27 * k, 9 + 41 * k, 1'b1, 1'b1);
+    for (int k = 0; k < 5; k++) stim.push_write(k * 256 + 50, DIR_VALID, 8'h02);
+    foreach (snoops[k]) stim.push_allocation(snoops[k], 8'h02);
+    wait_hp_empty(200);
+    core_cycles(20);
+    fail_now(1);
+    stim.expected_sweeps++;
+    wait_walk_done(100);
+    wait_poison(1000);
+    wait_pairs(1000);
+    for (int e = 20; e < 31; e++) link_queue.push_back(link_response(e, 1, stim.random_payload()));
+    wait_link_empty(200);
+    core_cycles(20);
+    reg_write(REG_FAIL_SET, 32'h04);
+    stim.expected_sweeps++;
+    wait_walk_done(100);
+    check_registers("with every counter counting");
+    for (int c = 0; c < COUNTERS; c++) begin
+      if (model.counter_value(c, stim.expected_sweeps) == 0) report($sformatf("%s holds no event", counter_name(c)));
+    end
+
+    // alias writes are refused and change nothing
+    $display("[%0d] phase: writes to the aliases", cycle);
+    for (int c = 0; c < COUNTERS; c++) begin
+      reg_write_refused(alias_offset(c), 32'hffff_ffff, "read-and-clear alias");
+      reg_write_refused(alias_offset(c), 32'h0, "read-and-clear alias");
+    end
+    counters_expect("after writes to the aliases");
+
+    // each alias clears its own counter alone
+    $display("[%0d] phase: each counter read and cleared in turn", cycle);
+    for (int c = 0; c < COUNTERS; c++) begin
+      alias_expect(c, "in turn");
+      counters_expect($sformatf("after %s_RC", counter_name(c)));
+    end
+    for (int c = 0; c < COUNTERS; c++) alias_expect(c, "once cleared");
+
+    // a third walk, cleared in the other order
+    reg_write(REG_FAIL_SET, 32'h08);
+    stim.expected_sweeps++;
+    wait_walk_done(100);
+    for (int n = 0; n < 3; n++) link_queue.push_back(link_response(40 + n, 2, stim.random_payload()));
+    wait_link_empty(200);
+    core_cycles(20);
+    for (int c = COUNTERS - 1; c >= 0; c--) begin
+      alias_expect(c, "in reverse turn");
+      counters_expect($sformatf("after %s_RC in reverse turn", counter_name(c)));
+    end
+
+    // offsets beside the aliases stay undefined
+    foreach (alias_neighbours[k]) begin
+      logic [31:0] data;
+      bit error;
+      apb_access(1'b0, alias_neighbours[k], '0, data, error);
+      if (!error || data != 0) report($sformatf("read of undefined offset %h returns %h with PSLVERR %b", alias_neighbours[k],
+                                                data, error));
+      reg_write_refused(alias_neighbours[k], 32'hffff_ffff, "undefined offset");
+    end
+    reg_write(REG_FAIL_CLR, 32'h0e);
+    check_registers("after the read-and-clears in turn");
+  endtask
+
+  // Counting points while ports are held: synthesized responses count when written into the response queue,
+  // poison writes when sent, and a late response when dropped, whatever hp_rsp and the poison credits show.
+  // The hits sit at the end of one bank and outnumber all that can hold a hit between that lane's compare and
+  // the poison port (its five-entry hit FIFO, its pair's gather register, the 16-entry poison queue and the
+  // four credits granted), so the lane stops with entries left to examine and the walk runs until credits
+  // return, whatever the clocks' ratio.
+  localparam int HELD_BANK = 3;
+  localparam int HELD_FIRST = 216;
+  localparam int HELD_HITS = 32;
+
+  task automatic test_clear_held_port();
+    int snoops [10] = '{8, 44, 80, 116, 124, 136, 160, 200, 240, 252};
+    int synth_left;
+    int ticket;
+    int poison_before;
+    logic [31:0] data;
+    bit error;
+
+    $display("[%0d] phase: read-and-clears during a walk with hp_rsp_ready low", cycle);
+    foreach (snoops[k]) stim.push_allocation(snoops[k], k % 5 == 1 ? 8'h48 : 8'h08);
+    for (int k = 0; k < HELD_HITS; k++) stim.push_write(HELD_BANK * 256 + HELD_FIRST + k, DIR_VALID, 8'h08);
+    wait_hp_empty(200);
+    core_cycles(20);
+    u_hp.ready_percent = 0;
+    u_mc.returns = 1'b0;
+    synth_left = model.count_synth;
+    link_queue.push_back(link_response(snoops[1], 6, stim.random_payload()));
+    link_queue.push_back(link_response(snoops[6], 6, stim.random_payload()));
+    wait_link_empty(100);
+    core_cycles(10);
+    traffic_base();
+    poison_before = model.count_poison;
+    fail_now(3);
+    stim.expected_sweeps++;
+
+    // wait for the writes of the four credits, then for the lane to fill what holds its hits
+    for (int n = 0; model.count_poison < poison_before + 4 && n < 1000; n++) @(posedge clk_core);
+    if (model.count_poison != poison_before + 4) begin
+      report($sformatf("%0d poison writes with four credits granted, expected 4", model.count_poison - poison_before));
+    end
+    core_cycles(40);
+
+    // read and clear during the walk, with nothing leaving at hp_rsp and the lane of the hits stopped
+    reg_read(REG_STATUS, data);
+    if (data[1] !== 1'b1) report($sformatf("STATUS reads %h, walk expected to run", data));
+    ticket = u_apb.submitted;
+    apb_access(1'b0, alias_offset(4), '0, data, error);
+    if (error) report("read of CNT_SYNTH_RC during the walk ends with PSLVERR");
+    else traffic_read(4, ticket);
+    $display("[%0d] CNT_SYNTH_RC during the walk: %0d of %0d", cycle, data, $size(snoops));
+    alias_expect(3, "during the walk with poison credits held");
+    reg_read(REG_STATUS, data);
+    if (data[1] !== 1'b1) report($sformatf("STATUS reads %h after the read-and-clears, walk expected to run", data));
+
+    // return the poison credits, so the lane examines its last entries and the walk ends
+    u_mc.returns = 1'b1;
+    u_mc.grant(4);
+    wait_poison(1000);
+    wait_walk_done(100);
+    core_cycles(20);
+    model.walk_done();
+    if (model.count_synth != synth_left) report($sformatf("%0d synthesized responses left with hp_rsp_ready low",
+                                                         model.count_synth - synth_left));
+    $display("[%0d] walk done with %0d synthesized responses queued", cycle, model.synth_queued);
+    note_walk_events(4, model.synth_queued);
+    judge_traffic_reads("during the walk with hp_rsp_ready low");
+    for (int c = 2; c < COUNTERS; c++) alias_expect(c, "with hp_rsp_ready low");
+
+    // late responses of the failed socket meet pairs the queued responses answer
+    for (int k = 0; k < 3; k++) link_queue.push_back(link_response(snoops[k * 3 + 2], 3, stim.random_payload()));
+    wait_link_empty(100);
+    core_cycles(20);
+    alias_expect(2, "after late responses with hp_rsp_ready low");
+    counters_expect("with hp_rsp_ready low");
+
+    // release the response port; nothing more is counted
+    u_hp.ready_percent = 100;
+    wait_pairs(1000);
+    core_cycles(20);
+    check_registers("after the held ports");
+    reg_write(REG_FAIL_CLR, 32'h08);
+  endtask
+
+  // clears that meet an event in every cycle: poison writes and synthesized responses of a full sweep, walk ends
+  task automatic test_clear_every_cycle();
+    $display("[%0d] phase: read-and-clears through a full sweep", cycle);
+    for (int id = 0; id < DIR_ENTRIES; id++) stim.push_write(id, DIR_VALID, 8'h20);
+    for (int e = 0; e < TRACKER_ENTRIES; e++) stim.push_allocation(e, 8'h20);
+    wait_hp_empty(20000);
+    core_cycles(20);
+    start_reader(6'b011000, -1);
+    fail_now(5);
+    stim.expected_sweeps++;
+    wait_poison(20000);
+    wait_pairs(2000);
+    wait_walk_done(100);
+    stop_reader();
+    counters_expect("after the read-and-clears of the full sweep");
+    reg_write(REG_FAIL_CLR, 32'h20);
+
+    // walks started from the link at a different offset against the reads each time
+    $display("[%0d] phase: read-and-clears across the ends of walks", cycle);
+    start_reader(6'b100000, -1);
+    for (int s = 0; s < 7; s++) begin
+      core_cycles(1 + 7 * s);
+      fail_now(s);
+      stim.expected_sweeps++;
+      wait_walk_done(100);
+    end
+    stop_reader();
+    counters_expect("after the read-and-clears across walk ends");
+  endtask
+
+  // an alias read cut by an APB reset, and alias accesses in the first cycle after one
+  task automatic test_clear_apb_reset();
+    logic [31:0] data;
+    logic [31:0] held;
+    bit error;
+    int cycles;
+    bit completed;
+
+    $display("[%0d] phase: read-and-clears cut by an APB reset", cycle);
+    for (int delay = 1; delay <= 6; delay++) begin
+      send_drops(5, 6, 200);
+      held = model.counter_value(2, stim.expected_sweeps);
+      apb_job(1'b0, alias_offset(2), '0, 0, delay, data, error, cycles, completed);
+      core_cycles(40);
+      if (completed) begin
+        if (error || data !== held) report($sformatf("CNT_RSP_DROPPED_RC completed ahead of an APB reset returns %h with PSLVERR %b, expected %h",
+                                                       data, error, held));
+        model.counter_cleared(2, stim.expected_sweeps);
+      end
+      reg_read(counter_offset(2), data);
+      $display("[%0d] APB reset %0d cycles into a read-and-clear of %0d: %s, counter reads %0d", cycle, delay, held,
+               completed ? "completed" : "cut", data);
+      if (data == 0 && held != 0) model.counter_cleared(2, stim.expected_sweeps);
+      else if (data != held) report($sformatf("CNT_RSP_DROPPED reads %h after a cut read-and-clear, expected %h or 0", data,
+                                                held));
+    end
+
+    // an alias write cut by an APB reset changes nothing
+    send_drops(4, 6, 201);
+    apb_job(1'b1, alias_offset(2), 32'hffff_ffff, 0, 2, data, error, cycles, completed);
+    core_cycles(40);
+    counters_expect("after an alias write cut by an APB reset");
+
+    $display("[%0d] phase: alias accesses in the first cycle after an APB reset", cycle);
+    send_drops(6, 6, 201);
+    held = model.counter_value(2, stim.expected_sweeps);
+    apb_job(1'b0, alias_offset(2), '0, 3, 0, data, error, cycles, completed);
+    if (!completed || error || data !== held) begin
+      report($sformatf("CNT_RSP_DROPPED_RC in the first cycle after an APB reset returns %h with PSLVERR %b, expected %h",
+                       data, error, held));
+    end else begin
+      model.counter_cleared(2, stim.expected_sweeps);
+    end
+    apb_job(1'b1, alias_offset(5), 32'hffff_ffff, 3, 0, data, error, cycles, completed);
+    if (!completed || !error) report("write to CNT_SWEEPS_RC in the first cycle after an APB reset did not end with PSLVERR");
+    counters_expect("after the alias accesses at APB resets");
+  endtask
+
+  // clears that meet a dropped response in every cycle, then a read at saturation
+  task automatic test_clear_saturation();
+    $display("[%0d] phase: read-and-clears of a response dropped in every cycle", cycle);
+    start_reader(6'b000100, -1);
+    send_drops(3000, 6, 202);
+    stop_reader();
+    counters_expect("after the read-and-clears of drops in every cycle");
+
+    $display("[%0d] phase: read-and-clear at saturation", cycle);
+    send_drops(32'hffff + 100, 6, 203);
+    reg_expect(counter_offset(2), 32'hffff, 32'hffff_ffff, "CNT_RSP_DROPPED at saturation");
+    alias_expect(2, "at saturation");
+    counters_expect("after the read-and-clear at saturation");
+    send_drops(7, 6, 204);
+    counters_expect("after seven drops past the read-and-clear at saturation");
+  endtask
+
+  task automatic test_counters();
+    check_registers("after reset");
+    test_clear_in_workload();
+    test_clear_core_reset();
+    test_clear_each();
+    test_clear_held_port();
+    test_clear_every_cycle();
+    reg_write(REG_FAIL_CLR, 32'h7f);
+    reg_write(REG_FAIL_SET, 32'h40);
+    stim.expected_sweeps++;
+    wait_walk_done(100);
+    test_clear_apb_reset();
+    test_clear_saturation();
+  endtask
+
   // run
   bit started = 1'b0;
   bit test_done = 1'b0;
@@ -2857,7 +3404,15 @@
 
   initial begin
     wait (started);
-    if (!(test_name inside {"sweep_clean", "sweep_full", "workload", "race", "alloc_mask", "backpressure", "core_reset", "apb_reset", "ecc", "bist", "second_failure"})) begin
+    if (test_name == "counters") begin
+      test_counters();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (!(test_name inside {"sweep_clean", "sweep_full", "workload", "race", "alloc_mask", "backpressure", "core_reset", "apb_reset", "ecc", "bist", "second_failure", "counters"})) begin
       report($sformatf("unknown test %s", test_name));
       test_done = 1'b1;
     end
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -6,7 +6,7 @@
 TB_FILES := tb/vcu_ref_model.sv tb/vcu_link_model.sv tb/vcu_hp_model.sv tb/vcu_mc_model.sv \
             tb/vcu_apb_master.sv tb/bolide_vcu_tb.sv
 TB_RUNS := sweep_clean sweep_full workload race alloc_mask backpressure core_reset apb_reset ecc bist \
-           second_failure
+           second_failure counters
 TB_PERIOD := +period_ns=1
 TB_VFLAGS ?=
 TB_PLUSARGS ?=
--- a/tb/vcu_ref_model.sv
+++ b/tb/vcu_ref_model.sv
@@ -37,7 +37,12 @@
   localparam logic [11:0] REG_BIST_CTRL = 12'h050;
   localparam logic [11:0] REG_BIST_STATUS = 12'h054;
 
-  localparam logic [31:0] ID_VALUE = 32'h5643_0100;
+  // counters in register order, and their read-and-clear aliases
+  localparam int COUNTERS = 6;
+  localparam logic [11:0] REG_CNT_FIRST = 12'h020;
+  localparam logic [11:0] REG_CNT_RC_FIRST = 12'h060;
+
+  localparam logic [31:0] ID_VALUE = 32'h5643_0101;
   localparam logic [31:0] CONFIG_VALUE = {16'(DIR_ENTRIES), 8'd2, 8'(LANES)};
 
   // directory states
@@ -111,6 +116,25 @@
     return a > b ? a : b;
   endfunction
 
+  function automatic logic [11:0] counter_offset(int counter);
+    return REG_CNT_FIRST + 12'(4 * counter);
+  endfunction
+
+  function automatic logic [11:0] alias_offset(int counter);
+    return REG_CNT_RC_FIRST + 12'(4 * counter);
+  endfunction
+
+  function automatic string counter_name(int counter);
+    case (counter)
+      0: return "CNT_CORR";
+      1: return "CNT_UNCORR";
+      2: return "CNT_RSP_DROPPED";
+      3: return "CNT_POISON";
+      4: return "CNT_SYNTH";
+      default: return "CNT_SWEEPS";
+    endcase
+  endfunction
+
   function automatic int popcount8(logic [7:0] value);
     int count;
     count = 0;
@@ -194,6 +218,7 @@
     logic [7:0] trk_allow_alloc [TRACKER_ENTRIES];
     logic [7:0] trk_allow_walk [TRACKER_ENTRIES];
     logic [7:0] trk_link_sent [TRACKER_ENTRIES];
+    logic [7:0] trk_decided [TRACKER_ENTRIES];
     bit trk_alloc_answered [TRACKER_ENTRIES];
     longint trk_allocated [TRACKER_ENTRIES];
     logic [127:0] trk_link_data [TRACKER_ENTRIES][SOCKETS];
@@ -214,6 +239,11 @@
     int count_order_checked;
     int expect_corr;
     int expect_uncorr;
+
+    // walk responses known to be in the response queue, and each counter's events taken by read-and-clears
+    int synth_queued;
+    int clear_base [COUNTERS];
+
     logic [3:0] err_status;
     logic [31:0] err_log;
     logic [31:0] inject;
@@ -249,8 +279,11 @@
         trk_answered[e] = '0;
         trk_forwarded[e] = '0;
         trk_link_sent[e] = '0;
+        trk_decided[e] = '0;
         trk_last_kind[e] = 0;
       end
+      synth_queued = 0;
+      for (int c = 0; c < COUNTERS; c++) clear_base[c] = 0;
       count_poison = 0;
       count_poison_walk = 0;
       count_poison_home = 0;
@@ -383,7 +416,7 @@
         4'h1: begin
           count_link_responses++;
           if (trk_busy[entry] && trk_pending[entry][socket] && !trk_answered[entry][socket]
-              && !trk_link_sent[entry][socket]) begin
+              && !trk_link_sent[entry][socket] && !trk_decided[entry][socket]) begin
             // a late response of a failed socket answers no allocation, so the lead binds live sockets only
             if (!mask[socket] && cycle - trk_allocated[entry] < RESPONSE_LEAD) begin
               error($sformatf("bench sent the response of entry %0d socket %0d %0d cycles after its allocation",
@@ -469,6 +502,7 @@
       trk_answered[entry] = '0;
       trk_forwarded[entry] = '0;
       trk_link_sent[entry] = '0;
+      trk_decided[entry] = '0;
       trk_must_alloc[entry] = pending & settled;
       trk_allow_alloc[entry] = pending & mask;
       trk_allow_walk[entry] = pending & mask & ~settled;
@@ -535,6 +569,10 @@
           end
           if (response[127:124] == 4'h2) begin
             check_order(entry, answered);
+            if ((answered & trk_decided[entry]) != 0) begin
+              synth_queued--;
+              trk_decided[entry] &= ~answered;
+            end
             if ((answered & ~trk_allow_walk[entry]) != 0) begin
               error($sformatf("walk answers entry %0d sockets %b, allowed %b", entry, answered, trk_allow_walk[entry]));
             end
@@ -656,6 +694,65 @@
       return count > 32'hffff ? 32'hffff : 32'(count);
     endfunction
 
+    // The walk has ended while hp_rsp_ready may be low. Its responses to open pairs that no link response
+    // can race are then in the response queue, where CNT_SYNTH counts them and where they drop a late response.
+    function void walk_done();
+      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
+        logic [7:0] orphaned;
+        if (!trk_busy[e]) continue;
+        orphaned = trk_pending[e] & ~trk_answered[e] & ~trk_decided[e] & ~trk_link_sent[e] & mask & trk_allow_walk[e];
+        if (orphaned == 0) continue;
+        trk_decided[e] |= orphaned;
+        synth_queued++;
+      end
+    endfunction
+
+    // a link response that the model expects the intake to forward, not to drop
+    function bit response_forwards(logic [127:0] message);
+      int entry;
+      int socket;
+      entry = int'(message[123:116]);
+      socket = int'(message[115:113]);
+      return trk_busy[entry] && trk_pending[entry][socket] && !trk_answered[entry][socket]
+             && !trk_link_sent[entry][socket] && !trk_decided[entry][socket];
+    endfunction
+
+    // link responses that wait to be forwarded, so not dropped
+    function int forwards_waiting();
+      int count;
+      count = 0;
+      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
+        if (trk_busy[e]) count += popcount8(trk_link_sent[e] & ~trk_answered[e]);
+      end
+      return count;
+    endfunction
+
+    // events since the core reset, each at its counting point
+    function int counter_events(int counter, int sweeps);
+      case (counter)
+        0: return expect_corr;
+        1: return expect_uncorr;
+        2: return count_link_responses - count_forwarded - forwards_waiting();
+        3: return count_poison;
+        4: return count_synth + synth_queued;
+        default: return sweeps;
+      endcase
+    endfunction
+
+    function logic [31:0] counter_value(int counter, int sweeps);
+      return count_value(counter_events(counter, sweeps) - clear_base[counter]);
+    endfunction
+
+    // read-and-clear at a quiet point, where the model knows the value
+    function void counter_cleared(int counter, int sweeps);
+      clear_base[counter] = counter_events(counter, sweeps);
+    endfunction
+
+    // read-and-clear in traffic, whose value is taken off the count
+    function void counter_taken(int counter, logic [31:0] value);
+      clear_base[counter] += int'(value[15:0]);
+    endfunction
+
   endclass
 
 endpackage
@@ -740,13 +837,10 @@
       expect_register(REG_VIRAL, {24'h0, model.viral}, 32'hff, "VIRAL");
       expect_register(REG_ERR_STATUS, {28'h0, model.err_status}, {28'h0, err_status_known}, "ERR_STATUS");
       expect_register(REG_ERR_LOG, model.err_log, 32'h8000_ff07, "ERR_LOG");
-      expect_register(REG_CNT_CORR, model.count_value(model.expect_corr), corr_known ? 32'hffff : 32'h0, "CNT_CORR");
-      expect_register(REG_CNT_UNCORR, model.count_value(model.expect_uncorr), 32'hffff, "CNT_UNCORR");
-      expect_register(REG_CNT_RSP_DROPPED, model.count_value(model.count_link_responses - model.count_forwarded),
-                      32'hffff, "CNT_RSP_DROPPED");
-      expect_register(REG_CNT_POISON, model.count_value(model.count_poison), 32'hffff, "CNT_POISON");
-      expect_register(REG_CNT_SYNTH, model.count_value(model.count_synth), 32'hffff, "CNT_SYNTH");
-      expect_register(REG_CNT_SWEEPS, 32'(expected_sweeps), sweeps_known ? 32'hffff : 32'h0, "CNT_SWEEPS");
+      for (int c = 0; c < COUNTERS; c++) begin
+        expect_register(counter_offset(c), model.counter_value(c, expected_sweeps),
+                        (c == 0 && !corr_known) || (c == 5 && !sweeps_known) ? 32'h0 : 32'hffff, counter_name(c));
+      end
       expect_register(REG_SWEEP_CYCLES, 32'(sweep_cycles_expected), sweep_cycles_known ? 32'hffff : 32'h0,
                       "SWEEP_CYCLES");
       expect_register(REG_INJECT, model.inject, 32'h0007_3f3f, "INJECT");
