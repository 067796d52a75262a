diff -ru a/model/tse_model.py b/model/tse_model.py
--- a/model/tse_model.py
+++ b/model/tse_model.py
@@ -474,6 +474,32 @@
     return run_stream(records).words
 
 
+# status counters, one clk edge a step
+
+COUNT_MASK = 0xFFFF
+
+
+class StatusCounters:
+    def __init__(self):
+        self.errors = 0
+        self.decisions = 0
+        self.hold = 0
+
+    def edge(self, error=False, decision=False, capture=False, reset=False):
+        if capture:
+            self.hold = 0 if reset else (self.errors << 16) | self.decisions
+        if reset:
+            self.errors = 0
+            self.decisions = 0
+            return
+        if capture:
+            self.errors = int(error)
+        elif error:
+            self.errors = min(self.errors + 1, COUNT_MASK)
+        if decision:
+            self.decisions = (self.decisions + 1) & COUNT_MASK
+
+
 def read_case(path):
     records = []
     with open(path) as handle:
@@ -699,6 +725,47 @@
           "protocol none enabled gives found 0", failures)
 
 
+def counters_after(steps, errors=0, decisions=0):
+    counters = StatusCounters()
+    counters.errors = errors
+    counters.decisions = decisions
+    for step in steps:
+        counters.edge(**step)
+    return counters
+
+
+def selftest_status(failures):
+    held = counters_after([{"error": True}], errors=COUNT_MASK)
+    check(held.errors == COUNT_MASK, f"status: error at 65,535 gives {held.errors}", failures)
+    before = counters_after([{"error": True}, {"capture": True}])
+    check(before.hold >> 16 == 1 and before.errors == 0, "status: error before the capture edge is captured", failures)
+    at = counters_after([{"error": True, "capture": True}], errors=4)
+    check(at.hold >> 16 == 4 and at.errors == 1, "status: error at the capture edge starts the new count", failures)
+    after = counters_after([{"capture": True}, {"error": True}], errors=4)
+    check(after.hold >> 16 == 4 and after.errors == 1, "status: error after the capture edge is counted after it",
+          failures)
+    three = counters_after([{"error": True}, {"error": True, "capture": True}, {"error": True}], errors=7)
+    check(three.hold >> 16 == 8 and three.errors == 2, "status: errors at c - 1, c and c + 1", failures)
+    saturated = counters_after([{"error": True, "capture": True}], errors=COUNT_MASK)
+    check(saturated.hold >> 16 == COUNT_MASK and saturated.errors == 1, "status: capture while saturated", failures)
+    in_reset = counters_after([{"error": True, "decision": True, "capture": True, "reset": True}], errors=9, decisions=3)
+    check(in_reset.hold == 0 and in_reset.errors == 0 and in_reset.decisions == 0, "status: capture during reset",
+          failures)
+    wraps = counters_after([{"decision": True, "capture": True}], decisions=COUNT_MASK)
+    check(wraps.decisions == 0 and wraps.hold & COUNT_MASK == COUNT_MASK, "status: decision count wraps, not cleared",
+          failures)
+    total = 0
+    counters = StatusCounters()
+    for cycle in range(70000):
+        error = cycle % 3 != 0
+        capture = cycle % 997 == 500
+        if capture:
+            total += counters.errors
+        counters.edge(error=error, capture=capture)
+    expected = sum(1 for cycle in range(70000) if cycle % 3 != 0)
+    check(total + counters.errors == expected, "status: every error is counted once across captures", failures)
+
+
 def selftest():
     failures = []
     try:
@@ -714,6 +781,7 @@
     selftest_zero(failures)
     selftest_discarded(failures)
     selftest_protocol(failures)
+    selftest_status(failures)
     print(f"{len(failures)} failures")
     return failures
 
