`timescale 1ns / 1ps

module tb;

  localparam int LANES = tse_pkg::LANES;
  localparam int RECORD_SLOTS = 1 << 18;
  localparam int DECISION_SLOTS = 1 << 16;
  localparam int STALL_LIMIT = 40000;
  localparam int RING_START_PS = 1700;
  localparam int RING_HALF_PS = 2500;
  localparam int RING_DRIVE_PS = 1250;
  localparam int CONTROL_PS = 100;
  localparam int DRIVE_PS = 200;
  localparam int RING_COMMAND_WAIT = 12;
  localparam int CHAIN_BITS = 74;
  localparam int CAPTURE_SHIFTS = RING_COMMAND_WAIT + 1 + CHAIN_BITS;
  localparam logic [41:0] SETTINGS_DEFAULT = {8'd43, 8'd43, 8'd43, 18'h3ffff};
  localparam logic [73:0] CHAIN_DEFAULT = {SETTINGS_DEFAULT, 32'h0};
  localparam real LATENCY16_LIMIT = 2.0 * 12800.0 / LANES + 40.0;
  localparam real LATENCY32_LIMIT = 2.0 * 102400.0 / LANES + 40.0;

  // figures of the specification, which a run may meet or beat
  localparam int FIGURE_LANES = 12;
  localparam real CU16_CYCLES_FIGURE = 1049.0;
  localparam real CU32_CYCLES_FIGURE = 8217.0;
  localparam real CU8_CYCLES_FIGURE = 609.0;
  localparam real MIXED_CYCLES_FIGURE = 3273.0;
  localparam real CU8_LATENCY_FIGURE = 740.0;
  localparam real CU16_LATENCY_FIGURE = 2034.0;
  localparam real CU32_LATENCY_FIGURE = 12089.0;

  typedef struct {
    logic [3:0] kind;
    logic [63:0] data;
    bit boundary;
    bit starts_cu;
    bit ends_cu;
    bit error;
    logic [63:0] expected;
    int case_id;
    int cu;
  } beat_t;

  typedef struct {
    string name;
    int first;
    int count;
    int decisions;
    int errors;
    int first_unit;
    int units;
  } case_t;

  typedef struct {
    int first;
    int length;
    logic [41:0] settings;
    bit has_settings;
  } unit_t;

  typedef struct {
    int beat;
    int segment;
    bit override;
    bit probe;
    logic [63:0] expected;
    logic [63:0] alternative;
    bit has_alternative;
  } play_t;

  typedef struct {
    logic [63:0] expected;
    logic [63:0] alternative;
    bit has_alternative;
    bit probe;
    int case_id;
    int cu;
    int segment;
    int size;
    longint last_cycle;
  } pending_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic res_valid = 1'b0;
  logic res_hdr = 1'b0;
  logic [63:0] res_data = '0;
  logic res_ready;
  logic dec_valid;
  logic [63:0] dec_data;
  logic dec_ready = 1'b0;
  logic ring_si = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_so;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  tse dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .res_valid(res_valid),
    .res_hdr(res_hdr),
    .res_data(res_data),
    .res_ready(res_ready),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_ready(dec_ready),
    .ring_si(ring_si),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_capture(ring_capture),
    .ring_so(ring_so),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 0.889;
  int clk_period_ps = 889;
  int clk_align_ps = -1;

  // One process drives both clocks, so that edges that coincide are one event and each
  // domain samples the other's registers before they change, as a synchronizer's first
  // stage does when it misses. A new alignment stretches one low phase of clk, so that
  // its next rising edge lands exactly clk_align_ps after a rising edge of ring_clk.
  initial begin : clocks
    longint now_ps;
    longint next_ps;
    longint clk_toggle_ps;
    longint ring_toggle_ps;
    longint ring_edges;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    end
    now_ps = 0;
    clk_toggle_ps = clk_period_ps - clk_period_ps / 2;
    ring_toggle_ps = RING_START_PS;
    forever begin
      next_ps = clk_toggle_ps < ring_toggle_ps ? clk_toggle_ps : ring_toggle_ps;
      #((next_ps - now_ps) * 1ps);
      now_ps = next_ps;
      if (ring_toggle_ps == now_ps) begin
        ring_clk = !ring_clk;
        ring_toggle_ps += RING_HALF_PS;
      end
      if (clk_toggle_ps == now_ps) begin
        clk = !clk;
        if (clk) begin
          clk_toggle_ps += clk_period_ps / 2;
        end else if (clk_align_ps >= 0) begin
          next_ps = now_ps + clk_period_ps - clk_period_ps / 2 - RING_START_PS - clk_align_ps;
          ring_edges = (next_ps + 2 * RING_HALF_PS - 1) / (2 * RING_HALF_PS);
          clk_toggle_ps = RING_START_PS + clk_align_ps + ring_edges * 2 * RING_HALF_PS;
          clk_align_ps = -1;
        end else begin
          clk_toggle_ps += clk_period_ps - clk_period_ps / 2;
        end
      end
    end
  end

  // bench state
  beat_t beats[$];
  case_t cases[$];
  unit_t units[$];
  play_t play[$];
  pending_t pending[$];

  longint decision_cycle[$];
  int decision_segment[$];
  int decision_size[$];
  int decision_case[$];
  int decision_cu[$];
  longint decision_latency[$];

  logic [67:0] record_slots [RECORD_SLOTS];
  logic [63:0] decision_slots [DECISION_SLOTS];
  logic [31:0] count_slot [1];

  string test_name = "workload";
  string case_names[$];
  int unsigned seed = 1;
  int unsigned traffic_state = 32'h1234_5679;
  int unsigned ready_state = 32'h0bad_cafe;
  int unsigned test_state = 32'h5eed_0001;
  int max_failures = 1;
  int command_wait = RING_COMMAND_WAIT;
  int failures = 0;
  longint watchdog_cycles = 3000000;

  longint cycle = 0;
  longint last_progress = 0;
  bit outputs_defined = 1'b0;
  logic reset_past1 = 1'b1;
  logic reset_past2 = 1'b1;
  int core_resets = 0;
  bit last_defined = 1'b0;
  logic last_dec_valid = 1'b0;
  logic last_dec_ready = 1'b0;
  logic [63:0] last_dec_data = '0;
  bit offer_open = 1'b0;
  longint offer_cycle = 0;
  bit outputs_held = 1'b0;
  logic held_res_ready = 1'b0;
  logic held_dec_valid = 1'b0;
  logic [63:0] held_dec_data = '0;
  bit ring_so_held = 1'b0;
  logic held_ring_so = 1'b0;

  longint header_event = -1;
  longint end_event = -1;
  longint stall_event = -1;

  int decisions_seen = 0;
  int errors_seen = 0;
  int decisions_total = 0;
  int beats_taken = 0;
  int probes_done = 0;
  bit probe_took_alternative = 1'b0;

  bit beat_offered = 1'b0;
  bit settings_request = 1'b0;
  bit settings_done = 1'b0;
  int valid_percent = 100;
  int ready_percent = 100;
  int stall_cycles = 0;
  int ready_run = 0;
  bit ready_level = 1'b1;

  int feed_units[$];
  int feed_next = 0;
  bit feed_enable = 1'b0;

  logic [73:0] chain_model = CHAIN_DEFAULT;
  logic [73:0] chain_known = '0;
  bit ring_defined = 1'b0;
  logic ring_past1 = 1'b1;

  // failures
  task automatic fail(input string reason);
    failures++;
    $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    if (failures >= max_failures) begin
      $fatal(1, "bench stopped after %0d failures", failures);
    end
  endtask

  function automatic string describe(input logic [63:0] word);
    return $sformatf("%016h (tag %02h size %0d found %0d index %0d cost %012h)",
                     word, word[63:56], word[55:54], word[53], word[52:48], word[47:0]);
  endfunction

  function automatic string cu_name(input int case_id, input int cu);
    if (case_id < 0 || case_id >= cases.size()) return $sformatf("CU %0d", cu);
    return $sformatf("case %s CU %0d", cases[case_id].name, cu);
  endfunction

  // random numbers
  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic int traffic_below(input int limit);
    traffic_state = next_random(traffic_state);
    return int'(traffic_state % limit);
  endfunction

  function automatic int ready_below(input int limit);
    ready_state = next_random(ready_state);
    return int'(ready_state % limit);
  endfunction

  function automatic int test_below(input int limit);
    test_state = next_random(test_state);
    return int'(test_state % limit);
  endfunction

  function automatic logic [63:0] traffic_word();
    logic [63:0] word;
    word[31:0] = 32'(traffic_below(32'h7fff_ffff)) ^ (traffic_state << 1);
    word[63:32] = 32'(traffic_below(32'h7fff_ffff)) ^ (traffic_state << 3);
    return word;
  endfunction

  // case files
  task automatic load_case(input string name, output int id);
    string base;
    int handle;
    case_t entry;
    unit_t unit;
    beat_t beat;
    logic [67:0] record;
    logic [41:0] settings;
    int expected_count;
    int left;
    int cu;
    int open_unit;

    base = {"tests/cases/", name};
    handle = $fopen({base, ".in.hex"}, "r");
    if (handle == 0) fail($sformatf("cannot read %s.in.hex", base));
    else $fclose(handle);
    handle = $fopen({base, ".exp.hex"}, "r");
    if (handle == 0) fail($sformatf("cannot read %s.exp.hex", base));
    else $fclose(handle);
    handle = $fopen({base, ".count.hex"}, "r");
    if (handle == 0) fail($sformatf("cannot read %s.count.hex", base));
    else $fclose(handle);

    foreach (record_slots[i]) record_slots[i] = '1;
    foreach (decision_slots[i]) decision_slots[i] = '1;
    count_slot[0] = '1;
    $readmemh({base, ".in.hex"}, record_slots);
    $readmemh({base, ".exp.hex"}, decision_slots);
    $readmemh({base, ".count.hex"}, count_slot);
    expected_count = int'(count_slot[0]);
    if ($isunknown(count_slot[0]) || count_slot[0] == '1 || expected_count > DECISION_SLOTS) begin
      fail($sformatf("%s.count.hex holds no count", base));
      expected_count = 0;
    end

    id = cases.size();
    entry.name = name;
    entry.first = beats.size();
    entry.count = 0;
    entry.decisions = 0;
    entry.errors = 0;
    entry.first_unit = units.size();
    entry.units = 0;

    settings = SETTINGS_DEFAULT;
    left = 0;
    cu = 0;
    open_unit = -1;
    for (int i = 0; i < RECORD_SLOTS; i++) begin
      record = record_slots[i];
      if (record === '1) break;
      if (i == RECORD_SLOTS - 1) fail($sformatf("%s.in.hex has more than %0d records", base, RECORD_SLOTS - 1));
      if ($isunknown(record) || record[67:64] > 4'd2) begin
        fail($sformatf("%s.in.hex record %0d is not a residual, header or configuration", base, i));
        break;
      end
      beat.kind = record[67:64];
      beat.data = record[63:0];
      beat.boundary = (left == 0);
      beat.starts_cu = 1'b0;
      beat.ends_cu = 1'b0;
      beat.error = 1'b0;
      beat.expected = '0;
      beat.case_id = id;
      beat.cu = cu;
      if (beat.kind == 4'd2) begin
        settings = beat.data[41:0];
        if (open_unit >= 0) units[open_unit].has_settings = 1'b1;
      end else if (left == 0) begin
        if (beat.kind == 4'd1 && beat.data[1:0] != 2'd3) begin
          if (entry.decisions >= expected_count) begin
            fail($sformatf("%s.exp.hex has fewer decisions than the CUs of its case", base));
          end
          beat.starts_cu = 1'b1;
          beat.expected = decision_slots[entry.decisions];
          entry.decisions++;
          left = (8 << beat.data[1:0]) * (8 << beat.data[1:0]) / 4;
          unit.first = beats.size();
          unit.length = left + 1;
          unit.settings = settings;
          unit.has_settings = 1'b0;
          open_unit = units.size();
          units.push_back(unit);
          entry.units++;
        end else begin
          beat.error = 1'b1;
        end
      end else begin
        if (beat.kind == 4'd1) beat.error = 1'b1;
        left--;
        if (left == 0) begin
          beat.ends_cu = 1'b1;
          units[open_unit].length = beats.size() - units[open_unit].first + 1;
          open_unit = -1;
          cu++;
        end
      end
      if (beat.error) entry.errors++;
      beats.push_back(beat);
      entry.count++;
    end
    if (left != 0) fail($sformatf("%s.in.hex ends inside a CU", base));
    if (entry.decisions != expected_count) begin
      fail($sformatf("%s has %0d CUs and %0d expected decisions", base, entry.decisions, expected_count));
    end
    if (expected_count < DECISION_SLOTS && decision_slots[expected_count] !== '1) begin
      fail($sformatf("%s.exp.hex has more words than its count", base));
    end
    cases.push_back(entry);
    $display("case %s: %0d records, %0d decisions, %0d protocol errors", name, entry.count, entry.decisions,
             entry.errors);
  endtask

  task automatic split_names(input string text);
    string name;
    case_names.delete();
    name = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        if (name.len() > 0) case_names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(text[i])};
      end
    end
    if (name.len() > 0) case_names.push_back(name);
  endtask

  // play list
  task automatic append_case(input int id, input int segment);
    play_t item;
    item.segment = segment;
    item.override = 1'b0;
    item.probe = 1'b0;
    item.expected = '0;
    item.alternative = '0;
    item.has_alternative = 1'b0;
    for (int i = 0; i < cases[id].count; i++) begin
      item.beat = cases[id].first + i;
      play.push_back(item);
    end
  endtask

  task automatic append_unit(input int index, input int segment, input bit probe, input logic [63:0] expected,
                             input logic [63:0] alternative, input bit has_alternative);
    play_t item;
    item.segment = segment;
    item.override = probe;
    item.probe = probe;
    item.expected = expected;
    item.alternative = alternative;
    item.has_alternative = has_alternative;
    for (int i = 0; i < units[index].length; i++) begin
      item.beat = units[index].first + i;
      play.push_back(item);
    end
  endtask

  // core clock domain: sample at the edge, drive after it
  task automatic check_ports();
    if (outputs_held) begin
      if (res_ready !== held_res_ready) fail("res_ready changed between edges, after an input changed");
      if (dec_valid !== held_dec_valid) fail("dec_valid changed between edges, after an input changed");
      if (dec_data !== held_dec_data) fail("dec_data changed between edges, after an input changed");
    end
    if (reset_past1 !== 1'b1) begin
      if (res_ready !== 1'b0) fail("res_ready is not low after an edge that samples rst_n low");
      if (dec_valid !== 1'b0) fail("dec_valid is not low after an edge that samples rst_n low");
    end else if (reset_past2 !== 1'b1) begin
      if (res_ready !== 1'b0) fail("res_ready is not low in the first cycle after rst_n rises");
      if (dec_valid !== 1'b0) fail("dec_valid is not low in the first cycle after rst_n rises");
    end
    if ($isunknown(res_ready)) fail("res_ready is unknown");
    if ($isunknown(dec_valid)) fail("dec_valid is unknown");
    if (dec_valid === 1'b1 && $isunknown(dec_data)) fail($sformatf("dec_data %016h is unknown while offered", dec_data));
    if (last_defined && last_dec_valid === 1'b1 && last_dec_ready === 1'b0 && reset_past1 === 1'b1) begin
      if (dec_valid !== 1'b1) begin
        fail($sformatf("dec_valid fell before decision %s was taken", describe(last_dec_data)));
      end else if (dec_data !== last_dec_data) begin
        fail($sformatf("dec_data changed from %016h to %016h while held", last_dec_data, dec_data));
      end
    end
  endtask

  task automatic take_beat();
    play_t item;
    beat_t beat;
    pending_t entry;
    item = play.pop_front();
    beat = beats[item.beat];
    beat_offered = 1'b0;
    last_progress = cycle;
    beats_taken++;
    if (beat.error) errors_seen++;
    if (beat.starts_cu) begin
      entry.expected = item.override ? item.expected : beat.expected;
      entry.alternative = item.override ? item.alternative : beat.expected;
      entry.has_alternative = item.override && item.has_alternative;
      entry.probe = item.probe;
      entry.case_id = beat.case_id;
      entry.cu = beat.cu;
      entry.segment = item.segment;
      entry.size = int'(beat.data[1:0]);
      entry.last_cycle = -1;
      pending.push_back(entry);
      header_event = cycle;
    end
    if (beat.ends_cu) begin
      if (pending.size() == 0) fail($sformatf("last beat of %s without its header", cu_name(beat.case_id, beat.cu)));
      else pending[pending.size() - 1].last_cycle = cycle;
      end_event = cycle;
    end
  endtask

  task automatic take_decision();
    pending_t entry;
    logic [63:0] word;
    bit alternative;
    word = dec_data;
    offer_open = 1'b0;
    last_progress = cycle;
    decisions_seen++;
    decisions_total++;
    if (pending.size() == 0) begin
      fail($sformatf("decision %s arrived with none expected", describe(word)));
      return;
    end
    entry = pending.pop_front();
    alternative = 1'b0;
    if (word !== entry.expected) begin
      if (entry.has_alternative && word === entry.alternative) begin
        alternative = 1'b1;
      end else if (entry.has_alternative) begin
        fail($sformatf("decision mismatch for %s: expected %s or %s, got %s", cu_name(entry.case_id, entry.cu),
                       describe(entry.expected), describe(entry.alternative), describe(word)));
      end else begin
        fail($sformatf("decision mismatch for %s: expected %s, got %s", cu_name(entry.case_id, entry.cu),
                       describe(entry.expected), describe(word)));
      end
    end
    if (entry.last_cycle < 0) begin
      fail($sformatf("decision for %s offered before its last residual beat", cu_name(entry.case_id, entry.cu)));
    end
    decision_cycle.push_back(cycle);
    decision_segment.push_back(entry.segment);
    decision_size.push_back(entry.size);
    decision_case.push_back(entry.case_id);
    decision_cu.push_back(entry.cu);
    decision_latency.push_back(offer_cycle - entry.last_cycle);
    if (entry.probe) begin
      probe_took_alternative = alternative;
      probes_done++;
    end
  endtask

  task automatic reset_taken();
    pending.delete();
    decisions_seen = 0;
    errors_seen = 0;
    offer_open = 1'b0;
    core_resets++;
    beat_offered = 1'b0;
    while (play.size() > 0 && !beats[play[0].beat].boundary) begin
      void'(play.pop_front());
    end
  endtask

  task automatic sample_edge();
    logic reset_now;
    reset_now = rst_n;
    cycle++;
    if (outputs_defined) check_ports();
    if (beat_offered && res_valid === 1'b1 && res_ready === 1'b1) take_beat();
    if (outputs_defined && dec_valid === 1'b1) begin
      if (!offer_open) begin
        offer_open = 1'b1;
        offer_cycle = cycle;
      end
      if (dec_ready === 1'b1) take_decision();
    end
    if (beat_offered && res_valid === 1'b1 && res_ready !== 1'b1) stall_event = cycle;
    last_defined = outputs_defined;
    last_dec_valid = dec_valid;
    last_dec_ready = dec_ready;
    last_dec_data = dec_data;
    if (reset_now !== 1'b1 && reset_past1 === 1'b1) reset_taken();
    reset_past2 = reset_past1;
    reset_past1 = reset_now;
    if (reset_now === 1'b0) outputs_defined = 1'b1;
    if ((play.size() > 0 || pending.size() > 0) && cycle - last_progress > longint'(STALL_LIMIT)) begin
      fail($sformatf("no beat or decision moved for %0d cycles with %0d beats and %0d decisions outstanding",
                     STALL_LIMIT, play.size(), pending.size()));
      last_progress = cycle;
    end
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: the run did not end within %0d cycles", watchdog_cycles);
      $fatal(1, "watchdog");
    end
  endtask

  function automatic logic next_ready();
    if (ready_run == 0) begin
      if (stall_cycles > 0 && offer_open && ready_below(6) == 0) begin
        ready_level = 1'b0;
        ready_run = stall_cycles / 2 + ready_below(stall_cycles / 2 + 1);
      end else begin
        ready_level = ready_below(100) < ready_percent;
        ready_run = 1 + ready_below(4);
      end
    end
    ready_run--;
    return ready_level;
  endfunction

  task automatic set_ready(input int percent);
    ready_percent = percent;
    ready_run = 0;
  endtask

  task automatic drive_ports();
    beat_t beat;
    outputs_held = outputs_defined;
    held_res_ready = res_ready;
    held_dec_valid = dec_valid;
    held_dec_data = dec_data;
    dec_ready = next_ready();
    if (settings_done) begin
      void'(play.pop_front());
      settings_done = 1'b0;
      settings_request = 1'b0;
    end
    if (!beat_offered) begin
      res_valid = 1'b0;
      res_hdr = traffic_below(2) == 1;
      res_data = traffic_word();
      if (play.size() > 0 && !settings_request) begin
        beat = beats[play[0].beat];
        if (beat.kind == 4'd2) begin
          settings_request = 1'b1;
        end else if (traffic_below(100) < valid_percent) begin
          res_valid = 1'b1;
          res_hdr = beat.kind == 4'd1;
          res_data = beat.data;
          beat_offered = 1'b1;
        end
      end
    end
  endtask

  initial begin : core_side
    forever begin
      @(posedge clk);
      sample_edge();
      #(DRIVE_PS * 1ps);
      drive_ports();
    end
  end

  // steps of the test sequence, between the edge and the drive
  task automatic clk_step();
    @(posedge clk);
    #(CONTROL_PS * 1ps);
  endtask

  task automatic clk_wait(input int count);
    repeat (count) clk_step();
  endtask

  initial begin : feeder
    forever begin
      clk_step();
      if (feed_enable && feed_units.size() > 0 && play.size() < 8) begin
        append_unit(feed_units[feed_next], 0, 1'b0, '0, '0, 1'b0);
        feed_next = (feed_next + 1) % feed_units.size();
      end
    end
  end

  task automatic core_reset_now(input int length);
    rst_n = 1'b0;
    clk_wait(length);
    rst_n = 1'b1;
  endtask

  task automatic core_reset(input int length);
    clk_step();
    core_reset_now(length);
  endtask

  // ring clock domain
  initial begin : ring_checks
    forever begin
      @(posedge ring_clk);
      if (ring_defined) begin
        if (ring_past1 === 1'b0 && ring_so !== 1'b0) fail("ring_so is not low in ring reset");
        if ($isunknown(ring_so)) fail("ring_so is unknown");
        if (ring_so_held && ring_so !== held_ring_so) fail("ring_so changed between edges, after an input changed");
      end
      ring_so_held = 1'b0;
      if (ring_rst_n === 1'b0) ring_defined = 1'b1;
      ring_past1 = ring_rst_n;
    end
  end

  task automatic ring_edge(output logic so);
    @(posedge ring_clk);
    so = ring_so;
    #(RING_DRIVE_PS * 1ps);
    ring_so_held = ring_defined;
    held_ring_so = ring_so;
  endtask

  task automatic ring_wait(input int count);
    logic so;
    repeat (count) ring_edge(so);
  endtask

  task automatic ring_align();
    ring_wait(1);
  endtask

  task automatic ring_shift_bit(input logic value, output logic so);
    ring_shift = 1'b1;
    ring_si = value;
    ring_edge(so);
    ring_shift = 1'b0;
    chain_model = {value, chain_model[73:1]};
    chain_known = {1'b1, chain_known[73:1]};
  endtask

  function automatic string chain_fields(input logic [73:0] chain);
    return $sformatf("offsets %0d/%0d/%0d enable %05h errors %0d decisions %0d", chain[73:66], chain[65:58],
                     chain[57:50], chain[49:32], chain[31:16], chain[15:0]);
  endfunction

  // whole word in, previous word out
  task automatic ring_shift_in(input logic [73:0] value);
    logic [73:0] read;
    logic [73:0] expected;
    logic [73:0] known;
    logic so;
    expected = chain_model;
    known = chain_known;
    for (int i = 0; i < CHAIN_BITS; i++) begin
      ring_shift_bit(value[i], so);
      read[i] = so;
    end
    if ((read & known) !== (expected & known)) begin
      fail($sformatf("ring read back %s (%019h), expected %s (%019h, known bits %019h)", chain_fields(read), read,
                     chain_fields(expected), expected, known));
    end
  endtask

  task automatic ring_command(input bit update, input bit capture);
    int resets_before;
    int decisions_before;
    int errors_before;
    resets_before = core_resets;
    decisions_before = decisions_seen;
    errors_before = errors_seen;
    ring_update = update;
    ring_capture = capture;
    ring_align();
    ring_update = 1'b0;
    ring_capture = 1'b0;
    ring_wait(command_wait);
    if (capture) begin
      chain_model[31:0] = {errors_seen[15:0], decisions_seen[15:0]};
      if (core_resets == resets_before && decisions_seen == decisions_before && errors_seen == errors_before) begin
        chain_known[31:0] = '1;
      end else begin
        chain_known[31:0] = '0;
      end
    end
  endtask

  task automatic ring_reset(input int length);
    ring_rst_n = 1'b0;
    ring_wait(length);
    ring_rst_n = 1'b1;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    chain_model = CHAIN_DEFAULT;
    chain_known = '1;
  endtask

  task automatic load_settings(input logic [41:0] settings);
    ring_align();
    ring_shift_in({settings, 32'h0});
    ring_command(1'b1, 1'b0);
  endtask

  task automatic serve_settings();
    if (settings_request && !settings_done) begin
      load_settings(beats[play[0].beat].data[41:0]);
      settings_done = 1'b1;
    end
  endtask

  // waits
  task automatic wait_idle();
    while (play.size() > 0 || beat_offered || pending.size() > 0) begin
      serve_settings();
      clk_step();
    end
  endtask

  task automatic wait_probe(input int target);
    longint start;
    start = cycle;
    while (probes_done < target) begin
      clk_step();
      if (cycle - start > 60000) begin
        fail("probe decision did not arrive within 60000 cycles");
        return;
      end
    end
  endtask

  task automatic probe(input int unit, input logic [63:0] expected, input logic [63:0] alternative,
                       input bit has_alternative);
    int target;
    target = probes_done + 1;
    append_unit(unit, 0, 1'b1, expected, alternative, has_alternative);
    wait_probe(target);
  endtask

  task automatic check_status();
    wait_idle();
    clk_wait(8);
    ring_align();
    ring_command(1'b1, 1'b1);
    if (chain_known[31:0] !== '1) fail("status counters moved during a quiet capture");
    ring_shift_in(chain_model);
    $display("status: %0d decisions and %0d protocol errors since the last core reset", decisions_seen, errors_seen);
  endtask

  // The interface defines a shift inside a capture handshake: the status part loads at a
  // single edge, and that edge's shift is lost. Shift in every cycle from the command on.
  task automatic check_capture_shift();
    logic [73:0] start;
    logic [73:0] chain;
    logic [73:0] after;
    logic [31:0] hold;
    logic [CAPTURE_SHIFTS-1:0] shifted;
    logic [CAPTURE_SHIFTS-1:0] read;
    logic so;
    int load_edge;

    wait_idle();
    clk_wait(8);
    for (int i = 0; i < CHAIN_BITS; i++) start[i] = test_below(2) == 1;
    ring_align();
    ring_shift_in(start);
    hold = {errors_seen[15:0], decisions_seen[15:0]};

    ring_capture = 1'b1;
    for (int i = 0; i < CAPTURE_SHIFTS; i++) begin
      shifted[i] = test_below(2) == 1;
      ring_shift = 1'b1;
      ring_si = shifted[i];
      ring_edge(so);
      read[i] = so;
      ring_capture = 1'b0;
    end
    ring_shift = 1'b0;

    load_edge = -1;
    for (int edge_index = 1; edge_index <= RING_COMMAND_WAIT && load_edge < 0; edge_index++) begin
      chain = start;
      for (int i = 0; i < CAPTURE_SHIFTS; i++) begin
        if (chain[0] !== read[i]) break;
        if (i == edge_index) chain[31:0] = hold;
        else chain = {shifted[i], chain[73:1]};
        if (i == CAPTURE_SHIFTS - 1) begin
          load_edge = edge_index;
          after = chain;
        end
      end
    end
    if (load_edge < 0) begin
      fail($sformatf("a capture with a shift in every cycle read back %0h, which no single load of %08h explains",
                     read, hold));
      return;
    end
    $display("config: a capture with a shift in every cycle loaded the status part at edge %0d", load_edge);
    chain_model = after;
    chain_known = '1;
    ring_wait(command_wait);
    ring_shift_in(chain_model);
  endtask

  // figures
  function automatic string figure_text(input real value);
    if (value == $floor(value)) return $sformatf("%0d", longint'(value));
    return $sformatf("%0.2f", value);
  endfunction

  function automatic real steady_interval(input int segment, input bit skip_first);
    longint times[$];
    int first;
    foreach (decision_cycle[i]) begin
      if (decision_segment[i] == segment) times.push_back(decision_cycle[i]);
    end
    first = skip_first ? 1 : 0;
    if (times.size() < first + 2) return -1.0;
    return real'(times[times.size() - 1] - times[first]) / real'(times.size() - 1 - first);
  endfunction

  // the specification rounds its figures to whole cycles
  task automatic check_figure(input string name, input real value, input real figure);
    if (LANES != FIGURE_LANES) begin
      fail($sformatf("%s has no figure to meet at %0d lanes, since the specification gives its figures at %0d",
                     name, LANES, FIGURE_LANES));
    end else if (value >= figure + 0.5) begin
      fail($sformatf("%s is %s cycles, above the specification's figure of %s", name, figure_text(value),
                     figure_text(figure)));
    end
  endtask

  task automatic print_interval(input string name, input int segment, input bit skip_first, input real figure);
    real value;
    value = steady_interval(segment, skip_first);
    if (value < 0.0) begin
      fail($sformatf("too few decisions to measure %s", name));
    end else begin
      $display("FIGURE %s %s", name, figure_text(value));
      check_figure(name, value, figure);
    end
  endtask

  // tests
  task automatic test_workload();
    int id;
    string names[4] = '{"workload16", "workload32", "workload8", "mixed"};
    for (int s = 0; s < 4; s++) begin
      load_case(names[s], id);
      append_case(id, s);
    end
    wait_idle();
    $display("FIGURE lanes %0d", LANES);
    print_interval("cu16_cycles", 0, 1'b1, CU16_CYCLES_FIGURE);
    print_interval("cu32_cycles", 1, 1'b1, CU32_CYCLES_FIGURE);
    print_interval("cu8_cycles", 2, 1'b1, CU8_CYCLES_FIGURE);
    print_interval("mixed_cycles", 3, 1'b0, MIXED_CYCLES_FIGURE);
    check_status();
  endtask

  task automatic test_latency();
    int id;
    longint worst[3];
    int over;
    real limit;
    worst = '{0, 0, 0};
    load_case("latency", id);
    append_case(id, 0);
    load_case("mixed", id);
    append_case(id, 1);
    wait_idle();
    over = 0;
    foreach (decision_latency[i]) begin
      if (decision_latency[i] > worst[decision_size[i]]) worst[decision_size[i]] = decision_latency[i];
    end
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE cu8_latency %0d", worst[0]);
    $display("FIGURE cu16_latency %0d", worst[1]);
    $display("FIGURE cu32_latency %0d", worst[2]);
    foreach (decision_latency[i]) begin
      if (decision_size[i] == 0) continue;
      limit = decision_size[i] == 1 ? LATENCY16_LIMIT : LATENCY32_LIMIT;
      if (real'(decision_latency[i]) > limit) begin
        fail($sformatf("latency of %s (size code %0d) is %0d cycles, over the limit of %s",
                       cu_name(decision_case[i], decision_cu[i]), decision_size[i], decision_latency[i],
                       figure_text(limit)));
      end
    end
    check_figure("cu8_latency", real'(worst[0]), CU8_LATENCY_FIGURE);
    check_figure("cu16_latency", real'(worst[1]), CU16_LATENCY_FIGURE);
    check_figure("cu32_latency", real'(worst[2]), CU32_LATENCY_FIGURE);
    check_status();
  endtask

  task automatic test_cases();
    int id;
    foreach (case_names[i]) begin
      if (i > 0) begin
        core_reset(4);
        clk_wait(4);
      end
      load_case(case_names[i], id);
      append_case(id, i);
      wait_idle();
      check_status();
    end
  endtask

  task automatic wait_event(input int kind, input int limit);
    longint start;
    start = cycle;
    while (cycle - start < longint'(limit)) begin
      clk_step();
      case (kind)
        1: if (header_event == cycle) return;
        2: if (end_event == cycle) return;
        3: if (stall_event == cycle) return;
        4: if (offer_open && cycle - offer_cycle >= 3) return;
        default: return;
      endcase
    end
  endtask

  task automatic wait_decision_after_reset();
    longint start;
    start = cycle;
    while (decisions_seen == 0) begin
      clk_step();
      if (cycle - start > 30000) begin
        fail("no decision within 30000 cycles of a core reset");
        return;
      end
    end
  endtask

  task automatic cut_handshake(input bit update, input int delay);
    ring_align();
    if (delay < 0) begin
      ring_update = update;
      ring_capture = !update;
      ring_rst_n = 1'b0;
      ring_align();
      ring_update = 1'b0;
      ring_capture = 1'b0;
      ring_wait(3);
      ring_rst_n = 1'b1;
    end else begin
      ring_update = update;
      ring_capture = !update;
      ring_align();
      ring_update = 1'b0;
      ring_capture = 1'b0;
      ring_wait(delay);
      ring_reset(4);
    end
    chain_model = CHAIN_DEFAULT;
    chain_known = '1;
    ring_wait(command_wait);
  endtask

  task automatic both_resets(input int variant);
    logic so;
    fork
      begin
        ring_align();
        while (variant == 0 && rst_n !== 1'b0) ring_shift_bit(test_below(2) == 1, so);
        for (int i = 0; variant != 0 && i < 6 + 5 * variant; i++) ring_shift_bit(test_below(2) == 1, so);
        ring_shift = 1'b1;
        ring_si = 1'b1;
        ring_reset(4);
      end
      begin
        if (variant == 0) begin
          clk_wait(40);
          core_reset(12);
        end else begin
          wait (ring_rst_n === 1'b0);
          clk_wait(variant == 1 ? 2 : variant == 2 ? 20 : 0);
          core_reset(variant == 2 ? 6 : 4);
        end
      end
    join
    ring_wait(command_wait);
  endtask

  task automatic align_clock(input int period_ps, input int offset_ps);
    clk_period_ps = period_ps;
    clk_align_ps = offset_ps;
    clk_wait(3);
    $display("resets: clk at %0d ps, each rising edge %0d ps after one of ring_clk", period_ps, offset_ps);
  endtask

  // Two updates at the spacing, the first one inside a core reset, so that only the
  // second can leave the settings. Then two captures at the spacing, with the probe's
  // held decision taken between them, so that only the second reads the new count.
  task automatic check_command_spacing(input int unit, input logic [41:0] settings, input logic [63:0] expected,
                                       input logic [63:0] reset_expected);
    logic [73:0] word;
    logic [73:0] read;
    logic [31:0] status_before;
    logic so;
    int failures_before;

    wait_idle();
    failures_before = failures;
    ring_align();
    ring_shift_in({settings, 32'h0});

    // update pair
    clk_step();
    rst_n = 1'b0;
    clk_wait(2);
    ring_align();
    ring_update = 1'b1;
    ring_align();
    ring_update = 1'b0;
    fork
      begin
        ring_wait(command_wait);
        ring_update = 1'b1;
        ring_align();
        ring_update = 1'b0;
      end
      begin
        repeat (command_wait / 2) @(posedge ring_clk);
        clk_step();
        rst_n = 1'b1;
      end
    join
    ring_wait(command_wait);

    // capture pair around a held decision
    set_ready(0);
    append_unit(unit, 0, 1'b1, expected, reset_expected, 1'b1);
    wait_event(4, 20000);
    if (!offer_open) fail("the probe decision was not offered within 20000 cycles");
    status_before = {errors_seen[15:0], decisions_seen[15:0]};
    ring_align();
    ring_capture = 1'b1;
    ring_align();
    ring_capture = 1'b0;
    ring_wait(command_wait / 2);
    set_ready(100);
    ring_wait(command_wait - command_wait / 2);
    ring_capture = 1'b1;
    ring_align();
    ring_capture = 1'b0;
    ring_wait(command_wait);
    if (decisions_seen[15:0] != status_before[15:0] + 16'd1) begin
      fail("the held probe decision was not taken between the two captures");
    end
    if (probe_took_alternative) begin
      fail($sformatf("the second of two updates %0d ring cycles apart was ignored: the probe decided with the defaults",
                     command_wait + 1));
    end

    // read-back
    word = {settings, errors_seen[15:0], decisions_seen[15:0]};
    for (int i = 0; i < CHAIN_BITS; i++) begin
      ring_shift_bit(word[i], so);
      read[i] = so;
    end
    if (read[31:0] === status_before) begin
      fail($sformatf("the second of two captures %0d ring cycles apart was ignored: it read %0d decisions, not %0d",
                     command_wait + 1, status_before[15:0], decisions_seen));
    end else if (read !== word) begin
      fail($sformatf("ring read back %s (%019h) after two captures, expected %s (%019h)", chain_fields(read), read,
                     chain_fields(word), word));
    end
    chain_model = word;
    chain_known = '1;
    if (failures == failures_before) begin
      $display("resets: two updates and two captures %0d ring cycles apart took effect", command_wait + 1);
    end
  endtask

  task automatic test_resets();
    int probe_case;
    int short_case;
    int probe_unit;
    int found;
    logic [41:0] settings[2];
    logic [63:0] probe_old;
    logic [63:0] probe_new;
    logic [63:0] probe_default;

    load_case("bench_probe", probe_case);
    load_case("short", short_case);
    found = 0;
    for (int i = cases[probe_case].first; i < cases[probe_case].first + cases[probe_case].count; i++) begin
      if (beats[i].kind == 4'd2 && found < 2) settings[found++] = beats[i].data[41:0];
    end
    probe_unit = cases[probe_case].first_unit;
    if (found < 2 || cases[probe_case].units < 4) begin
      fail("bench_probe lacks its two settings, its probe CU or its traffic");
      return;
    end
    probe_old = beats[units[probe_unit].first].expected;
    probe_new = beats[units[probe_unit + 1].first].expected;
    probe_default = beats[units[probe_unit + 2].first].expected;
    if (probe_old === probe_new || probe_default === probe_old || probe_default === probe_new) begin
      fail("bench_probe's probe CU does not tell its settings apart");
    end

    // rst_n alone in traffic
    feed_units.delete();
    for (int u = 3; u < cases[probe_case].units; u++) feed_units.push_back(probe_unit + u);
    for (int u = 0; u < cases[short_case].units; u++) begin
      if (units[cases[short_case].first_unit + u].settings === SETTINGS_DEFAULT
          && !units[cases[short_case].first_unit + u].has_settings) begin
        feed_units.push_back(cases[short_case].first_unit + u);
      end
    end
    feed_next = 0;
    feed_enable = 1'b1;
    for (int i = 0; i < 10; i++) begin
      clk_wait(50 + test_below(1500));
      case (i % 5)
        1: wait_event(1, 20000);
        2: wait_event(2, 20000);
        3: wait_event(3, 20000);
        4: begin
          set_ready(0);
          wait_event(4, 20000);
          set_ready(100);
        end
        default: ;
      endcase
      $display("resets: core reset at cycle %0d, %0d beats and %0d decisions outstanding", cycle, play.size(),
               pending.size());
      core_reset_now(4);
      wait_decision_after_reset();
    end
    feed_enable = 1'b0;
    wait_idle();
    check_status();

    // ring_rst_n alone in each cycle of an update handshake
    feed_units.delete();
    for (int u = 3; u < cases[probe_case].units; u++) feed_units.push_back(probe_unit + u);
    feed_next = 0;
    feed_enable = 1'b1;
    load_settings(settings[0]);
    probe(probe_unit, probe_old, probe_old, 1'b0);
    for (int d = -1; d <= RING_COMMAND_WAIT; d++) begin
      if (d > -1) load_settings(settings[0]);
      ring_align();
      ring_shift_in({settings[1], 32'h0});
      cut_handshake(1'b1, d);
      probe(probe_unit, probe_old, probe_new, 1'b1);
      $display("resets: ring reset %0d cycles after an update left the %s settings", d + 1,
               probe_took_alternative ? "new" : "old");
    end
    load_settings(settings[1]);
    probe(probe_unit, probe_new, probe_new, 1'b0);

    // ring_rst_n alone in each cycle of a capture handshake
    for (int d = -1; d <= RING_COMMAND_WAIT; d++) begin
      cut_handshake(1'b0, d);
      ring_shift_in(chain_model);
    end
    probe(probe_unit + 1, probe_new, probe_new, 1'b0);

    // both resets together
    for (int v = 0; v < 4; v++) begin
      both_resets(v);
      ring_shift_in(chain_model);
      probe(probe_unit, probe_default, probe_default, 1'b0);
    end

    // an update and a capture while the core is in reset
    ring_align();
    ring_shift_in({settings[1], 32'h0});
    fork
      begin
        core_reset(160);
      end
      begin
        wait (rst_n === 1'b0);
        clk_wait(10);
        ring_align();
        ring_command(1'b1, 1'b1);
      end
    join
    ring_align();
    ring_shift_in(chain_model);
    probe(probe_unit, probe_default, probe_default, 1'b0);

    feed_enable = 1'b0;
    wait_idle();
    check_status();

    // clk as slow as ring_clk, with coincident edges first, the worst alignment
    for (int i = 0; i < 3; i++) begin
      align_clock(2 * RING_HALF_PS, i == 0 ? 0 : test_below(2 * RING_HALF_PS));
      check_command_spacing(probe_unit, settings[i % 2], i % 2 == 0 ? probe_old : probe_new, probe_default);
    end
    check_status();
  endtask

  initial begin : run_test
    string text;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      traffic_state = next_random(32'h1234_5679 ^ (seed * 32'h9e37_79b9));
      ready_state = next_random(32'h0bad_cafe ^ (seed * 32'h85eb_ca6b));
      test_state = next_random(32'h5eed_0001 ^ (seed * 32'hc2b2_ae35));
    end
    void'($value$plusargs("max_failures=%d", max_failures));
    void'($value$plusargs("command_wait=%d", command_wait));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    void'($value$plusargs("valid_percent=%d", valid_percent));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    $display("test %s, seed %0d, clk %0d ps, ring_clk %0d ps, %0d lanes, %0d ring cycles after a command", test_name,
             seed, clk_period_ps, 2 * RING_HALF_PS, LANES, command_wait);

    // both resets from the start, overlapping
    fork
      begin
        ring_wait(5);
        ring_rst_n = 1'b1;
        chain_model = CHAIN_DEFAULT;
        chain_known = '1;
      end
      begin
        clk_wait(24);
        rst_n = 1'b1;
      end
    join
    clk_wait(8);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "resets": test_resets();
      "backpressure": begin
        if (!$value$plusargs("valid_percent=%d", valid_percent)) valid_percent = 70;
        if (!$value$plusargs("ready_percent=%d", ready_percent)) ready_percent = 50;
        if (!$value$plusargs("stall_cycles=%d", stall_cycles)) stall_cycles = 6000;
        if (!$value$plusargs("cases=%s", text)) text = "mixed";
        split_names(text);
        test_cases();
      end
      "protocol", "reuse", "short": begin
        split_names(test_name);
        test_cases();
      end
      "config": begin
        split_names(test_name);
        test_cases();
        check_capture_shift();
        check_status();
      end
      "edges": begin
        split_names("qp_edges,extremes");
        test_cases();
      end
      "cases": begin
        if (!$value$plusargs("cases=%s", text)) text = "short";
        split_names(text);
        test_cases();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures > 0) begin
      $display("BENCH FAIL %0d checks failed", failures);
      $fatal(1, "bench failed");
    end
    $display("test %s: %0d decisions checked, %0d beats sent, %0d cycles", test_name, decisions_total, beats_taken,
             cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
