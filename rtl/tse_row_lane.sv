module tse_row_lane #(
  parameter int LANES = tse_pkg::LANES
) (
  input  logic               clk,
  input  logic               valid,
  input  logic signed [10:0] residual,
  input  logic signed [7:0]  word,
  input  logic [1:0]         slot,
  input  logic               clear,
  input  logic               done,
  input  logic [1:0]         shift,
  output logic signed [15:0] result
);

  localparam int ROW_SLOTS = tse_pkg::row_slots_max(LANES);

  // kernel magnitudes stay within 45, so a product fits 17 bits and a 32-term sum 22 bits
  localparam int PRODUCT_BITS = 17;
  localparam int SUM_BITS = 22;

  // multiply
  logic signed [PRODUCT_BITS-1:0] product;
  logic                           product_valid;
  logic [1:0]                     product_slot;
  logic                           product_clear;
  logic                           product_done;
  logic [1:0]                     product_shift;

  always_ff @(posedge clk) begin
    product <= residual * word;
    product_valid <= valid;
    product_slot <= slot;
    product_clear <= clear;
    product_done <= valid && done;
    product_shift <= shift;
  end

  // accumulate, one accumulator per issue slot
  logic signed [SUM_BITS-1:0] accumulator [ROW_SLOTS];
  logic signed [SUM_BITS-1:0] held;
  logic signed [SUM_BITS-1:0] base;

  always_comb begin
    held = '0;
    for (int j = 0; j < ROW_SLOTS; j++) begin
      if (product_slot == 2'(j)) begin
        held = accumulator[j];
      end
    end
  end

  // a cleared sum starts from the rounding half of rnd(sum, s)
  assign base = product_clear ? SUM_BITS'(2 << product_shift) : held;

  always_ff @(posedge clk) begin
    for (int j = 0; j < ROW_SLOTS; j++) begin
      if (product_valid && product_slot == 2'(j)) begin
        accumulator[j] <= base + SUM_BITS'(product);
      end
    end
  end

  logic       sum_done;
  logic [1:0] sum_slot;
  logic [1:0] sum_shift;

  always_ff @(posedge clk) begin
    sum_done <= product_done;
    sum_slot <= product_slot;
    sum_shift <= product_shift;
  end

  // shift and clip
  logic signed [SUM_BITS-1:0] total;
  logic signed [SUM_BITS-1:0] scaled;

  always_comb begin
    total = '0;
    for (int j = 0; j < ROW_SLOTS; j++) begin
      if (sum_slot == 2'(j)) begin
        total = accumulator[j];
      end
    end
  end

  assign scaled = total >>> ({1'b0, sum_shift} + 3'd2);

  always_ff @(posedge clk) begin
    if (sum_done) begin
      if (scaled > SUM_BITS'(32767)) begin
        result <= 16'sd32767;
      end else if (scaled < -SUM_BITS'(32768)) begin
        result <= -16'sd32768;
      end else begin
        result <= 16'(scaled);
      end
    end
  end

endmodule
