# -----------------------------------------------------------------------------
# model.patch    reference model of release 1.7: CORE_RESET rule
# -----------------------------------------------------------------------------
# Written with diff -ru from model/ of release 1.6; make patched applies it.

--- a/model/cvf_model.py
+++ b/model/cvf_model.py
@@ -22,6 +22,7 @@
 COMMIT_PENDING  = 1 << 0
 CORE_BUSY       = 1 << 1
 CORE_CONFIGURED = 1 << 2
+CORE_RESET      = 1 << 3
 EARLY_START     = 1 << 4
 EARLY_LAST      = 1 << 5
 MISSING_LAST    = 1 << 6
@@ -472,6 +473,21 @@
 
 
 # -----------------------------------------------------------------------------
+# CORE_RESET
+# -----------------------------------------------------------------------------
+
+def core_reset_next(flag, reset, capture, clear, configured):
+    """CORE_RESET after one clk edge. reset is the synchronized core reset,
+    capture a commit capture with its CLEAR_ERRORS bit in clear, and
+    configured CORE_CONFIGURED before the edge."""
+    if reset:
+        return 1
+    if capture and clear and configured:
+        return 0
+    return flag
+
+
+# -----------------------------------------------------------------------------
 # Self-check
 # -----------------------------------------------------------------------------
 
@@ -609,6 +625,21 @@
                                       all(b.data == 0 for b in results)),
            (DISPLACEMENTS, EARLY_LAST | NO_START, 1, True))
 
+    # CORE_RESET where requests meet: reset, flag, capture, clear, configured
+    meetings = [((1, 0, 0, 0, 0), 1), ((1, 0, 1, 1, 1), 1), ((1, 1, 1, 1, 1), 1),
+                ((0, 1, 1, 1, 0), 1), ((0, 1, 1, 1, 1), 0), ((0, 1, 1, 0, 1), 1),
+                ((0, 1, 0, 1, 1), 1), ((0, 0, 1, 1, 1), 0), ((0, 0, 0, 0, 0), 0)]
+    for (reset, flag, capture, clear, configured), wanted in meetings:
+        expect(f"CORE_RESET reset={reset} flag={flag} capture={capture} clear={clear} "
+               f"configured={configured}",
+               core_reset_next(flag, reset, capture, clear, configured), wanted)
+    # rst_n, the configuring capture with CLEAR_ERRORS, then one queued behind it
+    flag = 0
+    for reset, capture, clear, configured in ((1, 0, 0, 0), (0, 1, 1, 0), (0, 0, 0, 1)):
+        flag = core_reset_next(flag, reset, capture, clear, configured)
+    expect("CORE_RESET after the configuring capture", flag, 1)
+    expect("CORE_RESET after a queued clear", core_reset_next(flag, 0, 1, 1, 1), 0)
+
     for line in failures:
         print("SELFTEST FAIL", line)
     print("SELFTEST", "FAIL" if failures else "PASS", f"({len(failures)} failures)")
