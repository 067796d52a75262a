module tse_quant_lane (
  input  logic        clk,
  input  logic [15:0] coef,
  input  logic [15:0] quant_scale,
  input  logic [3:0]  level_shift,
  input  logic [7:0]  offset,
  input  logic [15:0] dequant_scale,
  input  logic [3:0]  dequant_shift,
  output logic [14:0] error,
  output logic [5:0]  rate,
  output logic        nonzero
);

  logic [15:0] magnitude;
  logic [30:0] product;
  logic [26:0] scaled;
  logic [18:0] level;
  logic [26:0] reconstruction;
  logic [9:0]  reconstruction_low;
  logic [8:0]  magnitude_low [4];
  logic [18:0] level_plus;
  logic [4:0]  level_log;
  logic [5:0]  level_rate;
  logic [5:0]  rate_delay [2];
  logic [1:0]  nonzero_delay;
  logic signed [8:0] difference;

  // magnitude
  always_ff @(posedge clk) begin
    magnitude <= coef[15] ? 16'(-coef) : coef;
  end

  // level
  always_ff @(posedge clk) begin
    product <= magnitude * quant_scale;
    scaled <= 27'(product >> (4 + level_shift));
    level <= 19'((scaled + 27'(offset)) >> 8);
  end

  // rate, the exp-Golomb length plus the sign bit
  always_comb begin
    level_plus = level + 19'd1;
    level_log = 5'd0;
    for (int position = 1; position < 19; position++) begin
      if (level_plus[position]) begin
        level_log = 5'(position);
      end
    end
    level_rate = (level == 19'd0) ? 6'd1 : {level_log, 1'b0} + 6'd2;
  end

  // the reconstruction error never exceeds 166 in magnitude for any q, offset and
  // coefficient, so only the low 9 bits of |c| - e are formed and the product above bit 26
  // is not needed
  always_comb begin
    reconstruction_low = 10'(reconstruction >> (17 - dequant_shift));
  end

  always_ff @(posedge clk) begin
    reconstruction <= level * dequant_scale;
    difference <= magnitude_low[3] - 9'((reconstruction_low + 10'd1) >> 1);
    error <= 15'(18'(difference) * 18'(difference));
  end

  // magnitude, rate and nonzero delays
  always_ff @(posedge clk) begin
    magnitude_low[0] <= magnitude[8:0];
    for (int stage = 1; stage < 4; stage++) begin
      magnitude_low[stage] <= magnitude_low[stage - 1];
    end
    rate_delay[0] <= level_rate;
    rate_delay[1] <= rate_delay[0];
    rate <= rate_delay[1];
    nonzero_delay[0] <= level != 19'd0;
    nonzero_delay[1] <= nonzero_delay[0];
    nonzero <= nonzero_delay[1];
  end

endmodule
