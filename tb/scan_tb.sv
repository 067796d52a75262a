`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 9;
  localparam int HALF_PERIOD_NS = 5;
  localparam int MARGIN = 64;
  localparam logic [7:0] PATTERN = 8'b0011_0101;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic res_ready;
  logic dec_valid;
  logic [63:0] dec_data;
  logic ring_so;

  tse dut (
    .clk(clk),
    .rst_n(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b0),
    .res_valid(1'b0),
    .res_hdr(1'b0),
    .res_data(64'h0),
    .res_ready(res_ready),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_ready(1'b0),
    .ring_si(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_capture(1'b0),
    .ring_so(ring_so),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  logic inverted [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];

  // the pattern for the first half of the shift, its complement after
  function automatic logic stimulus(int shift, int half);
    return PATTERN[7 - shift % 8] ^ (shift >= half);
  endfunction

  initial begin
    string file;
    int handle;
    int chain;
    int flops;
    int invert;
    int longest;
    int half;
    int first;
    int failed;
    logic expected;

    // chain lengths and polarities
    if (!$value$plusargs("chains=%s", file)) $fatal(1, "no +chains=FILE");
    handle = $fopen(file, "r");
    if (handle == 0) $fatal(1, "cannot read %s", file);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(handle, "%d %d %d", chain, flops, invert) != 3 || chain != i || flops < 1) begin
        $fatal(1, "%s line %0d does not parse", file, i + 1);
      end
      length[i] = flops;
      inverted[i] = invert[0];
      longest = flops > longest ? flops : longest;
    end
    $fclose(handle);
    half = longest + MARGIN;

    // shift: drive at the falling edge, sample the state of the last rising edge
    for (int shift = 0; shift < 2 * half + longest; shift++) begin
      for (int i = 0; i < CHAINS; i++) scan_in[i] = stimulus(shift, half);
      #(HALF_PERIOD_NS * 1ns);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(HALF_PERIOD_NS * 1ns);
      clk = 1'b0;
      ring_clk = 1'b0;
      for (int i = 0; i < CHAINS; i++) begin
        first = shift - length[i] + 1;
        if (first < 0 || first >= 2 * half) continue;
        expected = stimulus(first, half) ^ inverted[i];
        compared[i]++;
        if (scan_out[i] !== expected) begin
          if (mismatches[i] == 0) begin
            $display("chain %0d: scan_out is %b at shift %0d, expected %b", i, scan_out[i], shift, expected);
          end
          mismatches[i]++;
        end
      end
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong", i, length[i],
               inverted[i] ? "inverted" : "true", compared[i], mismatches[i]);
      if (mismatches[i] != 0) failed++;
    end
    if (failed != 0) $error("SCAN FAIL: %0d of %0d chains wrong", failed, CHAINS);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
