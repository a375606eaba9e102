--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -182,7 +182,7 @@
 
   initial begin
     limit_us = 4000.0;
-    if ($test$plusargs("then=threshold"))
+    if ($test$plusargs("then=threshold") || $test$plusargs("then=check_disabled"))
       limit_us = 5500.0;
     void'($value$plusargs("limit_us=%f", limit_us));
     #(limit_us * 1000.0);
@@ -236,11 +236,11 @@
   logic sat_present [16];
   int sat_signal [16];
   real sat_doppler [16];
-  logic [2:0] sat_checks_allowed [16];
+  logic [3:0] sat_checks_allowed [16];
   int sat_records [16];
   realtime sat_first_ns [16];
   logic [23:0] sat_mag [16];
-  int sat_check_count [16][3];
+  int sat_check_count [16][4];
   int band_signals [2];
   logic sat_exact [16];
   logic [31:0] exact_values [144];
@@ -279,7 +279,7 @@
     sat_mode[k] = mode;
     sat_present[k] = present;
     sat_doppler[k] = home_hz;
-    sat_checks_allowed[k] = 3'b111;
+    sat_checks_allowed[k] = 4'b0111;
     reg_write(RegSatG2 + 12'(8 * k), {6'h0, g2_s, 6'h0, g2_l5});
     reg_write(RegSatCfg + 12'(8 * k), {18'h0, sat, 5'h0, mode, home, 1'b1});
     if (!present)
@@ -375,7 +375,7 @@
     sat_records[k]++;
     sat_first_ns[k] = first_ns;
     sat_mag[k] = record[42:19];
-    if (check == 2'd3 || !sat_checks_allowed[k][check]) begin
+    if (!sat_checks_allowed[k][check]) begin
       error($sformatf("record %h: check field %0d not expected here", record, check));
       return;
     end
@@ -816,9 +816,9 @@
     add_satellite(0, 6'd11, 1'b0, 1'b0, 10'h3A5, 10'h1C3, 1'b1, bin_hz(3, 0.0), 50.0);
     add_satellite(1, 6'd23, 1'b1, 1'b0, 10'h2F1, 10'h0D7, 1'b1, bin_hz(2, 0.0), 50.0);
     add_satellite(2, 6'd5, 1'b0, 1'b0, 10'h15B, 10'h36E, 1'b0, 0.0, 0.0);
-    sat_checks_allowed[0] = 3'b010;
-    sat_checks_allowed[1] = 3'b010;
-    sat_checks_allowed[2] = 3'b010;
+    sat_checks_allowed[0] = 4'b0010;
+    sat_checks_allowed[1] = 4'b0010;
+    sat_checks_allowed[2] = 4'b0010;
     reg_write(RegIrqEn, 32'h10);
     u_sink.hold_off = 1'b1;
     u_sink.ready_percent = 35;
@@ -859,7 +859,7 @@
     epoch_satellite = k;
     u_rs.release_cycle[u_rs.hold_key(1'b0, sat, 1)] = -1;
     add_satellite(k, sat, 1'b0, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(0, 0.0), 56.0);
-    sat_checks_allowed[k] = 3'b000;
+    sat_checks_allowed[k] = 4'b0000;
 
     // No sweep after this one, which has started once its first code is asked for
     while (!u_rs.requests_of.exists({1'b0, sat}))
@@ -912,7 +912,7 @@
     add_satellite(0, 6'd29, 1'b1, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(1, 0.0), 56.0);
     whole_boc_delay = 1'b0;
     boc_delay_samples = 0.0;
-    sat_checks_allowed[0] = 3'b001;
+    sat_checks_allowed[0] = 4'b0001;
     reg_write(RegCtrl, 32'h17);
 
     wait (rs_req === 1'b1);
@@ -1045,7 +1045,7 @@
     key = u_rs.hold_key(1'b0, FourStopSatellite, 1);
     u_rs.release_cycle[key] = -1;
     add_satellite(0, FourStopSatellite, 1'b0, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(0, 0.0), 56.0);
-    sat_checks_allowed[0] = 3'b000;
+    sat_checks_allowed[0] = 4'b0000;
     reg_write(RegCtrl, 32'h17);
     disable_when_started(0, 1'b0, FourStopSatellite);
     l5_beat = first_beat_cycle(1'b0, 1);
@@ -1066,7 +1066,7 @@
     u_rs.release_cycle[u_rs.hold_key(1'b1, EightStopSatellite, 0)] = code_release_cycle(s_beat - 3000, 3);
     u_rs.release_cycle[u_rs.hold_key(1'b1, EightStopSatellite, 1)] = code_release_cycle(s_beat + 512, 3);
     add_satellite(1, EightStopSatellite, 1'b1, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(0, 0.0), 56.0);
-    sat_checks_allowed[1] = 3'b000;
+    sat_checks_allowed[1] = 4'b0000;
     disable_when_started(1, 1'b1, EightStopSatellite);
 
     fork
@@ -1119,7 +1119,7 @@
 
     // Its check ends after the third failed peak and frees the entry. The second check ends at its first
     // passing peak, and the peaks of its stale jobs are ignored (reference model, rules).
-    sat_checks_allowed[0] = 3'b000;
+    sat_checks_allowed[0] = 4'b0000;
     reg_write(RegCtrl, 32'h0F);
     wait_us(2.0);
 
@@ -1127,9 +1127,9 @@
     reg_write(RegBins, 2);
     sweep_bins = 2;
     add_satellite(1, 6'd14, 1'b0, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(1, 0.5), 56.0);
-    sat_checks_allowed[1] = 3'b010;
+    sat_checks_allowed[1] = 4'b0010;
     add_satellite(2, 6'd19, 1'b0, 1'b1, 10'h0, 10'h0, 1'b0, 0.0, 0.0);
-    sat_checks_allowed[2] = 3'b000;
+    sat_checks_allowed[2] = 4'b0000;
     wait_records(1, 1, 1, 2000.0);
   endtask
 
@@ -1144,7 +1144,7 @@
       sat_used[k] = 1'b0;
       sat_exact[k] = 1'b0;
       sat_records[k] = 0;
-      for (int c = 0; c < 3; c++)
+      for (int c = 0; c < 4; c++)
         sat_check_count[k][c] = 0;
     end
     for (int s = 0; s < 4; s++) begin
@@ -1160,9 +1160,9 @@
     set_sweep(0, 32'd0, 32'd0, 0, 192);
     u_rs.release_cycle[u_rs.hold_key(1'b0, BlockingSatellite, 0)] = -1;
     add_satellite(0, HeldSatellite, 1'b1, 1'b1, 10'h0, 10'h0, 1'b0, 0.0, 0.0);
-    sat_checks_allowed[0] = 3'b000;
+    sat_checks_allowed[0] = 4'b0000;
     add_satellite(1, HeldSatellite, 1'b0, 1'b1, 10'h0, 10'h0, 1'b1, 0.0, 56.0);
-    sat_checks_allowed[1] = 3'b010;
+    sat_checks_allowed[1] = 4'b0010;
     u_s.signal_on[sat_signal[1]] = 1'b0;
     reg_write(RegCtrl, 32'h0F);
 
@@ -1172,7 +1172,7 @@
     reg_write(RegSatCfg, {18'h0, HeldSatellite, 5'h0, 1'b1, 1'b1, 1'b0});
     reg_write(RegBins, 1);
     add_satellite(2, BlockingSatellite, 1'b0, 1'b1, 10'h0, 10'h0, 1'b0, 0.0, 0.0);
-    sat_checks_allowed[2] = 3'b000;
+    sat_checks_allowed[2] = 4'b0000;
 
     // The S entry's bin takes the first S half and finds nothing
     wait_edges(1'b1, half_edge(1));
@@ -1185,6 +1185,82 @@
     u_rs.release_cycle[u_rs.hold_key(1'b0, BlockingSatellite, 0)] = core_cycle;
   endtask
 
+  // Cross-band checks that meet a disabled other band, one on each home band, then checks once that band is
+  // enabled again. The S candidate passes a bump-jump test first, so that it meets the check there rather
+  // than at its sweep's close.
+  localparam logic [5:0] DisabledL5Satellite = 6'd7;
+  localparam logic [5:0] DisabledSSatellite = 6'd34;
+
+  // A record of any check field, which check_record judges
+  task automatic wait_next_record(input int k, input real timeout_us);
+    int seen;
+    realtime deadline;
+    seen = sat_records[k];
+    deadline = $realtime + timeout_us * 1000.0;
+    while (sat_records[k] == seen && $realtime < deadline)
+      wait_us(1.0);
+    checks++;
+    if (sat_records[k] == seen)
+      error($sformatf("no record for satellite %0d within %.0f us", sat_number[k], timeout_us));
+  endtask
+
+  task automatic run_check_disabled();
+    // Fresh bench state after a first test
+    for (int k = 0; k < 16; k++) begin
+      sat_used[k] = 1'b0;
+      sat_exact[k] = 1'b0;
+      sat_records[k] = 0;
+      for (int c = 0; c < 4; c++)
+        sat_check_count[k][c] = 0;
+    end
+    for (int s = 0; s < 4; s++) begin
+      u_l5.signal_on[s] = 1'b0;
+      u_s.signal_on[s] = 1'b0;
+    end
+    band_signals[0] = 0;
+    band_signals[1] = 0;
+    u_l5.fixed_on = 1'b0;
+    u_l5.pattern_on = 1'b0;
+    u_s.fixed_on = 1'b0;
+    u_s.pattern_on = 1'b0;
+    u_sink.hold_off = 1'b0;
+    u_sink.ready_percent = 100;
+    u_rs.release_cycle.delete();
+    u_rs.requests_of.delete();
+    start_monitors();
+    bring_up();
+    set_sweep(0, 32'd0, Step1200, 0, 192);
+
+    // The S code delay lies on a whole point, so that the bump-jump test passes at once
+    whole_boc_delay = 1'b1;
+    add_satellite(0, DisabledSSatellite, 1'b1, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(0, 0.0), 56.0);
+    whole_boc_delay = 1'b0;
+    add_satellite(1, DisabledL5Satellite, 1'b0, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(0, 0.0), 56.0);
+
+    // S with L5 disabled, after the bump-jump test
+    sat_checks_allowed[0] = 4'b1000;
+    sat_checks_allowed[1] = 4'b1000;
+    reg_write(RegCtrl, 32'h1D);
+    wait_next_record(0, 1500.0);
+    checks++;
+    if (u_rs.requests_of.exists({1'b0, DisabledSSatellite}))
+      error("the S candidate asked for its L5 code while L5 was disabled");
+
+    // L5 with S disabled. The S sweep that started at the last record closes with L5 enabled again.
+    sat_checks_allowed[0] = 4'b0010;
+    reg_write(RegCtrl, 32'h0B);
+    wait_next_record(1, 1000.0);
+    checks++;
+    if (u_rs.requests_of.exists({1'b1, DisabledL5Satellite}))
+      error("the L5 candidate asked for its S code while S was disabled");
+
+    // S enabled again
+    sat_checks_allowed[1] = 4'b0010;
+    reg_write(RegCtrl, 32'h0F);
+    wait_records(0, 1, 1, 1500.0);
+    wait_records(1, 1, 1, 1500.0);
+  endtask
+
   // Windows of the two bands 2 to 7 core cycles apart, every sweep reported
   task automatic run_collide();
     u_s.start_ns = 2.0 * core_period_ns;
@@ -1196,7 +1272,7 @@
     for (int k = 0; k < 4; k++) begin
       add_satellite(k, 6'(k * 5 + 2), k >= 2, 1'b0, 10'(k * 97 + 33), 10'(k * 61 + 7), k == 0 || k == 2,
                     bin_hz(0, 0.0), 50.0);
-      sat_checks_allowed[k] = 3'b001;
+      sat_checks_allowed[k] = 4'b0001;
     end
     measure_bins = 1'b1;
     reg_write(RegCtrl, 32'h07);
@@ -1219,8 +1295,8 @@
     set_sweep(0, 32'd0, Step1200, 0, 192);
     add_satellite(0, 6'd11, 1'b0, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(0, 0.0), 56.0);
     add_satellite(1, 6'd23, 1'b1, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(0, 0.0), 56.0);
-    sat_checks_allowed[0] = 3'b110;
-    sat_checks_allowed[1] = 3'b110;
+    sat_checks_allowed[0] = 4'b0110;
+    sat_checks_allowed[1] = 4'b0110;
     reg_write(RegIrqEn, 32'h0C);
     reg_write(RegCtrl, 32'h0F);
 
@@ -1232,7 +1308,7 @@
     u_rs.release_cycle[u_rs.hold_key(1'b1, 6'd40, 0)] = code_release_cycle(first_beat_cycle(1'b1, 1) + 2000, 2);
     u_rs.release_cycle[u_rs.hold_key(1'b1, 6'd40, 1)] = code_release_cycle(first_beat_cycle(1'b1, 1) + 3300, 3);
     add_satellite(2, 6'd40, 1'b1, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(1, 0.0), 56.0);
-    sat_checks_allowed[2] = 3'b001;
+    sat_checks_allowed[2] = 4'b0001;
     while (!u_rs.requests_of.exists({1'b1, 6'd40}))
       wait_us(1.0);
     reg_write(RegBins, 0);
@@ -1269,8 +1345,8 @@
 
     // Without the cross-band check an S record follows its window by one bin
     reg_write(RegCtrl, 32'h07);
-    sat_checks_allowed[0] = 3'b101;
-    sat_checks_allowed[1] = 3'b001;
+    sat_checks_allowed[0] = 4'b0101;
+    sat_checks_allowed[1] = 4'b0001;
     s_records = sat_records[1];
     s_mag = sat_mag[1];
 
@@ -1333,7 +1409,7 @@
     bring_up();
     set_sweep(0, 32'd0, Step1200, 0, 160);
     add_satellite(2, 6'd5, 1'b0, 1'b0, 10'h15B, 10'h36E, 1'b0, 0.0, 0.0);
-    sat_checks_allowed[2] = 3'b000;
+    sat_checks_allowed[2] = 4'b0000;
     reg_write(RegCtrl, 32'h07);
     wait_us(1.0);
     reg_write(RegSatCfg + 12'd16, {18'h0, 6'd5, 5'h0, 1'b0, 1'b0, 1'b0});
@@ -1344,13 +1420,13 @@
     u_rs.release_cycle[u_rs.hold_key(1'b1, 6'd23, 2)] = -1;
     u_rs.release_cycle[u_rs.hold_key(1'b1, 6'd31, 0)] = -1;
     add_satellite(0, 6'd23, 1'b1, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(2, 0.0), 56.0);
-    sat_checks_allowed[0] = 3'b001;
+    sat_checks_allowed[0] = 4'b0001;
 
     // The second sweep has one bin and starts once the first has issued its bins
     wait_us(2.0);
     reg_write(RegBins, 0);
     add_satellite(1, 6'd31, 1'b1, 1'b1, 10'h0, 10'h0, 1'b0, 0.0, 0.0);
-    sat_checks_allowed[1] = 3'b001;
+    sat_checks_allowed[1] = 4'b0001;
 
     keep_off_core_edge(1'b1, 2);
     u_rs.release_cycle[u_rs.hold_key(1'b1, 6'd23, 1)] = code_release_cycle(first_beat_cycle(1'b1, 1) + 512, 2);
@@ -1408,7 +1484,7 @@
     set_sweep(0, 32'd524288, 32'd0, 0, 0);
     for (int k = 0; k < 8; k++) begin
       add_satellite(k, 6'(k * 7 + 1), k[0], 1'b1, 10'h0, 10'h0, k >= 6, bin_hz(0, 0.0), 56.0);
-      sat_checks_allowed[k] = 3'b001;
+      sat_checks_allowed[k] = 4'b0001;
     end
     u_sink.hold_off = 1'b1;
     reg_write(RegIrqEn, 32'h10);
@@ -1460,7 +1536,7 @@
       sat_exact[k] = 1'b1;
       exact_index[k] = 2 * k;
       exact_count[k] = 2;
-      sat_checks_allowed[k] = 3'b001;
+      sat_checks_allowed[k] = 4'b0001;
     end
     u_sink.hold_off = 1'b1;
     reg_write(RegCtrl, 32'h03);
@@ -1507,7 +1583,7 @@
       sat_exact[k] = 1'b1;
       exact_index[k] = k >= 4 ? 16 * (k - 4) : 64 + 2 * k;
       exact_count[k] = k >= 4 ? 16 : 2;
-      sat_checks_allowed[k] = 3'b001;
+      sat_checks_allowed[k] = 4'b0001;
     end
     for (int k = 0; k < 8; k++)
       wait_records(k, 0, 1, 1500.0 - $realtime / 1000.0);
@@ -1565,7 +1641,7 @@
     sat_exact[0] = 1'b1;
     exact_index[0] = 0;
     exact_count[0] = 1;
-    sat_checks_allowed[0] = 3'b000;
+    sat_checks_allowed[0] = 4'b0000;
     reg_write(RegCtrl, 32'h0F);
 
     // Both band clocks run in phase, so S halves end a set number of band edges after L5 ones. Four
@@ -1585,7 +1661,7 @@
     wait_edges(1, half_edge(1));
     wait_us(300.0);
     $display("[%0t] THRESH %0d: no record, now %0d", $time, edge_thresh, edge_thresh - 1);
-    sat_checks_allowed[0] = 3'b010;
+    sat_checks_allowed[0] = 4'b0010;
     reg_write(RegThresh, edge_thresh - 1);
     wait_records(0, 1, 1, 800.0);
   endtask
@@ -1859,7 +1935,7 @@
     // One L5 bin, which waits for every L5 window
     set_sweep(0, 32'd0, Step1200, 0, 192);
     add_satellite(0, 6'd11, 1'b0, 1'b0, 10'h3A5, 10'h1C3, 1'b1, bin_hz(0, 0.0), 50.0);
-    sat_checks_allowed[0] = 3'b001;
+    sat_checks_allowed[0] = 4'b0001;
     reg_write(RegCtrl, 32'h17);
     wait_us(2.0);
 
@@ -1871,7 +1947,7 @@
     add_satellite(1, 6'd9, 1'b1, 1'b0, 10'h26B, 10'h11D, 1'b1, bin_hz(1, 0.0), 50.0);
     wait_us(2.0);
     reg_write(RegSatCfg + 12'd8, {18'h0, 6'd9, 5'h0, 1'b0, 1'b1, 1'b0});
-    sat_checks_allowed[1] = 3'b001;
+    sat_checks_allowed[1] = 4'b0001;
 
     // Pointer at word 2,047, then at word 1,365 (Gray all ones)
     wait_edges(0, longint'(2047 * 8 + $urandom % 8));
@@ -1884,7 +1960,7 @@
     whole_boc_delay = 1'b1;
     add_satellite(2, 6'd17, 1'b1, 1'b1, 10'h0, 10'h0, 1'b1, 1000.0, 56.0);
     whole_boc_delay = 1'b0;
-    sat_checks_allowed[2] = 3'b001;
+    sat_checks_allowed[2] = 4'b0001;
 
     // Half a turn of carrier phase at time 0 sets the signs of the bump-jump test's imaginary sums, so
     // that a fault in their magnitudes changes its outcome
@@ -1971,7 +2047,7 @@
 
     set_sweep(0, 32'd0, Step1200, 0, 192);
     add_satellite(0, 6'd11, 1'b0, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(0, 0.0), 56.0);
-    sat_checks_allowed[0] = 3'b001;
+    sat_checks_allowed[0] = 4'b0001;
     reg_write(RegCtrl, 32'h03);
     wait_records(0, 0, 1, 1000.0);
 
@@ -2014,7 +2090,7 @@
       exact_index[k] = 0;
       exact_count[k] = 0;
       sat_records[k] = 0;
-      for (int c = 0; c < 3; c++)
+      for (int c = 0; c < 4; c++)
         sat_check_count[k][c] = 0;
     end
     void'($value$plusargs("period_ns=%f", core_period_ns));
@@ -2047,6 +2123,7 @@
       "retry": run_retry();
       "constant": run_constant();
       "pattern": run_pattern();
+      "check_disabled": run_check_disabled();
       default: error({"unknown test ", test_name});
     endcase
 
@@ -2056,6 +2133,7 @@
       "reset_apb": run_reset_apb();
       "threshold": run_threshold();
       "held_code": run_held_code();
+      "check_disabled": run_check_disabled();
       default: error({"unknown test ", then_name});
     endcase
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -197,10 +197,11 @@
        the current tag before the first marker, gaps, and a second first
        marker that restarts a code
      - findings 1 and 4 (at the ports), S2
-   * - ``+test=reset_all +verilator+rand+reset+2 +verilator+seed+3``
+   * - ``+test=reset_all +then=check_disabled +verilator+rand+reset+2 +verilator+seed+3``
      - random start state, all resets together at their minimum lengths,
        reset values, a restricted-service search, then a core reset alone in
-       mid-search with the registers kept and the search resumed
+       mid-search with the registers kept and the search resumed. Then the
+       ``check_disabled`` sequence below, from a fresh bring-up
      - random start, core reset alone
    * - ``+test=table_full``
      - restricted-service satellites on both bands, ``res_ready`` held low
@@ -238,6 +239,21 @@
        a new ``CODE_SHIFT``, is swept again at once, both bins asking for
        their codes
      - stops before a test, whatever their number
+   * - ``+then=check_disabled``
+     - restricted-service satellites with the cross-band check on. An S
+       candidate passes the bump-jump test while L5 is disabled in ``CTRL``,
+       then an L5 candidate closes its sweep while S is disabled. Both
+       records read check 3, and neither candidate asks for its code on the
+       disabled band. L5 is enabled again before the next S sweep closes, and
+       S before the next L5 close, so both of those checks run and confirm
+       their satellites with check 1. ``+test=reset_all`` and
+       ``+test=constant`` run L5 satellites with S disabled and ``CTRL`` bit
+       3 clear, and still expect check 0. The sequence first clears what the
+       test before it left in the bench: satellites, signals, fixed inputs,
+       ``res_ready`` back-pressure, and the security-module model's holds and
+       request counts. ``+test=check_disabled`` runs it alone
+     - check 3 (release 2.1), at a sweep's close and after the bump-jump
+       test
 
 The window jobs that ``+test=retry``, ``+test=reset_band`` and
 ``+test=stop`` place are held back by the security-module model, which keeps
@@ -376,6 +392,11 @@
 sign-off run on the same machine, so the machine and not the new run
 accounts for the difference.
 
+``+then=check_disabled`` adds 2.75 ms of simulated time to
+``+test=reset_all``, so that run lasts 4.0 ms and has a 5.5 ms watchdog
+instead of 4 ms. The 12 runs simulate 26.6 ms together, as the 13 runs
+did with the sequence run on its own.
+
 .. list-table::
    :header-rows: 1
 
