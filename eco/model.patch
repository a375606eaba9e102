--- a/model/acqmodel/rules.py
+++ b/model/acqmodel/rules.py
@@ -31,16 +31,27 @@
 
 
 def stops_seen(stops):
-    """Home band stops as the two-bit count sees them."""
-    return stops % (1 << STOP_COUNT_BITS)
+    """Whether a home band stop since the window of the best peak is seen.
+
+    The band and the candidate, from its best window on, count stops in two bits.
+    Once the two differ the candidate's count is held one step behind the band's,
+    so no number of stops brings them level again.
+    """
+    limit = 1 << STOP_COUNT_BITS
+    band = entry = 0
+    for _ in range(stops):
+        band = (band + 1) % limit
+        if entry != band:
+            entry = (band - 1) % limit
+    return entry != band
 
 
 def bump_jump_fate(stops_since_best, stops_while_waiting=0):
     """Restricted-service candidate with the bump-jump test on.
 
-    A stop while it waits for the test or is under it frees it. Otherwise a stop
+    A stop while it waits for the test or is under it frees it. Otherwise any stop
     since the window of its best peak frees it when its sweep closes, with no code
-    asked for, unless the two-bit count has wrapped back to zero.
+    asked for, and its satellite is swept again in turn.
     """
     if stops_seen(stops_since_best):
         return "freed at close"
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -307,16 +307,16 @@
 
 
 def test_stops_before_bump_jump():
-    assert [rules.stops_seen(n) for n in range(9)] == [0, 1, 2, 3, 0, 1, 2, 3, 0]
+    assert [rules.stops_seen(n) for n in range(13)] == [False] + [True] * 12
     assert rules.bump_jump_fate(0) == "tested"
     assert rules.bump_jump_fate(0, stops_while_waiting=1) == "freed at stop"
-    for stops in (1, 2, 3, 5, 6, 7):
+    for stops in (1, 2, 3, 4, 5, 7, 8, 12):
         assert rules.bump_jump_fate(stops) == "freed at close", stops
-    for stops in (4, 8):
-        assert rules.bump_jump_fate(stops) == "tested", stops
-    # two L5 resets after the best window of a two-bin sweep: its two codes and no test
-    assert rules.code_requests(2, 2) == 2
+        assert rules.bump_jump_fate(stops, stops_while_waiting=1) == "freed at close", stops
+    # two-bin sweeps: two L5 resets (rs_restart), four and eight stops (stop_count)
     assert rules.code_requests(2, 0) == 3
+    for stops in (1, 2, 4, 8):
+        assert rules.code_requests(2, stops) == 2, stops
 
 
 def main():
--- a/model/README.rst
+++ b/model/README.rst
@@ -34,7 +34,7 @@
      - peak-chain and result record fields
    * - ``rules``
      - end of a cross-band check and the fate of its stale jobs, band stops
-       before the bump-jump test (two-bit count)
+       before the bump-jump test (any number of stops frees the candidate)
    * - ``signal``
      - raw 2-bit samples of one satellite in noise, for stimulus
 
