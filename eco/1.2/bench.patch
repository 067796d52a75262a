diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -70,7 +70,9 @@
       "+test=edges",
       "+test=config",
       "+test=reuse",
-      "+test=status"
+      "+test=status",
+      "+test=status +period_ns=5",
+      "+test=status +period_ns=4"
     ]
   },
   "spec": "doc/specification.rst",
diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -14,7 +14,8 @@
 the case, the CU, the expected and the received decision and the cycle, and
 stops. A stall watchdog fails the run when no beat or decision moves for
 40,000 cycles with work outstanding, and a run watchdog stops it after
-3,000,000 cycles.
+3,000,000 cycles (45,000,000 in the run ``wrap``), or after
+``+watchdog_cycles``.
 
 Runs
 ====
@@ -64,8 +65,9 @@
      - Stray beats, rejected sizes and headers inside a CU, and the error count.
    * - ``+test=edges``
      - qp_edges, extremes
-     - QP 0, 63, 64 and 79 and QP above 79 at each size, and saturating,
-       constant and single-sample residuals.
+     - QP 0, 63, 64 and 79 at each size and QP 100 and 127, each of these two
+       counted as a protocol error, and saturating, constant and
+       single-sample residuals.
    * - ``+test=config``
      - config
      - Enables and offsets loaded through the ring with 74-bit shifts and
@@ -80,22 +82,57 @@
      - reuse
      - Complementary patterns through the same buffers at full rate.
    * - ``+test=status``
-     - reuse (three 8x8 CUs)
+     - qp_edges (its three CUs of QP 79), reuse (three 8x8 CUs)
      - The status counters, with residual beats sent where a header is
        expected as the protocol errors. Single errors are placed at clk
        offsets -2 to 3 from the first clk edge after the ring edge that takes
        a capture, and each must appear exactly once, in that capture or in the
        next. The offset at which they move to the next capture gives the
        capture edge, and the sweep must place errors counted before, at and
-       after it. A stream of errors crosses two captures, and the three counts
-       read must add up to the errors sent. A capture after at least 65,791
-       errors in a row must read 65,535, and the count after it must hold
-       exactly the errors counted from its edge on. The decision count must
-       keep counting across captures, one of them while a decision is taken.
-       Captures deep inside a core reset, at its second edge and at its first
-       must read zeros, zeros and the counts before the reset. After a core
-       reset with no capture in it, both counts must restart from 0. The run
-       takes about 78,000 cycles.
+       after it. Clipped headers (8x8, QP 80 and 127 in turn) are then swept
+       over the same offsets, and each must be counted on the same side of the
+       capture edge as a residual beat of its offset. At 20 phases of ``clk``
+       against the ring edge that takes the command, 250 ps apart, errors
+       counted at c - 1, c and c + 1 hold a clipped header at one of the three
+       edges, and each capture must read exactly the errors counted before its
+       edge. A stream of errors crosses two captures, and the three counts
+       read must add up to the errors sent. After at least 65,791 errors in a
+       row and three clipped or rejected headers of QP above 79, a capture
+       with a clipped header at its edge must read 65,535, and the count after
+       it must hold exactly the errors counted from its edge on. Headers of QP
+       78, 79, 80 and 127 at each size code are then sent one to a capture,
+       which must read 0, 0, 1 and 1 at size codes 0 to 2 and 1 at size code
+       3, while a header of QP 127 is offered in every cycle that
+       ``res_ready`` is low. The decision count must keep counting across
+       captures, one of them while a decision is taken. Captures deep inside a
+       core reset, at its second edge and at its first must read zeros, zeros
+       and the counts before the reset. After a core reset with no capture in
+       it, during which a clipped header is offered at every edge, both counts
+       must restart from 0. The run takes about 139,000 cycles.
+   * - ``+test=status +period_ns=5``
+     - as ``+test=status``
+     - The status run with ``clk`` at the period of ``ring_clk`` (r = 1), the
+       slowest ratio allowed. The phases include coincident edges. About
+       132,000 cycles.
+   * - ``+test=status +period_ns=4``
+     - as ``+test=status``
+     - The status run at r = 1.25, in the band of the command spacing next to
+       r = 1, where the 20 phases fall on 16 offsets of the first ``clk``
+       edge after the command. About 132,000 cycles.
+
+The run's own ``+period_ns`` stands before the one that the bench target
+and the sign-off add last, and the bench takes the first one given.
+
+``+test=wrap`` is not among the design's runs, since it takes about 40
+million cycles. The make target ``bench-wrap-1.2`` runs it on the patched
+copy of release 1.2 and fails unless its last line is ``BENCH PASS``. It
+sends the 8x8 CUs of workload8 back to back, 65,537 in all. A capture in
+traffic at every 8,192 decisions must read within the decisions taken
+during its handshake. With no work outstanding, captures must then read
+65,534, 65,534 again with the next decision held by ``dec_ready``, and 65,535
+once it is taken. The decision that wraps the count is taken during the
+handshake of a capture, which must read 65,535 or 0, and the captures after
+it must read 0 and, one decision later, 1.
 
 Every run ends with an update and a capture in one ring cycle and a 74-bit
 read-back, whose decision count must equal the decisions that the bench saw
@@ -114,9 +151,36 @@
 known exactly, the read-back also fixes how many of the errors went into the
 captured count, and the bench carries the others into the count after the
 capture. Every error must so appear exactly once. The status run takes the
-capture edge from its sweep of single errors, and then checks the capture in
-its saturating stream and the captures in core resets exactly against that
-edge.
+capture edge from its sweep of single errors, and then checks its clipped
+headers, its phases, the capture in its saturating stream and the captures in
+core resets exactly against that edge. The capture edge must so stay at the
+same offset from the first ``clk`` edge after the command at every phase and
+clock ratio. The process that drives both clocks keeps the time of each
+clock's last rising edge for this, since Verilator gives ``$realtime`` in
+whole nanoseconds.
+
+The bench counts one protocol error for each beat that the interface manual
+lists as one. Where a header is expected, that is a residual beat, a header
+with size code 3, and a header with size code 0 to 2 and QP above 79, which
+still starts its CU. A header beat inside a CU counts one whatever its bits,
+and a header with size code 3 and QP above 79 counts one.
+
+No case file holds a CU at QP 78, 80 or 127 beside the same residuals at QP
+79, so the status run sends qp_edges' three CUs of QP 79 under other QPs,
+with the tag, lambda and residuals of the case file. At QP 80 and 127 the
+decision must be the case file's, the decision of QP 79. At QP 78 it must
+keep the tag and size and differ from it, since the model gives these three
+CUs other decisions at QP 78. A header beat inside a clipped CU carries a
+residual word of the case, so the CU's decision stays the case file's.
+
+A header that must not transfer is offered in place of the waiting beat for
+every edge at which ``res_ready`` or ``rst_n`` is low, and the waiting beat is
+offered again for each edge at which ``res_ready`` is high. Outside a reset
+``res_ready`` is low only with a header pending or during the row engine's
+reads, where a residual beat is expected, so the header of QP 127 offered
+there is a beat of the wrong kind as well as a refused one. A header is
+expected with ``res_ready`` low only in a core reset and the cycle after it,
+where the run offers a clipped 8x8 header.
 
 Resets
 ------
@@ -203,6 +267,9 @@
    * - ``+test=NAME``
      - workload
      - the run; ``cases`` plays the list of ``+cases``
+   * - ``+period_ns=T``
+     - 0.889
+     - the period of ``clk`` in ns
    * - ``+cases=A,B``
      - mixed for backpressure
      - the case files of a backpressure or cases run
diff -ru a/tb/tb.sv b/tb/tb.sv
--- a/tb/tb.sv
+++ b/tb/tb.sv
@@ -21,6 +21,12 @@
   localparam int SWEEP_LAST = 3;
   localparam int SATURATION_EXTRA = 256;
   localparam logic [63:0] STRAY_WORD = 64'h0000_0000_0000_00a8;
+  localparam int QP_MAX = 79;
+  localparam int PHASES = 20;
+  localparam int PLACE_STRAY = 0;
+  localparam int PLACE_REJECTED = 1;
+  localparam int PLACE_CLIPPED = 2;
+  localparam int WRAP_DECISIONS = 65537;
   localparam real LATENCY16_LIMIT = 2.0 * 12800.0 / LANES + 40.0;
   localparam real LATENCY32_LIMIT = 2.0 * 102400.0 / LANES + 40.0;
 
@@ -71,12 +77,14 @@
     logic [63:0] expected;
     logic [63:0] alternative;
     bit has_alternative;
+    bit unlike;
   } play_t;
 
   typedef struct {
     logic [63:0] expected;
     logic [63:0] alternative;
     bit has_alternative;
+    bit unlike;
     bit probe;
     int case_id;
     int cu;
@@ -85,6 +93,12 @@
     longint last_cycle;
   } pending_t;
 
+  typedef struct {
+    int offset;
+    int kind;
+    int flagged;
+  } placement_t;
+
   // ports
   logic clk = 1'b0;
   logic rst_n = 1'b0;
@@ -132,11 +146,15 @@
   real period_ns = 0.889;
   int clk_period_ps = 889;
   int clk_align_ps = -1;
+  longint clk_edge_ps = 0;
+  longint ring_edge_ps = 0;
 
   // One process drives both clocks, so that edges that coincide are one event and each
   // domain samples the other's registers before they change, as a synchronizer's first
   // stage does when it misses. A new alignment stretches one low phase of clk, so that
   // its next rising edge lands exactly clk_align_ps after a rising edge of ring_clk.
+  // The process keeps the time of the last rising edge of each clock, since Verilator
+  // gives $realtime in whole units of the timescale.
   initial begin : clocks
     longint now_ps;
     longint next_ps;
@@ -154,10 +172,12 @@
       #((next_ps - now_ps) * 1ps);
       now_ps = next_ps;
       if (ring_toggle_ps == now_ps) begin
+        if (!ring_clk) ring_edge_ps = now_ps;
         ring_clk = !ring_clk;
         ring_toggle_ps += RING_HALF_PS;
       end
       if (clk_toggle_ps == now_ps) begin
+        if (!clk) clk_edge_ps = now_ps;
         clk = !clk;
         if (clk) begin
           clk_toggle_ps += clk_period_ps / 2;
@@ -203,7 +223,6 @@
   longint watchdog_cycles = 3000000;
 
   longint cycle = 0;
-  longint clk_edge_ps = 0;
   longint last_progress = 0;
   bit outputs_defined = 1'b0;
   logic reset_past1 = 1'b1;
@@ -250,6 +269,14 @@
   bit feed_enable = 1'b0;
   int stray_beat = -1;
   bit stray_stream = 1'b0;
+  bit refused_enable = 1'b0;
+  bit refused_driven = 1'b0;
+  logic [63:0] refused_word = '0;
+  int refused_offers = 0;
+  placement_t planned[$];
+  int clipped_unit = -1;
+  int clipped_sent = 0;
+  longint command_lead_ps = 0;
 
   logic [73:0] chain_model = CHAIN_DEFAULT;
   logic [73:0] chain_known = '0;
@@ -293,10 +320,6 @@
     return $sformatf("case %s CU %0d", cases[case_id].name, cu);
   endfunction
 
-  function automatic longint now_ps();
-    return longint'($realtime * 1000.0 + 0.5);
-  endfunction
-
   // random numbers
   function automatic int unsigned next_random(input int unsigned state);
     int unsigned value = state;
@@ -404,6 +427,7 @@
             fail($sformatf("%s.exp.hex has fewer decisions than the CUs of its case", base));
           end
           beat.starts_cu = 1'b1;
+          beat.error = beat.data[8:2] > 7'(QP_MAX);
           beat.expected = decision_slots[entry.decisions];
           entry.decisions++;
           left = (8 << beat.data[1:0]) * (8 << beat.data[1:0]) / 4;
@@ -467,6 +491,7 @@
     item.expected = '0;
     item.alternative = '0;
     item.has_alternative = 1'b0;
+    item.unlike = 1'b0;
     for (int i = 0; i < cases[id].count; i++) begin
       item.beat = cases[id].first + i;
       play.push_back(item);
@@ -482,6 +507,7 @@
     item.expected = expected;
     item.alternative = alternative;
     item.has_alternative = has_alternative;
+    item.unlike = 1'b0;
     for (int i = 0; i < units[index].length; i++) begin
       item.beat = units[index].first + i;
       play.push_back(item);
@@ -512,6 +538,61 @@
     item.expected = '0;
     item.alternative = '0;
     item.has_alternative = 1'b0;
+    item.unlike = 1'b0;
+    play.push_back(item);
+  endtask
+
+  // A case's CU sent under another QP, with its decision from the case file. The first
+  // flagged residual beats go with res_hdr high, as header beats inside the CU.
+  task automatic append_variant(input int unit, input int qp, input int flagged, input bit unlike);
+    beat_t beat;
+    play_t item;
+    beat = beats[units[unit].first];
+    item.segment = 0;
+    item.override = 1'b1;
+    item.probe = 1'b0;
+    item.expected = beat.expected;
+    item.alternative = beat.expected;
+    item.has_alternative = 1'b0;
+    item.unlike = unlike;
+    beat.data[8:2] = 7'(qp);
+    beat.error = qp > QP_MAX;
+    if (beat.error) clipped_sent++;
+    item.beat = beats.size();
+    beats.push_back(beat);
+    play.push_back(item);
+    for (int i = 1; i < units[unit].length; i++) begin
+      item.beat = units[unit].first + i;
+      if (i <= flagged) begin
+        beat = beats[item.beat];
+        beat.kind = 4'd1;
+        beat.error = 1'b1;
+        item.beat = beats.size();
+        beats.push_back(beat);
+      end
+      play.push_back(item);
+    end
+  endtask
+
+  // a case's header with size code 3 and another QP
+  task automatic append_rejected(input int unit, input int qp);
+    beat_t beat;
+    play_t item;
+    beat = beats[units[unit].first];
+    beat.data[1:0] = 2'd3;
+    beat.data[8:2] = 7'(qp);
+    beat.starts_cu = 1'b0;
+    beat.error = 1'b1;
+    beat.expected = '0;
+    item.beat = beats.size();
+    item.segment = 0;
+    item.override = 1'b0;
+    item.probe = 1'b0;
+    item.expected = '0;
+    item.alternative = '0;
+    item.has_alternative = 1'b0;
+    item.unlike = 1'b0;
+    beats.push_back(beat);
     play.push_back(item);
   endtask
 
@@ -564,6 +645,7 @@
       entry.expected = item.override ? item.expected : beat.expected;
       entry.alternative = item.override ? item.alternative : beat.expected;
       entry.has_alternative = item.override && item.has_alternative;
+      entry.unlike = item.override && item.unlike;
       entry.probe = item.probe;
       entry.case_id = beat.case_id;
       entry.cu = beat.cu;
@@ -595,7 +677,12 @@
     end
     entry = pending.pop_front();
     alternative = 1'b0;
-    if (word !== entry.expected) begin
+    if (entry.unlike) begin
+      if (word[63:54] !== entry.expected[63:54] || word === entry.expected) begin
+        fail($sformatf("decision for %s sent at QP %0d is %s, where its tag and size and a decision other than QP %0d's %s were expected",
+                       cu_name(entry.case_id, entry.cu), QP_MAX - 1, describe(word), QP_MAX, describe(entry.expected)));
+      end
+    end else if (word !== entry.expected) begin
       if (entry.has_alternative && word === entry.alternative) begin
         alternative = 1'b1;
       end else if (entry.has_alternative) begin
@@ -639,9 +726,9 @@
     logic reset_now;
     reset_now = rst_n;
     cycle++;
-    clk_edge_ps = now_ps();
     if (outputs_defined) check_ports();
-    if (beat_offered && res_valid === 1'b1 && res_ready === 1'b1) take_beat();
+    if (refused_driven) refused_offers++;
+    if (beat_offered && !refused_driven && res_valid === 1'b1 && res_ready === 1'b1) take_beat();
     if (outputs_defined && dec_valid === 1'b1) begin
       if (!offer_open) begin
         offer_open = 1'b1;
@@ -716,6 +803,20 @@
         end
       end
     end
+
+    // A header that must not transfer replaces the offer for each edge at which res_ready
+    // or rst_n is low, and the waiting beat is offered again when res_ready is high.
+    refused_driven = refused_enable && (res_ready !== 1'b1 || rst_n !== 1'b1);
+    if (refused_driven) begin
+      res_valid = 1'b1;
+      res_hdr = 1'b1;
+      res_data = refused_word;
+    end else if (refused_enable && beat_offered) begin
+      beat = beats[play[0].beat];
+      res_valid = 1'b1;
+      res_hdr = beat.kind == 4'd1;
+      res_data = beat.data;
+    end
   endtask
 
   initial begin : core_side
@@ -931,6 +1032,13 @@
   endtask
 
   // waits
+  task automatic wait_sent();
+    while (play.size() > 0 || beat_offered) begin
+      serve_settings();
+      clk_step();
+    end
+  endtask
+
   task automatic wait_idle();
     while (play.size() > 0 || beat_offered || pending.size() > 0) begin
       serve_settings();
@@ -1434,36 +1542,60 @@
   // status counters
 
   // A capture whose command is taken by a ring edge at a known time. first_edge is the
-  // cycle of the first clk edge after that ring edge. One error, or the first edge of a
-  // core reset, can be placed at an offset from it.
-  task automatic timed_capture(input bit place_error, input bit place_reset, input int offset, input int reset_length,
+  // cycle of the first clk edge after that ring edge. The planned beats, or the first
+  // edge of a core reset, are placed at offsets from it. The command waits more ring
+  // cycles when clk is slow, so that the earliest offset is still ahead.
+  task automatic timed_capture(input bit place_reset, input int reset_offset, input int reset_length,
                                output longint first_edge);
     longint command_ps;
     longint last_edge;
+    int lead;
+    int earliest;
+    int latest;
+    placement_t placed[$];
+    placed = planned;
+    planned.delete();
+    earliest = place_reset ? reset_offset : 0;
+    latest = 0;
+    foreach (placed[i]) begin
+      if (placed[i].offset < earliest) earliest = placed[i].offset;
+      if (placed[i].offset > latest) latest = placed[i].offset;
+    end
+    lead = 2 + 8 * clk_period_ps / (2 * RING_HALF_PS);
     ring_align();
-    command_ps = now_ps() - RING_DRIVE_PS + 4 * RING_HALF_PS;
+    command_ps = ring_edge_ps + 2 * RING_HALF_PS * lead;
     capture_begin();
     first_edge = -1;
     fork
       begin
-        ring_align();
+        repeat (lead - 1) ring_align();
         ring_capture = 1'b1;
         ring_align();
         ring_capture = 1'b0;
-        if (now_ps() - RING_DRIVE_PS != command_ps) fail("the capture command was not taken at the planned ring edge");
+        if (ring_edge_ps != command_ps) fail("the capture command was not taken at the planned ring edge");
         ring_wait(command_wait);
       end
       begin
         clk_step();
         first_edge = cycle + (command_ps - clk_edge_ps) / clk_period_ps + 1;
-        last_edge = first_edge + (offset > 0 ? offset : 0) + 3;
+        command_lead_ps = clk_edge_ps + (first_edge - cycle) * clk_period_ps - command_ps;
+        if (first_edge + earliest - 1 < cycle) fail($sformatf("offset %0d lies before the capture was planned", earliest));
+        last_edge = first_edge + latest + 3;
         while (cycle < last_edge) begin
           if (cycle == first_edge && (clk_edge_ps <= command_ps || clk_edge_ps - clk_period_ps > command_ps)) begin
             fail($sformatf("clk edge %0d at %0d ps is not the first after the ring edge at %0d ps", cycle, clk_edge_ps,
                            command_ps));
           end
-          if (place_error && cycle == first_edge + offset - 1) append_stray();
-          if (place_reset && cycle == first_edge + offset - 1) begin
+          foreach (placed[i]) begin
+            if (cycle == first_edge + placed[i].offset - 1) begin
+              case (placed[i].kind)
+                PLACE_STRAY: append_stray();
+                PLACE_REJECTED: append_rejected(clipped_unit, 127);
+                default: append_variant(clipped_unit, clipped_sent % 2 == 0 ? QP_MAX + 1 : 127, placed[i].flagged, 1'b0);
+              endcase
+            end
+          end
+          if (place_reset && cycle == first_edge + reset_offset - 1) begin
             core_reset_now(reset_length);
           end else begin
             clk_step();
@@ -1471,6 +1603,20 @@
         end
       end
     join
+    foreach (placed[i]) begin
+      if (errors_between(first_edge + placed[i].offset, first_edge + placed[i].offset + 1) != 1) begin
+        fail($sformatf("the error planned at offset %0d was not taken at clk edge %0d", placed[i].offset,
+                       first_edge + placed[i].offset));
+      end
+    end
+  endtask
+
+  task automatic place(input int offset, input int kind, input int flagged);
+    placement_t item;
+    item.offset = offset;
+    item.kind = kind;
+    item.flagged = flagged;
+    planned.push_back(item);
   endtask
 
   task automatic require_exact_count(input string where);
@@ -1493,37 +1639,57 @@
     int prior;
     int in_hold;
     int id;
+    int edges_case;
     int small_units[$];
+    int qp_units[3];
+    int qp_values[4];
     int decision_reads[3];
     int stream_reads[3];
     int stream_sum;
+    int expected_errors;
     longint stream_errors;
     longint driven_start;
     longint first_edge;
     longint split_edge;
     longint previous_split;
+    longint leads[$];
     logic [31:0] counts_before;
     logic [31:0] expected;
     int reset_offsets[3];
     int reset_lengths[3];
     string reset_names[3];
+    string kinds;
     int captures;
 
     captures = 0;
 
+    // CUs of QP 79 at sizes 0 to 2, sent under other QPs
+    load_case("qp_edges", edges_case);
+    qp_units = '{-1, -1, -1};
+    for (int u = cases[edges_case].first_unit; u < cases[edges_case].first_unit + cases[edges_case].units; u++) begin
+      if (beats[units[u].first].data[8:2] == 7'(QP_MAX) && units[u].settings === SETTINGS_DEFAULT
+          && !units[u].has_settings) begin
+        qp_units[int'(beats[units[u].first].data[1:0])] = u;
+      end
+    end
+    if (qp_units[0] < 0 || qp_units[1] < 0 || qp_units[2] < 0) begin
+      fail("qp_edges lacks a CU of QP 79 under the default settings at each size");
+      return;
+    end
+    clipped_unit = qp_units[0];
+
     // single errors swept across the capture edge
     require_exact_count("before the sweep");
     for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
       prior = errors_seen;
       error_cycles.delete();
-      timed_capture(1'b1, 1'b0, offset, 0, first_edge);
+      place(offset, PLACE_STRAY, 0);
+      timed_capture(1'b0, 0, 0, first_edge);
       capture_end(1'b1);
       captures++;
       chain_model[31:0] = hold_model;
       chain_known[31:0] = hold_known;
-      if (error_cycles.size() != 1 || error_cycles[0] != first_edge + offset) begin
-        fail($sformatf("the error of offset %0d was not taken at clk edge %0d", offset, first_edge + offset));
-      end
+      if (error_cycles.size() != 1) fail($sformatf("the capture of offset %0d saw %0d errors taken", offset, error_cycles.size()));
       ring_shift_in(chain_model);
       require_exact_count($sformatf("after the capture of offset %0d", offset));
       in_hold = int'(status_read[31:16]) - prior;
@@ -1548,7 +1714,79 @@
     $display("status: capture edge at offset %0d, and errors counted before it, at it and after it each appeared once",
              first_after + 1);
 
+    // clipped headers swept alike, each counted on the side of the edge that a residual
+    // beat of the same offset was
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      wait_sent();
+      require_exact_count($sformatf("before the clipped header of offset %0d", offset));
+      prior = errors_seen;
+      error_cycles.delete();
+      place(offset, PLACE_CLIPPED, 0);
+      timed_capture(1'b0, 0, 0, first_edge);
+      capture_end(1'b1);
+      captures++;
+      chain_model[31:0] = hold_model;
+      chain_known[31:0] = {16'h0, hold_known[15:0]};
+      ring_shift_in(chain_model);
+      in_hold = int'(status_read[31:16]) - prior;
+      if (in_hold != (offset < first_after ? 1 : 0)) begin
+        fail($sformatf("a clipped header taken at offset %0d added %0d to the captured count, where a residual beat taken there adds %0d",
+                       offset, in_hold, offset < first_after ? 1 : 0));
+      end
+      $display("status: clipped header taken at offset %0d: %s", offset,
+               in_hold == 1 ? "in the captured count" : "in the count after the capture");
+    end
+
+    // Errors counted at c - 1, c and c + 1, with a clipped header in one of them, at every
+    // phase of clk against the ring edge that takes the command. The header beat inside
+    // the clipped CU falls wherever the CU's residual beats are admitted.
+    for (int phase = 0; phase < PHASES; phase++) begin
+      wait_sent();
+      clk_align_ps = phase * 2 * RING_HALF_PS / PHASES;
+      clk_wait(3);
+      require_exact_count($sformatf("before the capture of phase %0d", phase));
+      prior = errors_seen;
+      error_cycles.delete();
+      case (phase % 3)
+        0: begin
+          place(first_after - 1, PLACE_CLIPPED, 1);
+          kinds = "clipped header, header beat inside its CU";
+        end
+        1: begin
+          place(first_after - 1, PLACE_STRAY, 0);
+          place(first_after, PLACE_CLIPPED, 1);
+          kinds = "residual beat, clipped header, header beat inside its CU";
+        end
+        default: begin
+          place(first_after - 1, PLACE_STRAY, 0);
+          place(first_after, PLACE_REJECTED, 0);
+          place(first_after + 1, PLACE_CLIPPED, 0);
+          kinds = "residual beat, size code 3 with QP 127, clipped header";
+        end
+      endcase
+      timed_capture(1'b0, 0, 0, first_edge);
+      capture_end(1'b1);
+      captures++;
+      split_edge = first_edge + first_after;
+      if (leads.find_first_index(x) with (x == command_lead_ps) .size() == 0) leads.push_back(command_lead_ps);
+      chain_model[31:0] = hold_model;
+      chain_known[31:0] = {16'h0, hold_known[15:0]};
+      ring_shift_in(chain_model);
+      if (int'(status_read[31:16]) != prior + errors_between(0, split_edge)) begin
+        fail($sformatf("a capture with its first clk edge %0d ps after the command read %0d errors, but %0d were counted before its edge (%s)",
+                     command_lead_ps, status_read[31:16], prior + errors_between(0, split_edge), kinds));
+      end
+    end
+    leads.sort();
+    $display("status: %0d captures with errors at c - 1, c and c + 1 read exactly, the first clk edge %0d to %0d ps after the command at %0d phases",
+             PHASES, leads[0], leads[leads.size() - 1], leads.size());
+
     // a stream of errors across two captures
+    wait_idle();
+    ring_align();
+    ring_command(1'b0, 1'b1);
+    captures++;
+    ring_shift_in(chain_model);
     require_exact_count("before the stream");
     error_cycles.delete();
     driven_start = errors_driven;
@@ -1557,7 +1795,7 @@
     stray_stream = 1'b1;
     clk_wait(16);
     for (int i = 0; i < 2; i++) begin
-      timed_capture(1'b0, 1'b0, 0, 0, first_edge);
+      timed_capture(1'b0, 0, 0, first_edge);
       capture_end(1'b1);
       captures++;
       if (hold_window == 0) fail("no error was taken during a capture in the stream");
@@ -1588,25 +1826,31 @@
     $display("status: a stream of %0d errors across two captures read %0d + %0d + %0d", stream_errors,
              stream_reads[0], stream_reads[1], stream_reads[2]);
 
-    // saturation, and a capture while saturated
+    // saturation, clipped headers while saturated, and a capture with a clipped header at its edge
     require_exact_count("before the saturating stream");
     if (errors_seen != 0) fail("the error count is not 0 before the saturating stream");
     error_cycles.delete();
     driven_start = errors_driven;
     stray_stream = 1'b1;
     while (errors_driven - driven_start < longint'(COUNT_LIMIT + SATURATION_EXTRA)) clk_step();
-    timed_capture(1'b0, 1'b0, 0, 0, first_edge);
+    stray_stream = 1'b0;
+    wait_sent();
+    append_variant(clipped_unit, 127, 1, 1'b0);
+    append_rejected(clipped_unit, QP_MAX + 1);
+    append_variant(clipped_unit, QP_MAX + 1, 0, 1'b0);
+    wait_sent();
+    place(first_after - 1, PLACE_STRAY, 0);
+    place(first_after, PLACE_CLIPPED, 1);
+    timed_capture(1'b0, 0, 0, first_edge);
     capture_end(1'b1);
     captures++;
-    stray_stream = 1'b0;
     split_edge = first_edge + first_after;
-    if (errors_between(split_edge, split_edge + 1) != 1) fail("the saturating stream had no error counted at the capture edge");
     chain_model[31:0] = hold_model;
     chain_known[31:0] = {16'h0, hold_known[15:0]};
     ring_shift_in(chain_model);
     if (status_read[31:16] !== 16'(COUNT_LIMIT)) begin
-      fail($sformatf("a capture after %0d errors read %0d, not the saturated %0d", errors_between(0, split_edge),
-                     status_read[31:16], COUNT_LIMIT));
+      fail($sformatf("a capture after %0d errors, the last ones from clipped headers, read %0d, not the saturated %0d",
+                     errors_between(0, split_edge), status_read[31:16], COUNT_LIMIT));
     end
     wait_idle();
     clk_wait(4);
@@ -1615,12 +1859,43 @@
     captures++;
     ring_shift_in(chain_model);
     if (int'(status_read[31:16]) != errors_between(split_edge, cycle)) begin
-      fail($sformatf("after a capture at 65,535 the count read %0d, but %0d errors were counted from its edge on",
+      fail($sformatf("after a capture at 65,535 with a clipped header at its edge the count read %0d, but %0d errors were counted from its edge on",
                      status_read[31:16], errors_between(split_edge, cycle)));
     end
     $display("status: %0d errors read 65535 at a capture, and the %0d counted from its edge on read %0d",
              errors_between(0, split_edge), errors_between(split_edge, cycle), status_read[31:16]);
 
+    // each QP and size code in a capture of its own, while a header is offered in every
+    // cycle with res_ready low
+    require_exact_count("before the QP headers");
+    qp_values = '{QP_MAX - 1, QP_MAX, QP_MAX + 1, 127};
+    refused_word = beats[units[qp_units[1]].first].data;
+    refused_word[8:2] = 7'd127;
+    refused_offers = 0;
+    refused_enable = 1'b1;
+    for (int size = 0; size < 4; size++) begin
+      for (int q = 0; q < 4; q++) begin
+        if (size < 3) append_variant(qp_units[size], qp_values[q], 0, qp_values[q] < QP_MAX);
+        else append_rejected(qp_units[0], qp_values[q]);
+        wait_sent();
+        ring_align();
+        ring_command(1'b0, 1'b1);
+        captures++;
+        chain_known[31:16] = '0;
+        ring_shift_in(chain_model);
+        expected_errors = size == 3 || qp_values[q] > QP_MAX ? 1 : 0;
+        if (int'(status_read[31:16]) != expected_errors) begin
+          fail($sformatf("a header with size code %0d and QP %0d counted %0d protocol errors, not %0d (%0d headers offered while res_ready was low)",
+                         size, qp_values[q], status_read[31:16], expected_errors, refused_offers));
+        end
+      end
+    end
+    wait_idle();
+    refused_enable = 1'b0;
+    if (refused_offers == 0) fail("no header was offered while res_ready was low");
+    $display("status: headers of QP 78, 79, 80 and 127 at size codes 0 to 3 counted 0, 0, 1 and 1 at sizes 0 to 2, and 1 at size code 3, with %0d headers of QP 127 offered while res_ready was low",
+             refused_offers);
+
     // decisions around captures
     load_case("reuse", id);
     for (int u = cases[id].first_unit; u < cases[id].first_unit + cases[id].units; u++) begin
@@ -1685,7 +1960,7 @@
       clk_wait(4);
       require_exact_count("before a core reset");
       counts_before = {errors_seen[15:0], decisions_seen[15:0]};
-      timed_capture(1'b0, 1'b1, reset_offsets[i], reset_lengths[i], first_edge);
+      timed_capture(1'b1, reset_offsets[i], reset_lengths[i], first_edge);
       capture_end(1'b1);
       captures++;
       expected = reset_offsets[i] <= first_after ? 32'h0 : counts_before;
@@ -1700,10 +1975,18 @@
                reset_names[i], status_read[31:16], status_read[15:0], counts_before[31:16], counts_before[15:0]);
     end
 
-    // errors counted up to a core reset with no capture in it, then a fresh count
+    // errors counted up to a core reset with no capture in it, then a fresh count; a
+    // clipped 8x8 header is offered in every cycle of the reset and the cycle after it
     repeat (5) append_stray();
     wait_idle();
+    refused_word = beats[units[clipped_unit].first].data;
+    refused_word[8:2] = 7'd127;
+    refused_offers = 0;
+    refused_enable = 1'b1;
     core_reset(4);
+    clk_wait(2);
+    refused_enable = 1'b0;
+    if (refused_offers < 5) fail($sformatf("a clipped header was offered at %0d edges of a core reset, not 5", refused_offers));
     repeat (4) append_stray();
     append_unit(small_units[0], 0, 1'b0, '0, '0, 1'b0);
     wait_idle();
@@ -1717,9 +2000,86 @@
       fail($sformatf("after a core reset the counts read %0d errors and %0d decisions, not 4 and 1", status_read[31:16],
                      status_read[15:0]));
     end
-    $display("status: after a core reset the counts restarted: %0d errors, %0d decisions", status_read[31:16],
-             status_read[15:0]);
-    $display("status: %0d captures, %0d protocol errors sent", captures, errors_driven);
+    $display("status: after a core reset with a clipped header offered at %0d edges, the counts restarted: %0d errors, %0d decisions",
+             refused_offers, status_read[31:16], status_read[15:0]);
+    $display("status: %0d captures, %0d protocol errors sent, %0d clipped headers", captures, errors_driven, clipped_sent);
+  endtask
+
+  // decision count across its wrap
+  task automatic read_decisions(input string when);
+    ring_align();
+    ring_command(1'b0, 1'b1);
+    if (!capture_quiet) fail($sformatf("a decision moved during the quiet capture %s", when));
+    ring_shift_in(chain_model);
+    if (status_read[15:0] !== 16'(decisions_seen)) begin
+      fail($sformatf("the decision count read %0d %s, after %0d decisions, not %0d", status_read[15:0], when,
+                     decisions_seen, 16'(decisions_seen)));
+    end
+    $display("wrap: the decision count read %0d %s, after %0d decisions", status_read[15:0], when, decisions_seen);
+  endtask
+
+  task automatic hold_next_decision(input int unit);
+    set_ready(0);
+    append_unit(unit, 0, 1'b0, '0, '0, 1'b0);
+    wait_event(4, 20000);
+    if (!offer_open) fail("a held decision was not offered within 20000 cycles");
+  endtask
+
+  task automatic test_wrap();
+    int id;
+    int sent;
+    int next_read;
+    int stream[$];
+    load_case("workload8", id);
+    for (int u = 0; u < cases[id].units; u++) stream.push_back(cases[id].first_unit + u);
+    sent = 0;
+    next_read = 8192;
+
+    // 8x8 CUs back to back, with a capture in traffic at every 8,192 decisions
+    while (sent < WRAP_DECISIONS - 3) begin
+      if (play.size() < 8) begin
+        append_unit(stream[sent % stream.size()], 0, 1'b0, '0, '0, 1'b0);
+        sent++;
+      end
+      clk_step();
+      if (decisions_seen >= next_read) begin
+        ring_align();
+        ring_command(1'b0, 1'b1);
+        ring_shift_in(chain_model);
+        $display("wrap: a capture in traffic read %0d decisions, with %0d to %0d taken", status_read[15:0],
+                 hold_decisions_low, hold_decisions_high);
+        next_read += 8192;
+      end
+    end
+    wait_idle();
+    read_decisions("just before the wrap");
+
+    // a held decision across a capture, then taken
+    hold_next_decision(stream[0]);
+    read_decisions("with the next decision held");
+    set_ready(100);
+    wait_idle();
+    read_decisions("at 65,535");
+
+    // the wrap inside a capture handshake
+    hold_next_decision(stream[1]);
+    ring_align();
+    fork
+      ring_command(1'b0, 1'b1);
+      begin
+        @(posedge ring_clk);
+        clk_wait(2);
+        set_ready(100);
+      end
+    join
+    ring_shift_in(chain_model);
+    $display("wrap: a capture with the wrapping decision taken in its handshake read %0d", status_read[15:0]);
+    wait_idle();
+    read_decisions("just after the wrap");
+    append_unit(stream[2], 0, 1'b0, '0, '0, 1'b0);
+    wait_idle();
+    read_decisions("one decision after the wrap");
+    check_status();
   endtask
 
   initial begin : run_test
@@ -1777,6 +2137,10 @@
         check_status();
       end
       "status": test_status();
+      "wrap": begin
+        if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles)) watchdog_cycles = 45000000;
+        test_wrap();
+      end
       "edges": begin
         split_names("qp_edges,extremes");
         test_cases();
