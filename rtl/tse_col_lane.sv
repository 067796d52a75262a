module tse_col_lane (
  input  logic               clk_mac,
  input  logic               clk_result,
  input  logic signed [15:0] operand,
  input  logic signed [7:0]  kernel,
  input  logic               first,
  input  logic               shift9,
  output logic signed [15:0] result
);

  // 32 products of at most 32768 * 45 stay below 2**26
  logic signed [23:0] product;
  logic signed [26:0] accumulator;
  logic signed [26:0] rounded;
  logic signed [17:0] scaled;
  logic signed [15:0] clipped;

  // multiply, then add and clear
  always_ff @(posedge clk_mac) begin
    product <= operand * kernel;
    accumulator <= first ? 27'(product) : accumulator + 27'(product);
  end

  // rnd and clip16
  assign rounded = accumulator + (shift9 ? 27'sd256 : 27'sd512);
  assign scaled = shift9 ? rounded[26:9] : {rounded[26], rounded[26:10]};

  always_comb begin
    if (scaled > 18'sd32767) begin
      clipped = 16'sh7fff;
    end else if (scaled < -18'sd32768) begin
      clipped = 16'sh8000;
    end else begin
      clipped = scaled[15:0];
    end
  end

  always_ff @(posedge clk_result) begin
    result <= clipped;
  end

endmodule
