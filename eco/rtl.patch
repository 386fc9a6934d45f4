--- a/rtl/vcu_regs.sv
+++ b/rtl/vcu_regs.sv
@@ -78,8 +78,14 @@
   localparam logic [9:0] INJECT       = 10'h010;
   localparam logic [9:0] BIST_CTRL    = 10'h014;
   localparam logic [9:0] BIST_STATUS  = 10'h015;
+  localparam logic [9:0] CNT_CORR_RC     = 10'h018;
+  localparam logic [9:0] CNT_UNCORR_RC   = 10'h019;
+  localparam logic [9:0] CNT_DROPPED_RC  = 10'h01a;
+  localparam logic [9:0] CNT_POISON_RC   = 10'h01b;
+  localparam logic [9:0] CNT_SYNTH_RC    = 10'h01c;
+  localparam logic [9:0] CNT_SWEEPS_RC   = 10'h01d;
 
-  localparam logic [31:0] ID_VALUE     = 32'h5643_0100;
+  localparam logic [31:0] ID_VALUE     = 32'h5643_0101;
   localparam logic [31:0] CONFIG_VALUE = {16'(256 * WALK_LANES), 8'd2, 8'(WALK_LANES)};
 
   logic [15:0] count_corr;
@@ -108,7 +114,8 @@
     writable  = 1'b0;
     case (word)
       ID, CONFIG, STATUS, ERR_LOG, CNT_CORR, CNT_UNCORR, CNT_DROPPED, CNT_POISON,
-      CNT_SYNTH, CNT_SWEEPS, SWEEP_CYCLES, BIST_STATUS:
+      CNT_SYNTH, CNT_SWEEPS, SWEEP_CYCLES, BIST_STATUS, CNT_CORR_RC, CNT_UNCORR_RC,
+      CNT_DROPPED_RC, CNT_POISON_RC, CNT_SYNTH_RC, CNT_SWEEPS_RC:
         read_only = 1'b1;
       FAIL_SET, FAIL_CLR, VIRAL, ERR_STATUS, INJECT, BIST_CTRL:
         writable = 1'b1;
@@ -145,12 +152,18 @@
       VIRAL:        read_value = {24'd0, viral_flags};
       ERR_STATUS:   read_value = {28'd0, error_status};
       ERR_LOG:      read_value = {error_log_valid, 15'd0, error_log_index, 5'd0, error_log_bank};
-      CNT_CORR:     read_value = {16'd0, count_corr};
-      CNT_UNCORR:   read_value = {16'd0, count_uncorr};
-      CNT_DROPPED:  read_value = {16'd0, count_dropped};
-      CNT_POISON:   read_value = {16'd0, count_poison};
-      CNT_SYNTH:    read_value = {16'd0, count_synth};
-      CNT_SWEEPS:   read_value = {16'd0, count_sweeps};
+      CNT_CORR,
+      CNT_CORR_RC:     read_value = {16'd0, count_corr};
+      CNT_UNCORR,
+      CNT_UNCORR_RC:   read_value = {16'd0, count_uncorr};
+      CNT_DROPPED,
+      CNT_DROPPED_RC:  read_value = {16'd0, count_dropped};
+      CNT_POISON,
+      CNT_POISON_RC:   read_value = {16'd0, count_poison};
+      CNT_SYNTH,
+      CNT_SYNTH_RC:    read_value = {16'd0, count_synth};
+      CNT_SWEEPS,
+      CNT_SWEEPS_RC:   read_value = {16'd0, count_sweeps};
       SWEEP_CYCLES: read_value = {16'd0, last_sweep_cycles};
       INJECT:       read_value = {13'd0, inject_armed, inject_flip_b, inject_flip_a, 2'd0, inject_bit_b, 2'd0, inject_bit_a};
       BIST_CTRL:    read_value = {25'd0, bist_background, 4'd0};
@@ -287,6 +300,7 @@
 
   logic [3:0]  increment [COUNTERS];
   logic [15:0] count [COUNTERS];
+  logic        clear [COUNTERS];
 
   assign increment[0] = corr_count;
   assign increment[1] = uncorr_count;
@@ -295,13 +309,17 @@
   assign increment[4] = {2'd0, synth_count};
   assign increment[5] = {3'd0, sweep_done};
 
+  // A read of a counter's alias clears it in the cycle in which the read is carried out, and the
+  // events of that cycle are counted after the clear, so that no event is lost or counted twice.
   for (genvar i = 0; i < COUNTERS; i++) begin : u_counter
     logic        counter_clk;
     logic [15:0] value;
 
+    assign clear[i] = acc_valid && !acc_write && word == CNT_CORR_RC + 10'(i);
+
     vcu_clock_gate u_gate (
       .clk         (clk),
-      .enable      ((|increment[i]) | ~rst_n),
+      .enable      ((|increment[i]) | clear[i] | ~rst_n),
       .test_enable (test_se),
       .gated_clk   (counter_clk)
     );
@@ -310,7 +328,7 @@
       if (!rst_n)
         value <= '0;
       else
-        value <= saturating_add(value, increment[i]);
+        value <= saturating_add(clear[i] ? '0 : value, increment[i]);
     end
 
     assign count[i] = value;
