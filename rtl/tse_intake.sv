module tse_intake #(
  parameter int LANES = tse_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_n_port,
  input  logic                scan_en,

  // residual port
  input  logic                res_valid,
  input  logic                res_hdr,
  input  logic [63:0]         res_data,
  output logic                res_ready,

  input  tse_pkg::config_t    active_config,
  output logic                err_event,

  // residual buffers
  output logic [1:0]          res_ce,
  output logic [1:0]          res_we,
  output logic [7:0]          res_addr0,
  output logic [7:0]          res_addr1,
  output logic [63:0]         res_wdata0,
  output logic [63:0]         res_wdata1,

  // metadata of the CU in each plane set
  output tse_pkg::cu_meta_t   set_meta0,
  output tse_pkg::cu_meta_t   set_meta1,

  // row engine
  output logic [1:0]          buf_busy,
  output logic [1:0]          buf_complete,
  output logic [1:0][1:0]     buf_size,
  output logic                write_buf,
  output logic [7:0]          write_ptr,
  output logic                write_now,
  input  logic                read_next,
  input  logic                read_next_buf,
  input  logic                read_now,
  input  logic                read_buf,
  input  logic [7:0]          read_addr,
  input  logic                set_done,
  input  logic                set_done_id
);

  // admission figures R(N), C(N) and Q
  localparam int ROW8 = tse_pkg::row_pass(8, LANES) + 2 + tse_pkg::C_ROW;
  localparam int ROW16 = tse_pkg::row_pass(16, LANES) + 4 + tse_pkg::C_ROW;
  localparam int ROW32 = tse_pkg::row_pass(32, LANES) + 8 + tse_pkg::C_ROW;
  localparam int COL8 = tse_pkg::col_pass(8, LANES) + tse_pkg::C_COL;
  localparam int COL16 = tse_pkg::col_pass(16, LANES) + tse_pkg::C_COL;
  localparam int COL32 = tse_pkg::col_pass(32, LANES) + tse_pkg::C_COL;
  localparam int QUEUE = tse_pkg::SEC_PASS + tse_pkg::C_SEC;

  // 14 bits hold ROW32 + COL32 down to 12 lanes
  localparam int COUNT_BITS = 14;

  typedef struct packed {
    logic [1:0]  size;
    logic [6:0]  qp;
    logic [15:0] lambda;
    logic [7:0]  tag;
    logic [17:0] enable;
    logic [7:0]  offset;
  } header_t;

  function automatic logic [10:0] saturate(input logic [15:0] sample);
    if (!sample[15] && sample[14:10] != 5'b00000) begin
      return 11'h3ff;
    end
    if (sample[15] && sample[14:10] != 5'b11111) begin
      return 11'h400;
    end
    return sample[10:0];
  endfunction

  // protocol state
  logic pending;
  logic receiving;
  logic take;
  logic header_take;
  logic beat_take;
  logic drop_error;
  logic admit;
  logic last_beat;

  header_t header_q;
  logic [1:0] cu_size;

  assign take = res_valid && res_ready;
  assign header_take = take && !pending && !receiving && res_hdr && res_data[1:0] != 2'd3;
  assign drop_error = take && !pending && !receiving && (!res_hdr || res_data[1:0] == 2'd3);
  assign beat_take = take && receiving;
  assign cu_size = header_q.size;

  always_comb begin
    case (cu_size)
      tse_pkg::SIZE8: last_beat = beat_take && write_ptr == 8'd15;
      tse_pkg::SIZE16: last_beat = beat_take && write_ptr == 8'd63;
      default: last_beat = beat_take && write_ptr == 8'd255;
    endcase
  end

  // admission rule
  logic [COUNT_BITS-1:0] row_left;
  logic [COUNT_BITS-1:0] col_left;
  logic [COUNT_BITS-1:0] sec_left;
  logic [COUNT_BITS-1:0] row_figure;
  logic [COUNT_BITS-1:0] col_figure;
  logic [COUNT_BITS-1:0] fill_figure;
  logic                  rule;

  always_comb begin
    case (cu_size)
      tse_pkg::SIZE8: begin
        row_figure = COUNT_BITS'(ROW8);
        col_figure = COUNT_BITS'(COL8);
        fill_figure = COUNT_BITS'(2);
      end
      tse_pkg::SIZE16: begin
        row_figure = COUNT_BITS'(ROW16);
        col_figure = COUNT_BITS'(COL16);
        fill_figure = COUNT_BITS'(4);
      end
      default: begin
        row_figure = COUNT_BITS'(ROW32);
        col_figure = COUNT_BITS'(COL32);
        fill_figure = COUNT_BITS'(8);
      end
    endcase
  end

  assign rule = !buf_busy[!write_buf]
    && row_left <= fill_figure
    && col_left <= row_figure
    && sec_left <= row_figure;
  assign admit = pending && rule;

  // the rule keeps sec_left within R(N), so max(R(N), sec_left) is R(N)
  always_ff @(posedge clk) begin
    if (rst) begin
      row_left <= '0;
      col_left <= '0;
      sec_left <= '0;
    end else if (admit) begin
      row_left <= row_figure;
      col_left <= row_figure + col_figure;
      sec_left <= row_figure + COUNT_BITS'(QUEUE);
    end else begin
      if (row_left != '0) begin
        row_left <= row_left - 1'b1;
      end
      if (col_left != '0) begin
        col_left <= col_left - 1'b1;
      end
      if (sec_left != '0) begin
        sec_left <= sec_left - 1'b1;
      end
    end
  end

  logic write_buf_next;
  logic pending_next;
  logic receiving_next;
  logic ready_next;

  assign write_buf_next = admit ? !write_buf : write_buf;
  assign pending_next = header_take || (pending && !admit);
  assign receiving_next = admit || (receiving && !last_beat);
  assign ready_next = receiving_next ? !(read_next && read_next_buf == write_buf_next) : !pending_next;

  // low from the first edge that samples the reset until one edge after the core leaves it
  always_ff @(posedge clk) begin
    res_ready <= rst_n_port && !rst && ready_next;
  end

  // the first CU goes to buffer 0
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      receiving <= 1'b0;
      write_buf <= 1'b1;
      write_ptr <= '0;
      err_event <= 1'b0;
    end else begin
      pending <= pending_next;
      receiving <= receiving_next;
      write_buf <= write_buf_next;
      if (admit) begin
        write_ptr <= '0;
      end else if (beat_take) begin
        write_ptr <= write_ptr + 8'd1;
      end
      err_event <= drop_error || (beat_take && res_hdr);
    end
  end

  // a buffer is busy from admission until its plane set is full
  always_ff @(posedge clk) begin
    if (rst) begin
      buf_busy <= '0;
      buf_complete <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (admit && write_buf_next == 1'(b)) begin
          buf_busy[b] <= 1'b1;
          buf_complete[b] <= 1'b0;
        end else begin
          if (set_done && set_done_id == 1'(b)) begin
            buf_busy[b] <= 1'b0;
          end
          if (last_beat && write_buf == 1'(b)) begin
            buf_complete[b] <= 1'b1;
          end
        end
      end
    end
  end

  // header snapshot
  header_t header_d;
  logic    header_clk;

  always_comb begin
    header_d.size = res_data[1:0];
    header_d.qp = (res_data[8:2] > 7'd79) ? 7'd79 : res_data[8:2];
    header_d.lambda = res_data[24:9];
    header_d.tag = res_data[32:25];
    header_d.enable = active_config.enable;
    case (res_data[1:0])
      tse_pkg::SIZE8: header_d.offset = active_config.offset8;
      tse_pkg::SIZE16: header_d.offset = active_config.offset16;
      default: header_d.offset = active_config.offset32;
    endcase
  end

  tse_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_take),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_q <= header_d;
  end

  // buffer writes
  logic [3:0][10:0] samples;
  logic [63:0]      extended;

  for (genvar i = 0; i < 4; i++) begin : sample
    assign samples[i] = saturate(res_data[16*i+15:16*i]);
    assign extended[16*i+15:16*i] = {{5{samples[i][10]}}, samples[i]};
  end

  assign write_now = beat_take;
  assign res_we[0] = beat_take && !write_buf;
  assign res_we[1] = beat_take && write_buf;
  assign res_ce[0] = res_we[0] || (read_now && !read_buf);
  assign res_ce[1] = res_we[1] || (read_now && read_buf);
  assign res_addr0 = (read_now && !read_buf) ? read_addr : write_ptr;
  assign res_addr1 = (read_now && read_buf) ? read_addr : write_ptr;
  assign res_wdata0 = extended;
  assign res_wdata1 = extended;

  // quadrant energies
  logic       beat_right;
  logic       beat_bottom;

  always_comb begin
    case (cu_size)
      tse_pkg::SIZE8: begin
        beat_right = write_ptr[0];
        beat_bottom = write_ptr[3];
      end
      tse_pkg::SIZE16: begin
        beat_right = write_ptr[1];
        beat_bottom = write_ptr[5];
      end
      default: begin
        beat_right = write_ptr[2];
        beat_bottom = write_ptr[7];
      end
    endcase
  end

  logic             beat_valid;
  logic             beat_first;
  logic             beat_last;
  logic [1:0]       beat_quadrant;
  logic             beat_buf;
  logic [3:0][10:0] beat_samples;
  logic             beat_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_take;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      beat_first <= write_ptr == 8'd0;
      beat_last <= last_beat;
      beat_quadrant <= {beat_bottom, beat_right};
      beat_buf <= write_buf;
    end
  end

  tse_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_take),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_samples <= samples;
  end

  logic             square_valid;
  logic             square_first;
  logic             square_last;
  logic [1:0]       square_quadrant;
  logic             square_buf;
  logic [3:0][20:0] squares;
  logic             square_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      square_first <= beat_first;
      square_last <= beat_last;
      square_quadrant <= beat_quadrant;
      square_buf <= beat_buf;
    end
  end

  tse_clock_gate u_square_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(square_clk)
  );

  for (genvar i = 0; i < 4; i++) begin : square
    logic signed [10:0] value;

    assign value = beat_samples[i];

    // the square of -1024 is 2**20, which the unsigned 21 bits still hold
    always_ff @(posedge square_clk) begin
      squares[i] <= value * value;
    end
  end

  logic [22:0]      beat_energy;
  logic [3:0][28:0] energy;
  logic             energy_last;
  logic             energy_buf;

  assign beat_energy = 23'(squares[0]) + 23'(squares[1]) + 23'(squares[2]) + 23'(squares[3]);

  always_ff @(posedge clk) begin
    if (square_valid) begin
      for (int q = 0; q < 4; q++) begin
        if (square_quadrant == 2'(q)) begin
          energy[q] <= (square_first ? 29'd0 : energy[q]) + 29'(beat_energy);
        end else if (square_first) begin
          energy[q] <= 29'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      energy_last <= 1'b0;
    end else begin
      energy_last <= square_valid && square_last;
    end
  end

  always_ff @(posedge clk) begin
    energy_buf <= square_buf;
  end

  // metadata by buffer, then by plane set once the set is full
  tse_pkg::cu_meta_t [1:0] set_meta;

  for (genvar b = 0; b < 2; b++) begin : buffer_meta
    logic              header_load_clk;
    logic              energy_load_clk;
    logic              set_load_clk;
    header_t           header_held;
    logic [3:0][28:0]  energy_held;
    tse_pkg::cu_meta_t meta;

    tse_clock_gate u_header_load_gate (
      .clk(clk),
      .enable(admit && write_buf_next == 1'(b)),
      .test_enable(scan_en),
      .gated_clk(header_load_clk)
    );

    always_ff @(posedge header_load_clk) begin
      header_held <= header_q;
    end

    tse_clock_gate u_energy_load_gate (
      .clk(clk),
      .enable(energy_last && energy_buf == 1'(b)),
      .test_enable(scan_en),
      .gated_clk(energy_load_clk)
    );

    always_ff @(posedge energy_load_clk) begin
      energy_held <= energy;
    end

    tse_clock_gate u_set_load_gate (
      .clk(clk),
      .enable(set_done && set_done_id == 1'(b)),
      .test_enable(scan_en),
      .gated_clk(set_load_clk)
    );

    always_ff @(posedge set_load_clk) begin
      meta <= {header_held, energy_held[0], energy_held[1], energy_held[2], energy_held[3]};
    end

    assign buf_size[b] = header_held.size;
    assign set_meta[b] = meta;
  end

  assign set_meta0 = set_meta[0];
  assign set_meta1 = set_meta[1];

endmodule
