--- a/model/README.rst
+++ b/model/README.rst
@@ -33,8 +33,9 @@
    * - ``record``
      - peak-chain and result record fields
    * - ``rules``
-     - end of a cross-band check and the fate of its stale jobs, band stops
-       before the bump-jump test (any number of stops frees the candidate)
+     - a record's check field, end of a cross-band check and the fate of its
+       stale jobs, band stops before the bump-jump test (any number of stops
+       frees the candidate)
    * - ``signal``
      - raw 2-bit samples of one satellite in noise, for stimulus
 
@@ -80,6 +81,8 @@
   written, although this covers only plus or minus 500 Hz.
 * Positive Doppler is a positive frequency of ``I + jQ``, and the wipe-off
   rotates by minus the oscillator phase.
+* A cross-band check that would start while the other band is both disabled
+  in ``CTRL`` and stopped gives check 3. The enable is taken first.
 
 Scaling
 -------
--- a/model/acqmodel/record.py
+++ b/model/acqmodel/record.py
@@ -6,6 +6,12 @@
 KIND_ABORTED = 3
 MEAN_LIMIT = (1 << 19) - 1
 
+# Result record check field
+CHECK_NONE = 0
+CHECK_CONFIRMED = 1
+CHECK_STOPPED = 2
+CHECK_DISABLED = 3
+
 
 def peak_record(kind, partition, tag, peak_sum=0, lag=0, mean=0):
     word = (kind & 3) << 62 | (partition & 3) << 60 | (tag & 0x3F) << 54
--- a/model/acqmodel/rules.py
+++ b/model/acqmodel/rules.py
@@ -1,4 +1,6 @@
-"""Validation rules for stale cross-band check jobs and for band stops before a bump-jump test."""
+"""Validation rules: the check field, stale cross-band check jobs and band stops before a bump-jump test."""
+
+from . import record
 
 CHECK_PEAKS = 3
 STOP_COUNT_BITS = 2
@@ -12,6 +14,24 @@
 }
 
 
+def check_field(cross_band, other_enabled, other_stopped, passed=None):
+    """Check field of a candidate's record, or None when the failed check frees it.
+
+    CTRL and the other band are taken when the check would start: at the sweep's close,
+    or when the bump-jump test passes where it runs. A disabled other band reads 3 from
+    release 2.1 and read 0 up to release 2.0, as an unchecked candidate does.
+    """
+    if not cross_band:
+        return record.CHECK_NONE
+    if not other_enabled:
+        return record.CHECK_DISABLED
+    if other_stopped:
+        return record.CHECK_STOPPED
+    if passed is None:
+        raise ValueError("the check runs, so its outcome is needed")
+    return record.CHECK_CONFIRMED if passed else None
+
+
 def check_end(peaks_pass):
     """Peak index at which a cross-band check ends, and whether it passed.
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -283,6 +283,22 @@
         assert np.array_equal(read(boc / name), decimator.beats(*decimator.boc(read(boc / "raw.hex"), upper)))
 
 
+def test_check_field():
+    assert rules.check_field(False, True, False) == record.CHECK_NONE
+    assert rules.check_field(True, True, False, passed=True) == record.CHECK_CONFIRMED
+    assert rules.check_field(True, True, False, passed=False) is None
+    assert rules.check_field(True, True, True) == record.CHECK_STOPPED
+    # the other band disabled in CTRL: 3 with the check on, 0 with it off, stopped or not
+    for stopped in (False, True):
+        assert rules.check_field(True, False, stopped) == record.CHECK_DISABLED == 3
+        assert rules.check_field(False, False, stopped) == record.CHECK_NONE == 0
+    try:
+        rules.check_field(True, True, False)
+        assert False, "a check that runs has an outcome"
+    except ValueError:
+        pass
+
+
 def test_check_end():
     assert rules.check_end([True]) == (0, True)
     assert rules.check_end([False, True]) == (1, True)
