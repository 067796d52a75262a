module tse_col_kernel #(
  parameter int LANES = tse_pkg::LANES
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        start,
  input  logic [1:0]  kind [LANES/4],
  input  logic [1:0]  length [LANES/4],
  input  logic [2:0]  quad [LANES/4],
  output logic [31:0] kernel [LANES/4]
);

  localparam int GROUPS = LANES / 4;

  localparam logic [1:0] KIND_DST7 = 2'd0;
  localparam logic [1:0] KIND_DCT8 = 2'd1;
  localparam logic [1:0] KIND_DCT2 = 2'd2;

  localparam logic [1:0] MODE_COSINE = 2'd0;

  // T[j] of the DCT-2
  function automatic logic [5:0] cosine_magnitude(input logic [5:0] j);
    case (j)
      6'd0: cosine_magnitude = 6'd45;
      6'd1: cosine_magnitude = 6'd45;
      6'd2: cosine_magnitude = 6'd45;
      6'd3: cosine_magnitude = 6'd45;
      6'd4: cosine_magnitude = 6'd44;
      6'd5: cosine_magnitude = 6'd44;
      6'd6: cosine_magnitude = 6'd43;
      6'd7: cosine_magnitude = 6'd43;
      6'd8: cosine_magnitude = 6'd42;
      6'd9: cosine_magnitude = 6'd41;
      6'd10: cosine_magnitude = 6'd40;
      6'd11: cosine_magnitude = 6'd39;
      6'd12: cosine_magnitude = 6'd38;
      6'd13: cosine_magnitude = 6'd36;
      6'd14: cosine_magnitude = 6'd35;
      6'd15: cosine_magnitude = 6'd34;
      6'd16: cosine_magnitude = 6'd32;
      6'd17: cosine_magnitude = 6'd30;
      6'd18: cosine_magnitude = 6'd29;
      6'd19: cosine_magnitude = 6'd27;
      6'd20: cosine_magnitude = 6'd25;
      6'd21: cosine_magnitude = 6'd23;
      6'd22: cosine_magnitude = 6'd21;
      6'd23: cosine_magnitude = 6'd19;
      6'd24: cosine_magnitude = 6'd17;
      6'd25: cosine_magnitude = 6'd15;
      6'd26: cosine_magnitude = 6'd13;
      6'd27: cosine_magnitude = 6'd11;
      6'd28: cosine_magnitude = 6'd9;
      6'd29: cosine_magnitude = 6'd7;
      6'd30: cosine_magnitude = 6'd4;
      6'd31: cosine_magnitude = 6'd2;
      default: cosine_magnitude = 6'd0;
    endcase
  endfunction

  // round(64 * sqrt(L/(2L+1)) * sin(pi * j/(2L+1))) for j = 0..L
  function automatic logic [5:0] sine_magnitude(input logic [1:0] mode, input logic [4:0] j);
    case ({mode, j})
      {2'd1, 5'd1}: sine_magnitude = 6'd15;
      {2'd1, 5'd2}: sine_magnitude = 6'd27;
      {2'd1, 5'd3}: sine_magnitude = 6'd37;
      {2'd1, 5'd4}: sine_magnitude = 6'd42;
      {2'd2, 5'd1}: sine_magnitude = 6'd8;
      {2'd2, 5'd2}: sine_magnitude = 6'd16;
      {2'd2, 5'd3}: sine_magnitude = 6'd23;
      {2'd2, 5'd4}: sine_magnitude = 6'd30;
      {2'd2, 5'd5}: sine_magnitude = 6'd35;
      {2'd2, 5'd6}: sine_magnitude = 6'd39;
      {2'd2, 5'd7}: sine_magnitude = 6'd42;
      {2'd2, 5'd8}: sine_magnitude = 6'd44;
      {2'd3, 5'd1}: sine_magnitude = 6'd4;
      {2'd3, 5'd2}: sine_magnitude = 6'd8;
      {2'd3, 5'd3}: sine_magnitude = 6'd13;
      {2'd3, 5'd4}: sine_magnitude = 6'd17;
      {2'd3, 5'd5}: sine_magnitude = 6'd20;
      {2'd3, 5'd6}: sine_magnitude = 6'd24;
      {2'd3, 5'd7}: sine_magnitude = 6'd28;
      {2'd3, 5'd8}: sine_magnitude = 6'd31;
      {2'd3, 5'd9}: sine_magnitude = 6'd34;
      {2'd3, 5'd10}: sine_magnitude = 6'd36;
      {2'd3, 5'd11}: sine_magnitude = 6'd39;
      {2'd3, 5'd12}: sine_magnitude = 6'd41;
      {2'd3, 5'd13}: sine_magnitude = 6'd42;
      {2'd3, 5'd14}: sine_magnitude = 6'd43;
      {2'd3, 5'd15}: sine_magnitude = 6'd44;
      {2'd3, 5'd16}: sine_magnitude = 6'd45;
      default: sine_magnitude = 6'd0;
    endcase
  endfunction

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic clk_angle;
    logic clk_start;
    logic [1:0] mode;
    logic backward;
    logic [5:0] period;
    logic [4:0] half;

    tse_clock_gate u_angle_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(clk_angle)
    );

    tse_clock_gate u_start_gate (
      .clk(clk),
      .enable(enable & start),
      .test_enable(scan_en),
      .gated_clk(clk_start)
    );

    always_ff @(posedge clk_start) begin
      mode <= (kind[g] == KIND_DCT2) ? MODE_COSINE : length[g] + 2'd1;
      backward <= kind[g] == KIND_DCT8;
    end

    // sine period 2L+1 and its half L
    assign half = 5'd2 << mode;
    assign period = {half, 1'b1};

    for (genvar i = 0; i < 4; i++) begin : lane
      logic [4:0] k;
      logic [6:0] angle;
      logic [5:0] step;
      logic dc;
      logic [6:0] first_angle;
      logic [5:0] first_step;
      logic [6:0] sum;
      logic [6:0] difference;
      logic [6:0] next_angle;
      logic [5:0] index;
      logic fold;
      logic [5:0] cosine_index;
      logic [5:0] sine_index;
      logic [5:0] magnitude;
      logic negative;
      logic [7:0] value;

      assign k = {quad[g], 2'(i)};

      // angle of n = 0 and its step per n
      always_comb begin
        case (kind[g])
          KIND_DCT2: begin
            first_angle = 7'({k, 3'b000} >> length[g]);
            first_step = 6'({k, 4'b0000} >> length[g]);
          end
          KIND_DCT8: begin
            first_angle = (7'd4 << length[g]) - 7'(k);
            first_step = {k, 1'b1};
          end
          default: begin
            first_angle = {2'b00, k[3:0], 1'b1};
            first_step = {k, 1'b1};
          end
        endcase
      end

      // A sine angle holds its sign and b < 2L+1, a cosine angle holds m mod 128.
      // A DCT-8 row is the sine of L - k - n(2k+1), so its angle steps backwards.
      assign sum = {1'b0, angle[5:0]} + {1'b0, step};
      assign difference = {1'b0, angle[5:0]} - {1'b0, step};

      always_comb begin
        if (mode == MODE_COSINE) begin
          next_angle = angle + {1'b0, step};
        end else if (backward) begin
          if (difference[6]) begin
            next_angle = {~angle[6], difference[5:0] + period};
          end else begin
            next_angle = {angle[6], difference[5:0]};
          end
        end else begin
          if (sum >= {1'b0, period}) begin
            next_angle = {~angle[6], 6'(sum - {1'b0, period})};
          end else begin
            next_angle = {angle[6], sum[5:0]};
          end
        end
      end

      always_ff @(posedge clk_start) begin
        step <= first_step;
        dc <= (kind[g] == KIND_DCT2) && (k == 5'd0);
      end

      always_ff @(posedge clk_angle) begin
        angle <= start ? first_angle : next_angle;
      end

      // case lookup, folded into the first quadrant
      assign index = angle[5:0];
      assign fold = index > 6'd32;
      assign cosine_index = fold ? 6'd0 - index : index;
      assign sine_index = (index > {1'b0, half}) ? period - index : index;

      always_comb begin
        if (mode == MODE_COSINE) begin
          magnitude = cosine_magnitude(cosine_index);
          negative = angle[6] ^ fold;
        end else begin
          magnitude = sine_magnitude(mode, sine_index[4:0]);
          negative = angle[6];
        end
      end

      always_comb begin
        if (dc) begin
          value = 8'd32;
        end else if (negative) begin
          value = 8'd0 - {2'b00, magnitude};
        end else begin
          value = {2'b00, magnitude};
        end
      end

      assign kernel[g][8*i+7:8*i] = value;
    end
  end

endmodule
