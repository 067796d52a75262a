diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -69,7 +69,8 @@
       "+test=protocol",
       "+test=edges",
       "+test=config",
-      "+test=reuse"
+      "+test=reuse",
+      "+test=status"
     ]
   },
   "spec": "doc/specification.rst",
diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -79,13 +79,44 @@
    * - ``+test=reuse``
      - reuse
      - Complementary patterns through the same buffers at full rate.
+   * - ``+test=status``
+     - reuse (three 8x8 CUs)
+     - The status counters, with residual beats sent where a header is
+       expected as the protocol errors. Single errors are placed at clk
+       offsets -2 to 3 from the first clk edge after the ring edge that takes
+       a capture, and each must appear exactly once, in that capture or in the
+       next. The offset at which they move to the next capture gives the
+       capture edge, and the sweep must place errors counted before, at and
+       after it. A stream of errors crosses two captures, and the three counts
+       read must add up to the errors sent. A capture after at least 65,791
+       errors in a row must read 65,535, and the count after it must hold
+       exactly the errors counted from its edge on. The decision count must
+       keep counting across captures, one of them while a decision is taken.
+       Captures deep inside a core reset, at its second edge and at its first
+       must read zeros, zeros and the counts before the reset. After a core
+       reset with no capture in it, both counts must restart from 0. The run
+       takes about 78,000 cycles.
 
 Every run ends with an update and a capture in one ring cycle and a 74-bit
-read-back, whose
-decision and error counts must equal what the bench saw since the last core
-reset. Every shift of the ring also checks the word that comes out against the
-bench's copy of the chain. The core is reset between the cases of one run,
-since each case starts from the reset configuration.
+read-back, whose decision count must equal the decisions that the bench saw
+since the last core reset, and whose error count the protocol errors since the
+previous capture. Every shift of the ring also checks the word that comes out
+against the bench's copy of the chain. The core is reset between the cases of
+one run, since each case starts from the reset configuration.
+
+Status counters
+---------------
+
+The bench does not know the clk edge at which a capture takes effect. An error
+or decision taken between the command and the end of the handshake may fall on
+either side of it, so the read-back of that capture must lie in the range that
+those errors and decisions allow. When the error count before the command was
+known exactly, the read-back also fixes how many of the errors went into the
+captured count, and the bench carries the others into the count after the
+capture. Every error must so appear exactly once. The status run takes the
+capture edge from its sweep of single errors, and then checks the capture in
+its saturating stream and the captures in core resets exactly against that
+edge.
 
 Resets
 ------
diff -ru a/tb/tb.sv b/tb/tb.sv
--- a/tb/tb.sv
+++ b/tb/tb.sv
@@ -16,6 +16,11 @@
   localparam int CAPTURE_SHIFTS = RING_COMMAND_WAIT + 1 + CHAIN_BITS;
   localparam logic [41:0] SETTINGS_DEFAULT = {8'd43, 8'd43, 8'd43, 18'h3ffff};
   localparam logic [73:0] CHAIN_DEFAULT = {SETTINGS_DEFAULT, 32'h0};
+  localparam int COUNT_LIMIT = 65535;
+  localparam int SWEEP_FIRST = -2;
+  localparam int SWEEP_LAST = 3;
+  localparam int SATURATION_EXTRA = 256;
+  localparam logic [63:0] STRAY_WORD = 64'h0000_0000_0000_00a8;
   localparam real LATENCY16_LIMIT = 2.0 * 12800.0 / LANES + 40.0;
   localparam real LATENCY32_LIMIT = 2.0 * 102400.0 / LANES + 40.0;
 
@@ -198,6 +203,7 @@
   longint watchdog_cycles = 3000000;
 
   longint cycle = 0;
+  longint clk_edge_ps = 0;
   longint last_progress = 0;
   bit outputs_defined = 1'b0;
   logic reset_past1 = 1'b1;
@@ -222,6 +228,9 @@
 
   int decisions_seen = 0;
   int errors_seen = 0;
+  int errors_open = 0;
+  longint errors_driven = 0;
+  longint error_cycles[$];
   int decisions_total = 0;
   int beats_taken = 0;
   int probes_done = 0;
@@ -239,12 +248,32 @@
   int feed_units[$];
   int feed_next = 0;
   bit feed_enable = 1'b0;
+  int stray_beat = -1;
+  bit stray_stream = 1'b0;
 
   logic [73:0] chain_model = CHAIN_DEFAULT;
   logic [73:0] chain_known = '0;
   bit ring_defined = 1'b0;
   logic ring_past1 = 1'b1;
 
+  // counter model around a capture
+  int capture_resets = 0;
+  int capture_decisions = 0;
+  int capture_errors = 0;
+  int capture_open = 0;
+  longint capture_driven = 0;
+  bit capture_quiet = 1'b0;
+  bit hold_pending = 1'b0;
+  int hold_errors_low = 0;
+  int hold_errors_high = 0;
+  int hold_decisions_low = 0;
+  int hold_decisions_high = 0;
+  int hold_errors_base = -1;
+  int hold_window = 0;
+  logic [31:0] hold_model = '0;
+  logic [31:0] hold_known = '0;
+  logic [31:0] status_read = '0;
+
   // failures
   task automatic fail(input string reason);
     failures++;
@@ -264,6 +293,10 @@
     return $sformatf("case %s CU %0d", cases[case_id].name, cu);
   endfunction
 
+  function automatic longint now_ps();
+    return longint'($realtime * 1000.0 + 0.5);
+  endfunction
+
   // random numbers
   function automatic int unsigned next_random(input int unsigned state);
     int unsigned value = state;
@@ -455,6 +488,33 @@
     end
   endtask
 
+  // a residual beat where a header is expected, with a valid 8x8 header's word
+  task automatic append_stray();
+    beat_t beat;
+    play_t item;
+    if (stray_beat < 0) begin
+      beat.kind = 4'd0;
+      beat.data = STRAY_WORD;
+      beat.boundary = 1'b1;
+      beat.starts_cu = 1'b0;
+      beat.ends_cu = 1'b0;
+      beat.error = 1'b1;
+      beat.expected = '0;
+      beat.case_id = -1;
+      beat.cu = 0;
+      stray_beat = beats.size();
+      beats.push_back(beat);
+    end
+    item.beat = stray_beat;
+    item.segment = 0;
+    item.override = 1'b0;
+    item.probe = 1'b0;
+    item.expected = '0;
+    item.alternative = '0;
+    item.has_alternative = 1'b0;
+    play.push_back(item);
+  endtask
+
   // core clock domain: sample at the edge, drive after it
   task automatic check_ports();
     if (outputs_held) begin
@@ -481,6 +541,15 @@
     end
   endtask
 
+  // errors_seen counts every error whose side of the last capture edge is open as after
+  // it, so errors_seen - errors_open is the lower bound of the core's count
+  function automatic void count_error();
+    errors_driven++;
+    error_cycles.push_back(cycle);
+    if (errors_seen < COUNT_LIMIT) errors_seen++;
+    else if (errors_open > 0) errors_open--;
+  endfunction
+
   task automatic take_beat();
     play_t item;
     beat_t beat;
@@ -490,7 +559,7 @@
     beat_offered = 1'b0;
     last_progress = cycle;
     beats_taken++;
-    if (beat.error) errors_seen++;
+    if (beat.error) count_error();
     if (beat.starts_cu) begin
       entry.expected = item.override ? item.expected : beat.expected;
       entry.alternative = item.override ? item.alternative : beat.expected;
@@ -556,6 +625,8 @@
     pending.delete();
     decisions_seen = 0;
     errors_seen = 0;
+    errors_open = 0;
+    hold_errors_base = -1;
     offer_open = 1'b0;
     core_resets++;
     beat_offered = 1'b0;
@@ -568,6 +639,7 @@
     logic reset_now;
     reset_now = rst_n;
     cycle++;
+    clk_edge_ps = now_ps();
     if (outputs_defined) check_ports();
     if (beat_offered && res_valid === 1'b1 && res_ready === 1'b1) take_beat();
     if (outputs_defined && dec_valid === 1'b1) begin
@@ -672,6 +744,7 @@
         append_unit(feed_units[feed_next], 0, 1'b0, '0, '0, 1'b0);
         feed_next = (feed_next + 1) % feed_units.size();
       end
+      if (stray_stream && play.size() < 8) append_stray();
     end
   end
 
@@ -748,15 +821,77 @@
       fail($sformatf("ring read back %s (%019h), expected %s (%019h, known bits %019h)", chain_fields(read), read,
                      chain_fields(expected), expected, known));
     end
+    status_read = read[31:0];
+    check_hold(read[31:0]);
+  endtask
+
+  // The bench does not know the capture edge. An error or decision taken between the
+  // command and the end of the handshake may fall on either side of it, so the hold is
+  // given as a range, and the read-back of the hold settles the error split when the
+  // count before the command was exact.
+  function automatic void capture_begin();
+    capture_resets = core_resets;
+    capture_decisions = decisions_seen;
+    capture_errors = errors_seen;
+    capture_open = errors_open;
+    capture_driven = errors_driven;
+  endfunction
+
+  function automatic void capture_end(input bit certain);
+    int window;
+    window = int'(errors_driven - capture_driven);
+    capture_quiet = core_resets == capture_resets && decisions_seen == capture_decisions && window == 0;
+    hold_pending = 1'b0;
+    hold_known = '0;
+    hold_model = '0;
+    hold_errors_base = -1;
+    hold_window = window;
+    if (!certain || core_resets != capture_resets) begin
+      errors_open = errors_seen;
+      return;
+    end
+    hold_errors_low = capture_errors - capture_open;
+    hold_errors_high = errors_seen;
+    hold_decisions_low = capture_decisions;
+    hold_decisions_high = decisions_seen;
+    if (capture_open == 0 && capture_errors < COUNT_LIMIT) hold_errors_base = capture_errors;
+    hold_model = {16'(hold_errors_low), 16'(hold_decisions_low)};
+    if (hold_errors_low == hold_errors_high) hold_known[31:16] = '1;
+    if (hold_decisions_low == hold_decisions_high) hold_known[15:0] = '1;
+    hold_pending = hold_known !== '1;
+    errors_seen = window;
+    errors_open = window;
+  endfunction
+
+  task automatic check_hold(input logic [31:0] status);
+    int errors;
+    int split;
+    if (!hold_pending) return;
+    hold_pending = 1'b0;
+    if ($isunknown(status)) begin
+      fail($sformatf("the status part read back %08h after a capture", status));
+      return;
+    end
+    errors = int'(status[31:16]);
+    if (errors < hold_errors_low || errors > hold_errors_high) begin
+      fail($sformatf("a capture read %0d protocol errors, where the errors taken allow %0d to %0d: an error was lost or counted twice",
+                     errors, hold_errors_low, hold_errors_high));
+      return;
+    end
+    if (16'(status[15:0] - 16'(hold_decisions_low)) > 16'(hold_decisions_high - hold_decisions_low)) begin
+      fail($sformatf("a capture read %0d decisions, where the decisions taken allow %0d to %0d", status[15:0],
+                     hold_decisions_low, hold_decisions_high));
+      return;
+    end
+    if (hold_errors_base >= 0 && errors < COUNT_LIMIT) begin
+      split = errors - hold_errors_base;
+      errors_seen -= split;
+      errors_open = errors_open > hold_window ? errors_open - hold_window : 0;
+    end
   endtask
 
   task automatic ring_command(input bit update, input bit capture);
-    int resets_before;
-    int decisions_before;
-    int errors_before;
-    resets_before = core_resets;
-    decisions_before = decisions_seen;
-    errors_before = errors_seen;
+    if (capture) capture_begin();
     ring_update = update;
     ring_capture = capture;
     ring_align();
@@ -764,12 +899,9 @@
     ring_capture = 1'b0;
     ring_wait(command_wait);
     if (capture) begin
-      chain_model[31:0] = {errors_seen[15:0], decisions_seen[15:0]};
-      if (core_resets == resets_before && decisions_seen == decisions_before && errors_seen == errors_before) begin
-        chain_known[31:0] = '1;
-      end else begin
-        chain_known[31:0] = '0;
-      end
+      capture_end(1'b1);
+      chain_model[31:0] = hold_model;
+      chain_known[31:0] = hold_known;
     end
   endtask
 
@@ -782,6 +914,7 @@
     ring_capture = 1'b0;
     chain_model = CHAIN_DEFAULT;
     chain_known = '1;
+    hold_pending = 1'b0;
   endtask
 
   task automatic load_settings(input logic [41:0] settings);
@@ -830,9 +963,10 @@
     clk_wait(8);
     ring_align();
     ring_command(1'b1, 1'b1);
-    if (chain_known[31:0] !== '1) fail("status counters moved during a quiet capture");
+    if (!capture_quiet) fail("status counters moved during a quiet capture");
     ring_shift_in(chain_model);
-    $display("status: %0d decisions and %0d protocol errors since the last core reset", decisions_seen, errors_seen);
+    $display("status: %0d decisions since the last core reset and %0d protocol errors since the previous capture",
+             status_read[15:0], status_read[31:16]);
   endtask
 
   // The interface defines a shift inside a capture handshake: the status part loads at a
@@ -852,8 +986,8 @@
     for (int i = 0; i < CHAIN_BITS; i++) start[i] = test_below(2) == 1;
     ring_align();
     ring_shift_in(start);
-    hold = {errors_seen[15:0], decisions_seen[15:0]};
 
+    capture_begin();
     ring_capture = 1'b1;
     for (int i = 0; i < CAPTURE_SHIFTS; i++) begin
       shifted[i] = test_below(2) == 1;
@@ -864,6 +998,10 @@
       ring_capture = 1'b0;
     end
     ring_shift = 1'b0;
+    capture_end(1'b1);
+    if (hold_known !== '1) fail("status counters moved during a capture with a shift in every cycle");
+    hold = hold_model;
+    hold_pending = 1'b0;
 
     load_edge = -1;
     for (int edge_index = 1; edge_index <= RING_COMMAND_WAIT && load_edge < 0; edge_index++) begin
@@ -1022,6 +1160,7 @@
   endtask
 
   task automatic cut_handshake(input bit update, input int delay);
+    if (!update) capture_begin();
     ring_align();
     if (delay < 0) begin
       ring_update = update;
@@ -1044,6 +1183,7 @@
     chain_model = CHAIN_DEFAULT;
     chain_known = '1;
     ring_wait(command_wait);
+    if (!update) capture_end(1'b0);
   endtask
 
   task automatic both_resets(input int variant);
@@ -1123,6 +1263,7 @@
     wait_event(4, 20000);
     if (!offer_open) fail("the probe decision was not offered within 20000 cycles");
     status_before = {errors_seen[15:0], decisions_seen[15:0]};
+    capture_begin();
     ring_align();
     ring_capture = 1'b1;
     ring_align();
@@ -1130,10 +1271,13 @@
     ring_wait(command_wait / 2);
     set_ready(100);
     ring_wait(command_wait - command_wait / 2);
+    capture_end(1'b1);
+    capture_begin();
     ring_capture = 1'b1;
     ring_align();
     ring_capture = 1'b0;
     ring_wait(command_wait);
+    capture_end(1'b1);
     if (decisions_seen[15:0] != status_before[15:0] + 16'd1) begin
       fail("the held probe decision was not taken between the two captures");
     end
@@ -1143,7 +1287,7 @@
     end
 
     // read-back
-    word = {settings, errors_seen[15:0], decisions_seen[15:0]};
+    word = {settings, hold_model};
     for (int i = 0; i < CHAIN_BITS; i++) begin
       ring_shift_bit(word[i], so);
       read[i] = so;
@@ -1151,10 +1295,11 @@
     if (read[31:0] === status_before) begin
       fail($sformatf("the second of two captures %0d ring cycles apart was ignored: it read %0d decisions, not %0d",
                      command_wait + 1, status_before[15:0], decisions_seen));
-    end else if (read !== word) begin
+    end else if ((read & {{42{1'b1}}, hold_known}) !== (word & {{42{1'b1}}, hold_known})) begin
       fail($sformatf("ring read back %s (%019h) after two captures, expected %s (%019h)", chain_fields(read), read,
                      chain_fields(word), word));
     end
+    check_hold(read[31:0]);
     chain_model = word;
     chain_known = '1;
     if (failures == failures_before) begin
@@ -1286,6 +1431,297 @@
     check_status();
   endtask
 
+  // status counters
+
+  // A capture whose command is taken by a ring edge at a known time. first_edge is the
+  // cycle of the first clk edge after that ring edge. One error, or the first edge of a
+  // core reset, can be placed at an offset from it.
+  task automatic timed_capture(input bit place_error, input bit place_reset, input int offset, input int reset_length,
+                               output longint first_edge);
+    longint command_ps;
+    longint last_edge;
+    ring_align();
+    command_ps = now_ps() - RING_DRIVE_PS + 4 * RING_HALF_PS;
+    capture_begin();
+    first_edge = -1;
+    fork
+      begin
+        ring_align();
+        ring_capture = 1'b1;
+        ring_align();
+        ring_capture = 1'b0;
+        if (now_ps() - RING_DRIVE_PS != command_ps) fail("the capture command was not taken at the planned ring edge");
+        ring_wait(command_wait);
+      end
+      begin
+        clk_step();
+        first_edge = cycle + (command_ps - clk_edge_ps) / clk_period_ps + 1;
+        last_edge = first_edge + (offset > 0 ? offset : 0) + 3;
+        while (cycle < last_edge) begin
+          if (cycle == first_edge && (clk_edge_ps <= command_ps || clk_edge_ps - clk_period_ps > command_ps)) begin
+            fail($sformatf("clk edge %0d at %0d ps is not the first after the ring edge at %0d ps", cycle, clk_edge_ps,
+                           command_ps));
+          end
+          if (place_error && cycle == first_edge + offset - 1) append_stray();
+          if (place_reset && cycle == first_edge + offset - 1) begin
+            core_reset_now(reset_length);
+          end else begin
+            clk_step();
+          end
+        end
+      end
+    join
+  endtask
+
+  task automatic require_exact_count(input string where);
+    if (errors_open != 0) fail($sformatf("the error count is not known exactly %s", where));
+  endtask
+
+  // errors taken from cycle first on, up to but not including cycle last
+  function automatic int errors_between(input longint first, input longint last);
+    int count;
+    count = 0;
+    foreach (error_cycles[i]) begin
+      if (error_cycles[i] >= first && error_cycles[i] < last) count++;
+    end
+    return count;
+  endfunction
+
+  task automatic test_status();
+    bit counted_before[SWEEP_LAST - SWEEP_FIRST + 1];
+    int first_after;
+    int prior;
+    int in_hold;
+    int id;
+    int small_units[$];
+    int decision_reads[3];
+    int stream_reads[3];
+    int stream_sum;
+    longint stream_errors;
+    longint driven_start;
+    longint first_edge;
+    longint split_edge;
+    longint previous_split;
+    logic [31:0] counts_before;
+    logic [31:0] expected;
+    int reset_offsets[3];
+    int reset_lengths[3];
+    string reset_names[3];
+    int captures;
+
+    captures = 0;
+
+    // single errors swept across the capture edge
+    require_exact_count("before the sweep");
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      prior = errors_seen;
+      error_cycles.delete();
+      timed_capture(1'b1, 1'b0, offset, 0, first_edge);
+      capture_end(1'b1);
+      captures++;
+      chain_model[31:0] = hold_model;
+      chain_known[31:0] = hold_known;
+      if (error_cycles.size() != 1 || error_cycles[0] != first_edge + offset) begin
+        fail($sformatf("the error of offset %0d was not taken at clk edge %0d", offset, first_edge + offset));
+      end
+      ring_shift_in(chain_model);
+      require_exact_count($sformatf("after the capture of offset %0d", offset));
+      in_hold = int'(status_read[31:16]) - prior;
+      counted_before[offset - SWEEP_FIRST] = in_hold == 1;
+      $display("status: error taken at offset %0d, counted at offset %0d: %s", offset, offset + 1,
+               in_hold == 1 ? "in the captured count" : "in the count after the capture");
+    end
+    first_after = SWEEP_LAST + 1;
+    for (int offset = SWEEP_LAST; offset >= SWEEP_FIRST; offset--) begin
+      if (!counted_before[offset - SWEEP_FIRST]) first_after = offset;
+    end
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      if (counted_before[offset - SWEEP_FIRST] != (offset < first_after)) begin
+        fail($sformatf("the error of offset %0d was %s the capture, out of order with the other offsets", offset,
+                       counted_before[offset - SWEEP_FIRST] ? "counted before" : "not counted before"));
+      end
+    end
+    if (first_after - 1 < SWEEP_FIRST || first_after + 1 > SWEEP_LAST) begin
+      fail($sformatf("the sweep from %0d to %0d did not place errors before, at and after the capture edge",
+                     SWEEP_FIRST, SWEEP_LAST));
+    end
+    $display("status: capture edge at offset %0d, and errors counted before it, at it and after it each appeared once",
+             first_after + 1);
+
+    // a stream of errors across two captures
+    require_exact_count("before the stream");
+    error_cycles.delete();
+    driven_start = errors_driven;
+    stream_sum = errors_seen;
+    previous_split = 0;
+    stray_stream = 1'b1;
+    clk_wait(16);
+    for (int i = 0; i < 2; i++) begin
+      timed_capture(1'b0, 1'b0, 0, 0, first_edge);
+      capture_end(1'b1);
+      captures++;
+      if (hold_window == 0) fail("no error was taken during a capture in the stream");
+      chain_model[31:0] = hold_model;
+      chain_known[31:0] = hold_known;
+      ring_shift_in(chain_model);
+      stream_reads[i] = int'(status_read[31:16]);
+      split_edge = first_edge + first_after;
+      if (stream_reads[i] != (i == 0 ? stream_sum : 0) + errors_between(previous_split, split_edge)) begin
+        fail($sformatf("a capture in the stream read %0d errors, but %0d were counted before its edge", stream_reads[i],
+                       (i == 0 ? stream_sum : 0) + errors_between(previous_split, split_edge)));
+      end
+      previous_split = split_edge;
+    end
+    stray_stream = 1'b0;
+    wait_idle();
+    clk_wait(4);
+    ring_align();
+    ring_command(1'b0, 1'b1);
+    captures++;
+    ring_shift_in(chain_model);
+    stream_reads[2] = int'(status_read[31:16]);
+    stream_errors = errors_driven - driven_start;
+    if (stream_reads[0] + stream_reads[1] + stream_reads[2] != stream_sum + stream_errors) begin
+      fail($sformatf("captures across a stream read %0d + %0d + %0d errors, but %0d were sent", stream_reads[0],
+                     stream_reads[1], stream_reads[2], stream_sum + stream_errors));
+    end
+    $display("status: a stream of %0d errors across two captures read %0d + %0d + %0d", stream_errors,
+             stream_reads[0], stream_reads[1], stream_reads[2]);
+
+    // saturation, and a capture while saturated
+    require_exact_count("before the saturating stream");
+    if (errors_seen != 0) fail("the error count is not 0 before the saturating stream");
+    error_cycles.delete();
+    driven_start = errors_driven;
+    stray_stream = 1'b1;
+    while (errors_driven - driven_start < longint'(COUNT_LIMIT + SATURATION_EXTRA)) clk_step();
+    timed_capture(1'b0, 1'b0, 0, 0, first_edge);
+    capture_end(1'b1);
+    captures++;
+    stray_stream = 1'b0;
+    split_edge = first_edge + first_after;
+    if (errors_between(split_edge, split_edge + 1) != 1) fail("the saturating stream had no error counted at the capture edge");
+    chain_model[31:0] = hold_model;
+    chain_known[31:0] = {16'h0, hold_known[15:0]};
+    ring_shift_in(chain_model);
+    if (status_read[31:16] !== 16'(COUNT_LIMIT)) begin
+      fail($sformatf("a capture after %0d errors read %0d, not the saturated %0d", errors_between(0, split_edge),
+                     status_read[31:16], COUNT_LIMIT));
+    end
+    wait_idle();
+    clk_wait(4);
+    ring_align();
+    ring_command(1'b0, 1'b1);
+    captures++;
+    ring_shift_in(chain_model);
+    if (int'(status_read[31:16]) != errors_between(split_edge, cycle)) begin
+      fail($sformatf("after a capture at 65,535 the count read %0d, but %0d errors were counted from its edge on",
+                     status_read[31:16], errors_between(split_edge, cycle)));
+    end
+    $display("status: %0d errors read 65535 at a capture, and the %0d counted from its edge on read %0d",
+             errors_between(0, split_edge), errors_between(split_edge, cycle), status_read[31:16]);
+
+    // decisions around captures
+    load_case("reuse", id);
+    for (int u = cases[id].first_unit; u < cases[id].first_unit + cases[id].units; u++) begin
+      if (beats[units[u].first].data[1:0] == 2'd0 && units[u].settings === SETTINGS_DEFAULT
+          && !units[u].has_settings) begin
+        small_units.push_back(u);
+      end
+    end
+    if (small_units.size() < 3) begin
+      fail("reuse has fewer than three 8x8 CUs under the default settings");
+      return;
+    end
+    append_unit(small_units[0], 0, 1'b0, '0, '0, 1'b0);
+    append_unit(small_units[1], 0, 1'b0, '0, '0, 1'b0);
+    wait_idle();
+    ring_align();
+    ring_command(1'b0, 1'b1);
+    captures++;
+    chain_known[15:0] = '0;
+    ring_shift_in(chain_model);
+    decision_reads[0] = int'(status_read[15:0]);
+    if (decision_reads[0] != decisions_seen) begin
+      fail($sformatf("the decision count read %0d after %0d decisions", decision_reads[0], decisions_seen));
+    end
+    set_ready(0);
+    append_unit(small_units[2], 0, 1'b0, '0, '0, 1'b0);
+    wait_event(4, 20000);
+    if (!offer_open) fail("the third 8x8 decision was not offered within 20000 cycles");
+    ring_align();
+    fork
+      ring_command(1'b0, 1'b1);
+      begin
+        @(posedge ring_clk);
+        clk_wait(2);
+        set_ready(100);
+      end
+    join
+    captures++;
+    ring_shift_in(chain_model);
+    decision_reads[1] = int'(status_read[15:0]);
+    wait_idle();
+    ring_align();
+    ring_command(1'b0, 1'b1);
+    captures++;
+    chain_known[15:0] = '0;
+    ring_shift_in(chain_model);
+    decision_reads[2] = int'(status_read[15:0]);
+    if (decision_reads[2] != decisions_seen) begin
+      fail($sformatf("the decision count read %0d, %0d and %0d across captures, not %0d at the end: a capture cleared it",
+                     decision_reads[0], decision_reads[1], decision_reads[2], decisions_seen));
+    end
+    $display("status: the decision count read %0d, %0d and %0d across captures, with a decision taken during the second",
+             decision_reads[0], decision_reads[1], decision_reads[2]);
+
+    // captures with a core reset: deep inside it, at its second edge and at its first
+    reset_names = '{"inside a core reset", "at the second edge of a core reset", "at the first edge of a core reset"};
+    reset_offsets = '{first_after - 6, first_after, first_after + 1};
+    reset_lengths = '{12, 4, 4};
+    for (int i = 0; i < 3; i++) begin
+      repeat (5) append_stray();
+      wait_idle();
+      clk_wait(4);
+      require_exact_count("before a core reset");
+      counts_before = {errors_seen[15:0], decisions_seen[15:0]};
+      timed_capture(1'b0, 1'b1, reset_offsets[i], reset_lengths[i], first_edge);
+      capture_end(1'b1);
+      captures++;
+      expected = reset_offsets[i] <= first_after ? 32'h0 : counts_before;
+      chain_model[31:0] = expected;
+      chain_known[31:0] = '0;
+      ring_shift_in(chain_model);
+      if (status_read !== expected) begin
+        fail($sformatf("a capture %s read %0d errors and %0d decisions, not %0d and %0d", reset_names[i],
+                       status_read[31:16], status_read[15:0], expected[31:16], expected[15:0]));
+      end
+      $display("status: a capture %s read %0d errors and %0d decisions, with %0d and %0d before the reset",
+               reset_names[i], status_read[31:16], status_read[15:0], counts_before[31:16], counts_before[15:0]);
+    end
+
+    // errors counted up to a core reset with no capture in it, then a fresh count
+    repeat (5) append_stray();
+    wait_idle();
+    core_reset(4);
+    repeat (4) append_stray();
+    append_unit(small_units[0], 0, 1'b0, '0, '0, 1'b0);
+    wait_idle();
+    clk_wait(8);
+    ring_align();
+    ring_command(1'b1, 1'b1);
+    captures++;
+    chain_known[31:0] = '0;
+    ring_shift_in(chain_model);
+    if (status_read !== {16'd4, 16'd1}) begin
+      fail($sformatf("after a core reset the counts read %0d errors and %0d decisions, not 4 and 1", status_read[31:16],
+                     status_read[15:0]));
+    end
+    $display("status: after a core reset the counts restarted: %0d errors, %0d decisions", status_read[31:16],
+             status_read[15:0]);
+    $display("status: %0d captures, %0d protocol errors sent", captures, errors_driven);
+  endtask
+
   initial begin : run_test
     string text;
     void'($value$plusargs("test=%s", test_name));
@@ -1340,6 +1776,7 @@
         check_capture_shift();
         check_status();
       end
+      "status": test_status();
       "edges": begin
         split_names("qp_edges,extremes");
         test_cases();
