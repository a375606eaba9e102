--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -848,9 +848,10 @@
   int epoch_stops = 0;
   realtime epoch_close_ns;
 
-  // The stops are counted in two bits, so a multiple of four looks like none (reference model, rules)
+  // Any stop since the best window frees the candidate at its close, four or eight as well as one
+  // (reference model, rules)
   function automatic int epoch_requests(input int bin_count, input int stops);
-    return bin_count + (stops % 4 == 0 ? 1 : 0);
+    return bin_count + (stops == 0 ? 1 : 0);
   endfunction
 
   task automatic start_epoch_sweep(input int k, input logic [5:0] sat);
@@ -939,6 +940,171 @@
     check_epoch_sweep(6'd45);
   endtask
 
+  // Two-bin restricted-service sweeps with the bump-jump test and the signal in bin 0, one on each band.
+  // The home band stops four times (L5) or eight times (S) between the window of the best peak and the
+  // close, which a two-bit count would take for none. The L5 stops come while bin 0 still runs on that
+  // window, the S stops once its peak has reached the table. As in rs_restart each satellite is disabled
+  // once its sweep has started, so that every code asked for by the close is one of its bins' or the
+  // test's. Both are then enabled again and must be swept again.
+  localparam logic [5:0] FourStopSatellite = 6'd38;
+  localparam logic [5:0] EightStopSatellite = 6'd21;
+
+  // A BOC bin's peak reaches the table about 25,800 cycles after the first beat of its window (trace)
+  localparam longint StopsAfterPeak = 30000;
+
+  // One stop, a clock stop of 2 to 3 us or a band reset, seen in STATUS as a stop event with the band
+  // running again, so that the next stop is a stop of its own
+  task automatic counted_stop(input logic band, input logic reset, input string what);
+    logic [31:0] status;
+    realtime start_ns;
+    if (reset) begin
+      band_reset(band);
+    end else begin
+      if (band)
+        u_s.stop_clock(1'($urandom));
+      else
+        u_l5.stop_clock(1'($urandom));
+      wait_us(2.0 + real'($urandom % 1000) / 1000.0);
+      if (band)
+        u_s.restart_clock();
+      else
+        u_l5.restart_clock();
+    end
+    start_ns = $realtime;
+    do begin
+      reg_read(RegStatus, status);
+    end while (status[band] && $realtime < start_ns + 5000.0);
+    checks++;
+    if (status[band] || !status[2 + band])
+      error($sformatf("%s: STATUS %h after a %s, expected a stop event with %s running", what, status,
+                      reset ? "band reset" : "clock stop", band ? "S" : "L5"));
+    reg_write(RegStatus, band ? 32'h08 : 32'h04);
+  endtask
+
+  // Clock stops and band resets in turn, the last one a reset, so that the bin still to run takes the
+  // first half after it
+  task automatic stop_home_band(input logic band, input int from, input int to, input string what);
+    for (int n = from; n < to; n++)
+      counted_stop(band, n % 2 == 1, $sformatf("%s, stop %0d", what, n + 1));
+  endtask
+
+  task automatic wait_cycle(input longint cycle);
+    if (real'(core_edge_ps(cycle)) > $realtime * 1000.0)
+      #((real'(core_edge_ps(cycle)) - $realtime * 1000.0) / 1000.0);
+  endtask
+
+  task automatic disable_when_started(input int k, input logic band, input logic [5:0] sat);
+    while (!u_rs.requests_of.exists({band, sat}))
+      wait_us(1.0);
+    reg_write(RegSatCfg + 12'(8 * k), {18'h0, sat, 5'h0, 1'b1, band, 1'b0});
+  endtask
+
+  // Codes asked for by 20 us after the close
+  task automatic check_stop_close(input logic band, input logic [5:0] sat, input int stops, input realtime close_ns,
+                                  input string what, output logic freed);
+    int seen;
+    if ($realtime < close_ns + 20000.0)
+      #(close_ns + 20000.0 - $realtime);
+    seen = u_rs.requests_of.exists({band, sat}) ? u_rs.requests_of[{band, sat}] : 0;
+    freed = seen == epoch_requests(2, stops);
+    checks++;
+    if (!freed)
+      error($sformatf("%s between the best window and the close: satellite %0d asked for %0d codes, %s",
+                      what, sat, seen, $sformatf("expected %0d and no test", epoch_requests(2, stops))));
+    else
+      $display("[%0t] %s: satellite %0d freed at its close after %0d codes", $time, what, sat, seen);
+  endtask
+
+  // Both bins of the next sweep ask for their codes. A test asks for one and keeps the code generator.
+  task automatic expect_next_sweep(input logic band, input logic [5:0] sat, input int seen, input realtime deadline_ns,
+                                   input string what);
+    while (u_rs.requests_of[{band, sat}] < seen + 2 && $realtime < deadline_ns)
+      wait_us(1.0);
+    checks++;
+    if (u_rs.requests_of[{band, sat}] < seen + 2)
+      error($sformatf("%s: satellite %0d not swept again once enabled, %0d codes asked for since, expected 2", what,
+                      sat, u_rs.requests_of[{band, sat}] - seen));
+    else
+      $display("[%0t] %s: satellite %0d swept again", $time, what, sat);
+  endtask
+
+  task automatic run_stop_count();
+    longint l5_beat;
+    longint s_beat;
+    int half;
+    int key;
+    logic four_freed;
+    logic eight_freed;
+    realtime deadline_ns;
+    start_monitors();
+    bring_up();
+    set_sweep(0, 32'd0, Step1200, 1, 192);
+    reg_write(RegStatus, 32'h0C);
+
+    // L5: bin 0 takes the first half, and bin 1 makes its code until the stops are over
+    key = u_rs.hold_key(1'b0, FourStopSatellite, 1);
+    u_rs.release_cycle[key] = -1;
+    add_satellite(0, FourStopSatellite, 1'b0, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(0, 0.0), 56.0);
+    sat_checks_allowed[0] = 3'b000;
+    reg_write(RegCtrl, 32'h17);
+    disable_when_started(0, 1'b0, FourStopSatellite);
+    l5_beat = first_beat_cycle(1'b0, 1);
+    wait_cycle(l5_beat + 2000);
+    stop_home_band(1'b0, 0, 4, "four L5 stops");
+    checks++;
+    if (!u_rs.hold_waited.exists(key) || u_rs.hold_taken.exists(key))
+      error("four L5 stops: the code of bin 1 was not held through the stops");
+    u_rs.release_cycle[key] = core_cycle;
+
+    // S: bin 0's job is written 3,000 cycles before the first beat of a half and bin 1's 512 cycles after
+    // it, so that bin 1 waits for the next half and each stop sends it back to wait again. Both codes are
+    // made before the L5 close, from when a test of the L5 candidate would keep the code generator.
+    half = 1;
+    while (first_beat_cycle(1'b1, half) - 3000 - CodeJobCycles - 6 < core_cycle + 2000)
+      half++;
+    s_beat = first_beat_cycle(1'b1, half);
+    u_rs.release_cycle[u_rs.hold_key(1'b1, EightStopSatellite, 0)] = code_release_cycle(s_beat - 3000, 3);
+    u_rs.release_cycle[u_rs.hold_key(1'b1, EightStopSatellite, 1)] = code_release_cycle(s_beat + 512, 3);
+    add_satellite(1, EightStopSatellite, 1'b1, 1'b1, 10'h0, 10'h0, 1'b1, bin_hz(0, 0.0), 56.0);
+    sat_checks_allowed[1] = 3'b000;
+    disable_when_started(1, 1'b1, EightStopSatellite);
+
+    fork
+      begin
+        wait_edges(1'b0, half_edge(1));
+        check_stop_close(1'b0, FourStopSatellite, 4, $realtime + 26000.0 * core_period_ns, "four L5 stops",
+                         four_freed);
+      end
+
+      // A test of the L5 candidate, on a design that runs one, lasts up to two L5 halves from the L5
+      // close. The last S stop waits until 55,000 cycles after the first beat, which brings the S close
+      // after such a test has ended.
+      begin
+        expect_release(1'b1, EightStopSatellite, 0, "eight S stops, bin 0", real'(core_edge_ps(s_beat)) / 1000.0);
+        expect_release(1'b1, EightStopSatellite, 1, "eight S stops, bin 1",
+                       real'(core_edge_ps(s_beat + 1000)) / 1000.0);
+        wait_cycle(s_beat + StopsAfterPeak);
+        stop_home_band(1'b1, 0, 7, "eight S stops");
+        wait_cycle(s_beat + 55000);
+        stop_home_band(1'b1, 7, 8, "eight S stops");
+        wait_edges(1'b1, half_edge(1));
+        check_stop_close(1'b1, EightStopSatellite, 8, $realtime + 26000.0 * core_period_ns, "eight S stops",
+                         eight_freed);
+      end
+    join
+
+    // A new CODE_SHIFT leaves no partition with a matching code, so a new sweep asks for its codes at once.
+    // A candidate that was tested instead is not followed further.
+    reg_write(RegCodeShift, 32'h3FF);
+    reg_write(RegSatCfg, {18'h0, FourStopSatellite, 5'h0, 1'b1, 1'b0, 1'b1});
+    reg_write(RegSatCfg + 12'd8, {18'h0, EightStopSatellite, 5'h0, 1'b1, 1'b1, 1'b1});
+    deadline_ns = $realtime + 100000.0;
+    if (four_freed)
+      expect_next_sweep(1'b0, FourStopSatellite, epoch_requests(2, 4), deadline_ns, "four L5 stops");
+    if (eight_freed)
+      expect_next_sweep(1'b1, EightStopSatellite, epoch_requests(2, 8), deadline_ns, "eight S stops");
+  endtask
+
   // Restricted-service satellites on L5 checked on S, whose windows end 449.5 us after the L5 ones, S 16 ppm
   // slow. The second satellite lies at a bin edge, and its check follows the failed check of the first,
   // which is absent on S. That first check starts while a third sweep's bins wait for the code generator.
@@ -1870,6 +2036,7 @@
     case (test_name)
       "workload": run_workload();
       "rs_restart": run_rs_restart();
+      "stop_count": run_stop_count();
       "offset": run_offset();
       "collide": run_collide();
       "stop": run_stop();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -223,6 +223,17 @@
        magnitude exact and its phase from the model's lag
      - BPSK decimation and its word order on L5, BOC decimation on S,
        partitions on S windows
+   * - ``+test=stop_count``
+     - two-bin restricted-service sweeps with the bump-jump test and the
+       signal in bin 0. L5 stops four times while bin 0 still works on its
+       window, and S eight times once bin 0's peak has reached the table,
+       by clock stops of 2 to 3 us and band resets in turn, each seen in
+       ``STATUS`` as a stop event with the band running again. Bin 1 takes
+       the first half after the last stop. Each candidate is freed at its
+       close with no code asked for, and its satellite, enabled again with
+       a new ``CODE_SHIFT``, is swept again at once, both bins asking for
+       their codes
+     - stops before a test, whatever their number
 
 The window jobs that ``+test=retry``, ``+test=reset_band`` and
 ``+test=stop`` place are held back by the security-module model, which keeps
@@ -266,10 +277,33 @@
 check of a satellite absent on S ends after its third failed peak and sends
 no record, and the next check ends at its first passing peak with one record
 whose check field is 1, the peaks of its stale jobs ignored.
-``+test=rs_restart`` checks the two-bit stop count: its L5 sweep takes its
-best peak before two L5 resets, so the candidate is freed at the close, and
-the run expects exactly the two codes of its bins, as ``code_requests`` of the
-model gives, and no record.
+``+test=rs_restart`` and ``+test=stop_count`` check the stops before a
+bump-jump test: any stop of the home band since the window of the best peak
+frees the candidate at its sweep's close. The L5 sweep of ``rs_restart`` takes
+its best peak before two L5 resets, and ``stop_count`` stops the home band
+four and eight times, which a count of two bits would take for none. Each
+satellite is disabled once its sweep has started, and the run expects exactly
+the two codes of the sweep's bins by 20 us after the close, as
+``code_requests`` of the model gives, and no record.
+
+In ``+test=stop_count`` the L5 stops start 2,000 cycles after the first beat
+of bin 0's half, once it has streamed, and the security-module model holds
+bin 1's code until they are over, so the L5 close cannot come first. The run
+checks that the code was held. On S, held beats place bin 0's window job
+3,000 cycles before the first beat of a half and bin 1's 512 cycles after it,
+so bin 1 waits for the next half and every stop sends it back to wait. The S
+stops start 30,000 cycles after that first beat, about 40 us after bin 0's
+peak reaches the table (25,800 cycles in a trace). A bump-jump test of the L5
+candidate, on a design that runs one, holds the code generator and any other
+test for up to two L5 halves. The S codes are therefore made before the L5
+close, and the last S stop waits until 55,000 cycles, which brings the S
+close after such a test. Bin 1 then waits for a half that begins after a
+reset among the first seven S stops, so it cannot start before the eighth.
+Each close is taken as 26,000 cycles after the end of bin 1's half. A stop
+before the best window would leave the candidate tested, and the run would
+fail. A candidate kept for a test that waits behind another passes the count,
+but is caught once the satellite is enabled again, because its entry is still
+held and the two codes of a new sweep do not come.
 
 Earlier runs
 ~~~~~~~~~~~~
@@ -328,6 +362,11 @@
 the sign-off's bench check takes 36 s with the build (``signoff run
 signoff/acq.toml --only design,bench,coverage -j 6``).
 
+The ECO's bench adds ``+test=stop_count``. Its 12 runs took 19.2 s in one
+pass, the new run 1.8 s for 2.3 ms of simulated time, and its bench check
+took 32 s with the build (``signoff run signoff/acq_eco.toml --only
+design,bench -j 4``).
+
 .. list-table::
    :header-rows: 1
 
@@ -343,6 +382,10 @@
      - 11
      - 22.2 s
      - 36 s
+   * - ECO
+     - 12
+     - 19.2 s
+     - 32 s
 
 ``FIGURE bin_cycles`` from ``+test=collide`` runs from the window's last
 sample to the record's first ``res_valid``, so it bounds the bin from
