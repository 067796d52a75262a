module tse_col_group #(
  parameter int TAG = 14
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           run,
  input  logic [15:0]    operand_next,
  input  logic [31:0]    kernel_next,
  input  logic           select_valid,
  input  logic           select_first,
  input  logic           select_last,
  input  logic           select_shift9,
  input  logic [TAG-1:0] select_tag,
  output logic           clk_mac,
  output logic           clk_result,
  output logic [15:0]    operand,
  output logic [31:0]    kernel,
  output logic           accumulate_first,
  output logic           shift9,
  output logic           result_load,
  output logic [TAG-1:0] result_tag
);

  logic clk_operand;
  logic clk_tag;
  logic operand_valid;
  logic operand_first;
  logic operand_last;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic sum_valid;
  logic sum_last;
  logic [TAG-1:0] sum_tag;

  // operand and kernel word, once per group
  tse_clock_gate u_operand_gate (
    .clk(clk),
    .enable(run & select_valid),
    .test_enable(scan_en),
    .gated_clk(clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    operand <= operand_next;
    kernel <= kernel_next;
  end

  // stage flags
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else if (run) begin
      operand_valid <= select_valid;
      product_valid <= operand_valid;
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      operand_first <= select_first;
      operand_last <= select_last;
      product_first <= operand_first;
      product_last <= operand_last;
      sum_last <= product_last;
    end
  end

  assign accumulate_first = product_valid & product_first;
  assign result_load = run & sum_valid & sum_last;

  tse_clock_gate u_mac_gate (
    .clk(clk),
    .enable(run & (operand_valid | product_valid)),
    .test_enable(scan_en),
    .gated_clk(clk_mac)
  );

  tse_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .test_enable(scan_en),
    .gated_clk(clk_result)
  );

  // beat tag, from the first sum to the result
  tse_clock_gate u_tag_gate (
    .clk(clk),
    .enable(run & accumulate_first),
    .test_enable(scan_en),
    .gated_clk(clk_tag)
  );

  always_ff @(posedge clk_tag) begin
    sum_tag <= select_tag;
    shift9 <= select_shift9;
  end

  always_ff @(posedge clk_result) begin
    result_tag <= sum_tag;
  end

endmodule
