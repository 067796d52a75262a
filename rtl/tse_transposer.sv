module tse_transposer #(
  parameter int LANES = tse_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // lane results and what they hold
  input  logic [LANES-1:0][15:0] result,
  input  logic                   event_valid,
  input  logic                   event_end,
  input  logic [1:0]             event_slot,
  input  logic [1:0]             event_bank,
  input  logic [2:0]             event_group,
  input  logic [1:0]             event_size,
  input  logic                   event_set,
  input  logic                   event_last,

  // plane writes
  output logic [2:0]             pw_we,
  output logic                   pw_set,
  output logic [7:0]             pw_addr,
  output logic [63:0]            pw_data_a,
  output logic [63:0]            pw_data_b,
  output logic [63:0]            pw_data_c,

  // set handoff
  output logic [1:0]             set_full,
  output logic                   set_done,
  output logic                   set_done_id,
  input  logic                   set_release,
  input  logic                   set_release_id
);

  // A bank holds one row, 48 outputs by output index and the 16 left-half values of C.
  localparam int OUTPUTS = 48;
  localparam int BLOCKS = 16;
  localparam int OUTPUT_BLOCKS = OUTPUTS / 4;

  function automatic int half_base(input int code);
    return (code == 0) ? 16 : 32;
  endfunction

  logic [3:0][OUTPUTS-1:0][15:0] outputs_q;
  logic [3:0][15:0][15:0]        left_q;
  logic [BLOCKS-1:0]             last_row_load;

  for (genvar i = 0; i < 4; i++) begin : bank
    for (genvar k = 0; k < BLOCKS; k++) begin : block
      logic            load;
      logic            gated_clk;
      logic [3:0][15:0] source;
      logic [3:0][15:0] value;

      if (k < OUTPUT_BLOCKS) begin : row_end
        localparam int SLOT = 4 * k / LANES;

        always_comb begin
          load = 1'b0;
          for (int code = 0; code < 3; code++) begin
            if (event_size == 2'(code) && 4 * k < tse_pkg::row_outputs(8 << code)) begin
              load = event_valid && event_end && event_bank == 2'(i) && event_slot == 2'(SLOT);
            end
          end
        end

        for (genvar q = 0; q < 4; q++) begin : value_source
          assign source[q] = result[(4 * k + q) % LANES];
        end

        assign outputs_q[i][4*k+3:4*k] = value;
      end else begin : left_half
        localparam int FIRST = 4 * (k - OUTPUT_BLOCKS);

        always_comb begin
          load = 1'b0;
          for (int code = 0; code < 3; code++) begin
            if (event_size == 2'(code) && FIRST < (4 << code)) begin
              load = event_valid && !event_end && event_bank == 2'(i)
                && event_slot == 2'((half_base(code) + FIRST) / LANES);
            end
          end
        end

        for (genvar q = 0; q < 4; q++) begin : value_source
          localparam int SMALL = (half_base(0) + FIRST + q) % LANES;
          localparam int LARGE = (half_base(1) + FIRST + q) % LANES;

          if (SMALL == LARGE) begin : shared
            assign source[q] = result[LARGE];
          end else begin : by_size
            assign source[q] = (event_size == tse_pkg::SIZE8) ? result[SMALL] : result[LARGE];
          end
        end

        assign left_q[i][FIRST+3:FIRST] = value;
      end

      if (i == 3) begin : last_row
        assign last_row_load[k] = load;
      end

      tse_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= source;
      end
    end
  end

  // column write-out, each column once the last row of the group holds its values
  logic [BLOCKS-1:0] ready;
  logic [4:0]        write_column;
  logic [2:0]        write_group;
  logic [1:0]        write_size;
  logic              write_set;
  logic              write_last;
  logic              last_column;
  logic              write_go;

  always_comb begin
    case (write_size)
      tse_pkg::SIZE8: last_column = write_column == 5'd7;
      tse_pkg::SIZE16: last_column = write_column == 5'd15;
      default: last_column = write_column == 5'd31;
    endcase
  end

  always_ff @(posedge clk) begin
    if (event_valid && event_bank == 2'd3) begin
      write_group <= event_group;
      write_size <= event_size;
      write_set <= event_set;
      write_last <= event_last;
    end
  end

  // blocks of the last row that hold A, B and C of the column
  logic [3:0] block_a;
  logic [3:0] block_b;
  logic [3:0] block_c;

  always_comb begin
    block_a = {1'b0, write_column[4:2]};
    case (write_size)
      tse_pkg::SIZE8: begin
        block_b = {3'd1, write_column[2]};
        block_c = write_column[2] ? 4'd4 : 4'd12;
      end
      tse_pkg::SIZE16: begin
        block_b = {2'd1, write_column[3:2]};
        block_c = write_column[3] ? {3'd4, write_column[2]} : {3'd6, write_column[2]};
      end
      default: begin
        block_b = block_a;
        block_c = write_column[4] ? {2'd2, write_column[3:2]} : {2'd3, write_column[3:2]};
      end
    endcase
  end

  assign write_go = ready[block_a] && ready[block_b] && ready[block_c];

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= '0;
      write_column <= '0;
    end else if (write_go && last_column) begin
      ready <= '0;
      write_column <= '0;
    end else begin
      ready <= ready | last_row_load;
      if (write_go) begin
        write_column <= write_column + 5'd1;
      end
    end
  end

  // column c of A is output c, of B output N + c, and of C a left-half value or output
  // 2N + c - H (N + c - H at 32)
  logic             write_left;
  logic [3:0][15:0] column_a;
  logic [3:0][15:0] column_b;
  logic [3:0][15:0] column_c;

  always_comb begin
    case (write_size)
      tse_pkg::SIZE8: write_left = write_column < 5'd4;
      tse_pkg::SIZE16: write_left = write_column < 5'd8;
      default: write_left = write_column < 5'd16;
    endcase
  end

  for (genvar i = 0; i < 4; i++) begin : column
    logic [15:0] right;

    always_comb begin
      case (write_size)
        tse_pkg::SIZE8: right = outputs_q[i][{4'b0100, write_column[1:0]}];
        tse_pkg::SIZE16: right = outputs_q[i][{3'b100, write_column[2:0]}];
        default: right = outputs_q[i][{2'b10, write_column[3:0]}];
      endcase
    end

    assign column_a[i] = outputs_q[i][write_column];
    assign column_b[i] = (write_size == tse_pkg::SIZE8) ? outputs_q[i][{3'b001, write_column[2:0]}]
      : outputs_q[i][{2'b01, write_column[3:0]}];
    assign column_c[i] = write_left ? left_q[i][write_column[3:0]] : right;
  end

  logic [7:0] write_addr;

  always_comb begin
    case (write_size)
      tse_pkg::SIZE8: write_addr = {4'd0, write_column[2:0], write_group[0]};
      tse_pkg::SIZE16: write_addr = {2'd0, write_column[3:0], write_group[1:0]};
      default: write_addr = {write_column, write_group};
    endcase
  end

  // plane write registers
  logic pw_last;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      pw_we <= '0;
      pw_last <= 1'b0;
    end else begin
      pw_we <= {write_go, write_go && write_size != tse_pkg::SIZE32, write_go};
      pw_last <= write_go && write_last && last_column;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      pw_set <= write_set;
      pw_addr <= write_addr;
    end
  end

  tse_clock_gate u_data_gate (
    .clk(clk),
    .enable(write_go),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    pw_data_a <= column_a;
    pw_data_b <= column_b;
    pw_data_c <= column_c;
  end

  // set flags
  assign set_done = pw_last;
  assign set_done_id = pw_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_full <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (pw_last && pw_set == 1'(s)) begin
          set_full[s] <= 1'b1;
        end else if (set_release && set_release_id == 1'(s)) begin
          set_full[s] <= 1'b0;
        end
      end
    end
  end

endmodule
