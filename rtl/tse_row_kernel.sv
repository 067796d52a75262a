module tse_row_kernel #(
  parameter int LANES = tse_pkg::LANES
) (
  input  logic                  clk,
  input  logic [1:0]            size,
  input  logic [1:0]            slot,
  input  logic [4:0]            x,
  output logic [LANES-1:0][7:0] word,
  output logic [LANES-1:0]      clear,
  output logic [LANES-1:0]      done,
  output logic [LANES-1:0][1:0] shift
);

  localparam int ROW_SLOTS = tse_pkg::row_slots_max(LANES);

  // the outputs of a residual are the A columns, the B columns (N <= 16) and the H outputs of C
  localparam int KIND_NONE = 0;
  localparam int KIND_DCT = 1;
  localparam int KIND_DST = 2;
  localparam int KIND_HALF = 3;

  function automatic int output_kind(input int code, input int index);
    int n;
    n = 8 << code;
    if (index < n) begin
      return KIND_DCT;
    end
    if (n <= 16 && index < 2 * n) begin
      return KIND_DST;
    end
    if (index < tse_pkg::row_outputs(n)) begin
      return KIND_HALF;
    end
    return KIND_NONE;
  endfunction

  function automatic int output_row(input int code, input int index);
    int n;
    n = 8 << code;
    if (index < n) begin
      return index;
    end
    if (n <= 16 && index < 2 * n) begin
      return index - n;
    end
    return (n <= 16) ? index - 2 * n : index - n;
  endfunction

  // angle step of C2_N row k, k * 32 / N in units of pi/64
  function automatic int angle_step(input int code, input int index);
    if (output_kind(code, index) != KIND_DCT) begin
      return 0;
    end
    return index << (2 - code);
  endfunction

  // tables
  typedef logic signed [7:0] column4_t [4];
  typedef logic signed [7:0] column8_t [8];
  typedef logic signed [7:0] column16_t [16];

  function automatic logic [5:0] dct_magnitude(input logic [5:0] index);
    case (index)
      6'd0: return 6'd45;
      6'd1: return 6'd45;
      6'd2: return 6'd45;
      6'd3: return 6'd45;
      6'd4: return 6'd44;
      6'd5: return 6'd44;
      6'd6: return 6'd43;
      6'd7: return 6'd43;
      6'd8: return 6'd42;
      6'd9: return 6'd41;
      6'd10: return 6'd40;
      6'd11: return 6'd39;
      6'd12: return 6'd38;
      6'd13: return 6'd36;
      6'd14: return 6'd35;
      6'd15: return 6'd34;
      6'd16: return 6'd32;
      6'd17: return 6'd30;
      6'd18: return 6'd29;
      6'd19: return 6'd27;
      6'd20: return 6'd25;
      6'd21: return 6'd23;
      6'd22: return 6'd21;
      6'd23: return 6'd19;
      6'd24: return 6'd17;
      6'd25: return 6'd15;
      6'd26: return 6'd13;
      6'd27: return 6'd11;
      6'd28: return 6'd9;
      6'd29: return 6'd7;
      6'd30: return 6'd4;
      6'd31: return 6'd2;
      default: return 6'd0;
    endcase
  endfunction

  // column n of S7_L, entry k
  function automatic column4_t dst4_column(input logic [1:0] n);
    case (n)
      2'd0: return '{15, 37, 42, 27};
      2'd1: return '{27, 37, -15, -42};
      2'd2: return '{37, 0, -37, 37};
      default: return '{42, -37, 27, -15};
    endcase
  endfunction

  function automatic column8_t dst8_column(input logic [2:0] n);
    case (n)
      3'd0: return '{8, 23, 35, 42, 44, 39, 30, 16};
      3'd1: return '{16, 39, 42, 23, -8, -35, -44, -30};
      3'd2: return '{23, 44, 16, -30, -42, -8, 35, 39};
      3'd3: return '{30, 35, -23, -39, 16, 42, -8, -44};
      3'd4: return '{35, 16, -44, 8, 39, -30, -23, 42};
      3'd5: return '{39, -8, -30, 44, -23, -16, 42, -35};
      3'd6: return '{42, -30, 8, 16, -35, 44, -39, 23};
      default: return '{44, -42, 39, -35, 30, -23, 16, -8};
    endcase
  endfunction

  function automatic column16_t dst16_column(input logic [3:0] n);
    case (n)
      4'd0: return '{4, 13, 20, 28, 34, 39, 42, 44, 45, 43, 41, 36, 31, 24, 17, 8};
      4'd1: return '{8, 24, 36, 43, 44, 39, 28, 13, -4, -20, -34, -42, -45, -41, -31, -17};
      4'd2: return '{13, 34, 44, 41, 24, 0, -24, -41, -44, -34, -13, 13, 34, 44, 41, 24};
      4'd3: return '{17, 41, 42, 20, -13, -39, -43, -24, 8, 36, 44, 28, -4, -34, -45, -31};
      4'd4: return '{20, 44, 31, -8, -41, -39, -4, 34, 43, 17, -24, -45, -28, 13, 42, 36};
      4'd5: return '{24, 44, 13, -34, -41, 0, 41, 34, -13, -44, -24, 24, 44, 13, -34, -41};
      4'd6: return '{28, 41, -8, -45, -13, 39, 31, -24, -42, 4, 44, 17, -36, -34, 20, 43};
      4'd7: return '{31, 34, -28, -36, 24, 39, -20, -41, 17, 42, -13, -43, 8, 44, -4, -45};
      4'd8: return '{34, 24, -41, -13, 44, 0, -44, 13, 41, -24, -34, 34, 24, -41, -13, 44};
      4'd9: return '{36, 13, -45, 17, 34, -39, -8, 44, -20, -31, 41, 4, -43, 24, 28, -42};
      4'd10: return '{39, 0, -39, 39, 0, -39, 39, 0, -39, 39, 0, -39, 39, 0, -39, 39};
      4'd11: return '{41, -13, -24, 44, -34, 0, 34, -44, 24, 13, -41, 41, -13, -24, 44, -34};
      4'd12: return '{42, -24, -4, 31, -44, 39, -17, -13, 36, -45, 34, -8, -20, 41, -43, 28};
      4'd13: return '{43, -34, 17, 4, -24, 39, -45, 41, -28, 8, 13, -31, 42, -44, 36, -20};
      4'd14: return '{44, -41, 34, -24, 13, 0, -13, 24, -34, 41, -44, 44, -41, 34, -24, 13};
      default: return '{45, -44, 43, -42, 41, -39, 36, -34, 31, -28, 24, -20, 17, -13, 8, -4};
    endcase
  endfunction

  // first stage, table indexes and angles
  logic       left;
  logic [3:0] half_index;

  always_comb begin
    case (size)
      tse_pkg::SIZE8: left = !x[2];
      tse_pkg::SIZE16: left = !x[3];
      default: left = !x[4];
    endcase
  end

  // C8_H reads S7_H backwards over the left half
  assign half_index = left ? ~x[3:0] : x[3:0];

  logic [1:0] size_q;
  logic [1:0] slot_q;
  logic       first_q;
  logic       half_first_q;
  logic       half_last_q;
  logic       last_q;
  logic       left_q;
  logic [3:0] index16_q;
  logic [2:0] index8_q;
  logic [1:0] index4_q;

  always_ff @(posedge clk) begin
    size_q <= size;
    slot_q <= slot;
    first_q <= x == 5'd0;
    case (size)
      tse_pkg::SIZE8: begin
        half_first_q <= x == 5'd4;
        half_last_q <= x == 5'd3;
        last_q <= x == 5'd7;
      end
      tse_pkg::SIZE16: begin
        half_first_q <= x == 5'd8;
        half_last_q <= x == 5'd7;
        last_q <= x == 5'd15;
      end
      default: begin
        half_first_q <= x == 5'd16;
        half_last_q <= x == 5'd15;
        last_q <= x == 5'd31;
      end
    endcase
    left_q <= left;
    index16_q <= (size == tse_pkg::SIZE16) ? x[3:0] : half_index;
    index8_q <= (size == tse_pkg::SIZE8) ? x[2:0] : half_index[2:0];
    index4_q <= half_index[1:0];
  end

  // second stage, table columns shared by all lanes
  column4_t  column4;
  column8_t  column8;
  column16_t column16;

  assign column4 = dst4_column(index4_q);
  assign column8 = dst8_column(index8_q);
  assign column16 = dst16_column(index16_q);

  for (genvar l = 0; l < LANES; l++) begin : lane

    // angle m = k * (2x + 1) * 32 / N mod 128
    logic [4:0] step;
    logic [6:0] angle;
    logic [6:0] angle_q;

    always_comb begin
      step = '0;
      for (int code = 0; code < 3; code++) begin
        for (int j = 0; j < ROW_SLOTS; j++) begin
          if (size == 2'(code) && slot == 2'(j)) begin
            step = 5'(angle_step(code, j * LANES + l));
          end
        end
      end
    end

    assign angle = 7'(step * {x, 1'b1});

    always_ff @(posedge clk) begin
      angle_q <= angle;
    end

    // quadrant folding into T
    logic [5:0] fold;
    logic       fold_negative;
    logic [5:0] magnitude;

    always_comb begin
      if (angle_q <= 7'd32) begin
        fold = angle_q[5:0];
        fold_negative = 1'b0;
      end else if (angle_q <= 7'd64) begin
        fold = 6'(7'd64 - angle_q);
        fold_negative = 1'b1;
      end else if (angle_q <= 7'd96) begin
        fold = 6'(angle_q - 7'd64);
        fold_negative = 1'b1;
      end else begin
        fold = 6'(-angle_q);
        fold_negative = 1'b0;
      end
    end

    // the DC row is 32, not T[0]
    assign magnitude = (angle_q == 7'd0) ? 6'd32 : dct_magnitude(fold);

    // choices by size and slot
    logic [3:0][3:0][7:0] choice;
    logic [3:0][3:0]      choice_negative;
    logic [3:0][3:0]      choice_half;
    logic [3:0][3:0]      choice_active;

    for (genvar code = 0; code < 4; code++) begin : size_case
      for (genvar j = 0; j < 4; j++) begin : slot_case
        localparam int KIND = (code < 3 && j < ROW_SLOTS) ? output_kind(code, j * LANES + l) : KIND_NONE;
        localparam int ROW = (code < 3) ? output_row(code, j * LANES + l) : 0;

        if (KIND == KIND_DCT) begin : cosine
          assign choice[code][j] = {2'b00, magnitude};
          assign choice_negative[code][j] = fold_negative;
          assign choice_half[code][j] = 1'b0;
          assign choice_active[code][j] = 1'b1;
        end else if (KIND == KIND_DST) begin : sine
          if (code == 0) begin : length8
            assign choice[code][j] = column8[ROW];
          end else begin : length16
            assign choice[code][j] = column16[ROW];
          end
          assign choice_negative[code][j] = 1'b0;
          assign choice_half[code][j] = 1'b0;
          assign choice_active[code][j] = 1'b1;
        end else if (KIND == KIND_HALF) begin : half
          if (code == 0) begin : length4
            assign choice[code][j] = column4[ROW];
          end else if (code == 1) begin : length8
            assign choice[code][j] = column8[ROW];
          end else begin : length16
            assign choice[code][j] = column16[ROW];
          end
          assign choice_negative[code][j] = left_q && ROW % 2 == 1;
          assign choice_half[code][j] = 1'b1;
          assign choice_active[code][j] = 1'b1;
        end else begin : idle
          assign choice[code][j] = '0;
          assign choice_negative[code][j] = 1'b0;
          assign choice_half[code][j] = 1'b0;
          assign choice_active[code][j] = 1'b0;
        end
      end
    end

    logic [7:0] value;
    logic       negative;
    logic       half;
    logic       active;

    assign value = choice[size_q][slot_q];
    assign negative = choice_negative[size_q][slot_q];
    assign half = choice_half[size_q][slot_q];
    assign active = choice_active[size_q][slot_q];

    // shift code s - 2, with s = log2 N for A and B and log2 H for C
    always_ff @(posedge clk) begin
      word[l] <= negative ? 8'(-value) : value;
      clear[l] <= first_q || (half && half_first_q);
      done[l] <= active && (last_q || (half && half_last_q));
      shift[l] <= 2'(size_q + 2'd1 - {1'b0, half});
    end
  end

endmodule
