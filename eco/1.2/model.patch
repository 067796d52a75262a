diff -ru a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -82,4 +82,5 @@
 
 Header tags count the header records of a case from 0. Protocol errors are
 not in the expected files, and ``--dump`` prints their count (12 in the
-``protocol`` case, 0 elsewhere).
+``protocol`` case, 2 in ``qp_edges``, whose headers with QP 100 and 127
+count from release 1.2, and 0 elsewhere).
diff -ru a/model/tse_model.py b/model/tse_model.py
--- a/model/tse_model.py
+++ b/model/tse_model.py
@@ -452,6 +452,8 @@
             elif data & 3 == 3:
                 result.errors += 1
             else:
+                if (data >> 2) & 0x7F > QP_MAX:
+                    result.errors += 1
                 header = data
                 configuration = (enable, list(offsets))
                 beats = []
@@ -716,7 +718,7 @@
     records += [(CONFIG, config_word(0, 0, 0, 0)), (HEADER, header_word(0, 10, 16, 3))]
     records += [(RESIDUAL, beat) for beat in beats]
     result = run_stream(records)
-    check(result.errors == 5, f"protocol errors {result.errors}, expected 5", failures)
+    check(result.errors == 6, f"protocol errors {result.errors}, expected 6", failures)
     check(len(result.words) == 2, f"protocol decisions {len(result.words)}, expected 2", failures)
     reference = Cu(0, 79, 16, 2, residual)
     check(result.words[0] == decide(reference), "protocol qp 100 taken as 79 and header beat taken as data", failures)
@@ -725,6 +727,27 @@
           "protocol none enabled gives found 0", failures)
 
 
+def selftest_clipped_qp(failures):
+    beats = residual_beats([[x - y for x in range(8)] for y in range(8)])
+    for size_code in range(4):
+        for qp, expected in ((78, 0), (79, 0), (80, 1), (127, 1)):
+            records = [(HEADER, header_word(size_code, qp, 16, 1))]
+            if size_code == 3:
+                expected = 1
+            else:
+                n = SIZE_CODES[size_code]
+                records += [(RESIDUAL, beats[i % len(beats)]) for i in range(n * n // 4)]
+            result = run_stream(records)
+            check(result.errors == expected, f"clipped qp: size code {size_code} qp {qp} counts {result.errors}",
+                  failures)
+            if size_code != 3:
+                check(len(result.words) == 1 and result.cus[0].qp == min(qp, QP_MAX),
+                      f"clipped qp: size code {size_code} qp {qp} is taken as {min(qp, QP_MAX)}", failures)
+    inside = [(HEADER, header_word(0, 10, 16, 1)), (RESIDUAL, beats[0]), (HEADER, header_word(0, 127, 16, 2))]
+    inside += [(RESIDUAL, beat) for beat in beats[2:]]
+    check(run_stream(inside).errors == 1, "clipped qp: a header beat inside a CU counts one error", failures)
+
+
 def counters_after(steps, errors=0, decisions=0):
     counters = StatusCounters()
     counters.errors = errors
@@ -782,6 +805,7 @@
     selftest_discarded(failures)
     selftest_protocol(failures)
     selftest_status(failures)
+    selftest_clipped_qp(failures)
     print(f"{len(failures)} failures")
     return failures
 
