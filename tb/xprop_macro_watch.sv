module xprop_macro_watch (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  initial xprop_tb.watchers++;

  always @(negedge clk) begin
    if (xprop_tb.core_watching && $isunknown({ce_in, we_in})) begin
      xprop_tb.fault($sformatf("%m ce_in %b we_in %b", ce_in, we_in));
    end
  end

endmodule
