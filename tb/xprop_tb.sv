`timescale 1ns / 1ps

module xprop_tb;

  localparam int CLK_PERIOD_PS = 889;
  localparam int RING_HALF_PS = 2500;
  localparam int DRIVE_PS = 200;
  localparam int MACROS = 8;
  localparam int RESET_EDGES = 4;
  localparam int BEATS = 17;
  localparam int BEAT_WAIT = 200;
  localparam int DECISION_WAIT = 4000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic res_valid = 1'b0;
  logic res_hdr = 1'b0;
  logic [63:0] res_data = '0;
  logic res_ready;
  logic dec_valid;
  logic [63:0] dec_data;
  logic ring_so;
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
    .dec_ready(1'b1),
    .ring_si(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_capture(1'b0),
    .ring_so(ring_so),
    .scan_en(1'b0),
    .scan_in(9'h0),
    .scan_out(scan_out)
  );

  bind fakeram_256x64 xprop_macro_watch watch (.clk(clk), .ce_in(ce_in), .we_in(we_in));

  initial begin : core_clock
    forever begin
      #((CLK_PERIOD_PS - CLK_PERIOD_PS / 2) * 1ps);
      clk = 1'b1;
      #((CLK_PERIOD_PS / 2) * 1ps);
      clk = 1'b0;
    end
  end

  initial begin : ring_clock
    #(1700ps);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_PS * 1ps);
      ring_clk = 1'b0;
      #(RING_HALF_PS * 1ps);
    end
  end

  // unknown control outputs
  int watchers = 0;
  bit core_watching = 1'b0;
  bit ring_watching = 1'b0;
  int faults = 0;

  function automatic void fault(string what);
    if (faults < 10) $display("at %0.3f ns: %s", $realtime, what);
    faults++;
  endfunction

  always @(negedge clk) begin
    if (core_watching && $isunknown({res_ready, dec_valid})) begin
      fault($sformatf("res_ready %b dec_valid %b", res_ready, dec_valid));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_watching && $isunknown(ring_so)) fault($sformatf("ring_so %b", ring_so));
  end

  task automatic clk_drive();
    @(posedge clk);
    #(DRIVE_PS * 1ps);
  endtask

  task automatic checkpoint(string what);
    $display("%s: %0d faults so far", what, faults);
  endtask

  logic [67:0] records [512];
  logic [63:0] decisions [4];

  initial begin
    int sent;
    int waited;
    logic ready;

    records = '{default: '1};
    decisions = '{default: '1};
    $readmemh("tests/cases/short.in.hex", records);
    $readmemh("tests/cases/short.exp.hex", decisions);
    for (int i = 0; i < BEATS; i++) begin
      if (records[i][67:64] !== (i == 0 ? 4'd1 : 4'd0) || records[0][1:0] !== 2'd0 || $isunknown(decisions[0])) begin
        $fatal(1, "tests/cases/short does not begin with an 8x8 CU and its decision");
      end
    end

    // both resets from the start at their minimum lengths; the ring's first
    // edge comes before the core's third, so that its requests are low and
    // synchronized when the core leaves reset
    fork
      begin
        repeat (RESET_EDGES) @(posedge ring_clk);
        #(DRIVE_PS * 1ps);
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
        ring_watching = 1'b1;
      end
      begin
        repeat (RESET_EDGES) clk_drive();
        rst_n = 1'b1;
        clk_drive();
        core_watching = 1'b1;
      end
    join
    repeat (16) clk_drive();
    checkpoint("after reset");

    // the first CU of the short case
    sent = 0;
    for (int cycle = 0; sent < BEATS && cycle < BEAT_WAIT; cycle++) begin
      res_valid = 1'b1;
      res_hdr = records[sent][64];
      res_data = records[sent][63:0];
      ready = res_ready;
      clk_drive();
      if (ready === 1'b1) sent++;
    end
    res_valid = 1'b0;
    res_data = '0;
    if (sent < BEATS) fault($sformatf("%0d of %0d beats taken in %0d cycles", sent, BEATS, BEAT_WAIT));
    checkpoint($sformatf("after %0d beats", sent));

    waited = 0;
    while (dec_valid !== 1'b1 && waited < DECISION_WAIT) begin
      clk_drive();
      waited++;
    end
    if (dec_valid !== 1'b1) fault($sformatf("no decision within %0d cycles", DECISION_WAIT));
    else if (dec_data !== decisions[0]) fault($sformatf("decision %h, expected %h", dec_data, decisions[0]));
    else $display("decision %h after %0d cycles", dec_data, waited);
    repeat (16) clk_drive();
    checkpoint("after the decision");

    if (watchers != MACROS) $error("XPROP FAIL: %0d of %0d macros watched", watchers, MACROS);
    else if (faults != 0) $error("XPROP FAIL: %0d faults", faults);
    else $display("XPROP PASS");
    $finish;
  end

endmodule
