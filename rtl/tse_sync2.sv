module tse_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  // no reset, so that a request is still followed while either side is in reset
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
