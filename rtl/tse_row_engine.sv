module tse_row_engine #(
  parameter int LANES = tse_pkg::LANES
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // residual buffers, as the intake fills them
  input  logic [1:0]      buf_busy,
  input  logic [1:0]      buf_complete,
  input  logic [1:0][1:0] buf_size,
  input  logic            write_buf,
  input  logic [7:0]      write_ptr,
  input  logic            write_now,

  // reads, announced one cycle ahead
  output logic            read_next,
  output logic            read_next_buf,
  output logic            read_now,
  output logic            read_buf,
  output logic [7:0]      read_addr,
  input  logic [63:0]     res_rdata0,
  input  logic [63:0]     res_rdata1,

  // plane writes
  output logic [2:0]      pw_we,
  output logic            pw_set,
  output logic [7:0]      pw_addr,
  output logic [63:0]     pw_data_a,
  output logic [63:0]     pw_data_b,
  output logic [63:0]     pw_data_c,

  // set handoff
  output logic [1:0]      set_full,
  output logic            set_done,
  output logic            set_done_id,
  input  logic            set_release,
  input  logic            set_release_id
);

  localparam int GROUPS = LANES / 4;
  localparam int SLOTS8 = tse_pkg::row_slots(8, LANES);
  localparam int SLOTS16 = tse_pkg::row_slots(16, LANES);
  localparam int SLOTS32 = tse_pkg::row_slots(32, LANES);

  // A CU starts only when the previous CU's write-out will have read its last column
  // before this CU's first row end reaches bank 0, (N - 1) * S cycles after the start.
  localparam int LEAD8 = 7 * SLOTS8;
  localparam int LEAD16 = 15 * SLOTS16;
  localparam int LEAD32 = 31 * SLOTS32;

  // The last row of a CU runs the slots before the first C slot over all x, then the C
  // slots, and rereads its words for that. Every column but the right half of C is then
  // written before the last product, which keeps set_full within R(N) of admission.
  localparam int SPLIT8 = 16 / LANES;
  localparam int SPLIT16 = 32 / LANES;
  localparam int SPLIT32 = 32 / LANES;

  // issue control
  logic       active;
  logic       current_buf;
  logic [1:0] current_size;
  logic       next_buf;
  logic [4:0] pos_x;
  logic [1:0] pos_slot;
  logic [4:0] pos_y;
  logic [7:0] pos_word;
  logic       pos_second;
  logic [5:0] drain;

  logic       candidate_buf;
  logic [1:0] candidate_size;
  logic [4:0] candidate_x;
  logic [1:0] candidate_slot;
  logic [4:0] candidate_y;
  logic [7:0] candidate_word;
  logic       candidate_second;

  assign candidate_buf = active ? current_buf : next_buf;
  assign candidate_size = active ? current_size : buf_size[next_buf];
  assign candidate_x = active ? pos_x : '0;
  assign candidate_slot = active ? pos_slot : '0;
  assign candidate_y = active ? pos_y : '0;
  assign candidate_word = active ? pos_word : '0;
  assign candidate_second = active && pos_second;

  logic [1:0] last_slot_index;
  logic [1:0] split_slot;
  logic [4:0] last_index;
  logic [7:0] last_row_word;
  logic [5:0] lead;

  always_comb begin
    case (candidate_size)
      tse_pkg::SIZE8: begin
        last_slot_index = 2'(SLOTS8 - 1);
        split_slot = 2'(SPLIT8);
        last_index = 5'd7;
        last_row_word = 8'd14;
        lead = 6'(LEAD8 > 63 ? 63 : LEAD8);
      end
      tse_pkg::SIZE16: begin
        last_slot_index = 2'(SLOTS16 - 1);
        split_slot = 2'(SPLIT16);
        last_index = 5'd15;
        last_row_word = 8'd60;
        lead = 6'(LEAD16 > 63 ? 63 : LEAD16);
      end
      default: begin
        last_slot_index = 2'(SLOTS32 - 1);
        split_slot = 2'(SPLIT32);
        last_index = 5'd31;
        last_row_word = 8'd248;
        lead = 6'(LEAD32 > 63 ? 63 : LEAD32);
      end
    endcase
  end

  logic       split;
  logic [1:0] first_slot;
  logic [1:0] end_slot;
  logic       word_first;
  logic       written;
  logic       start_ok;
  logic       issue;
  logic       last_slot;
  logic       last_x;
  logic       pass_end;
  logic       to_second;
  logic       cu_last;

  assign split = candidate_y == last_index && split_slot != 2'd0;
  assign first_slot = candidate_second ? split_slot : 2'd0;
  assign end_slot = (split && !candidate_second) ? split_slot - 2'd1 : last_slot_index;

  // the word is in the buffer, or the intake writes it in this cycle
  assign word_first = candidate_slot == first_slot && candidate_x[1:0] == 2'd0;
  assign written = buf_complete[candidate_buf]
    || (write_buf == candidate_buf
        && (write_ptr > candidate_word || (write_now && write_ptr == candidate_word)));
  assign start_ok = buf_busy[next_buf] && !set_full[next_buf] && drain <= lead;
  assign issue = (active || start_ok) && (!word_first || written);

  assign last_slot = candidate_slot == end_slot;
  assign last_x = candidate_x == last_index;
  assign pass_end = last_slot && last_x;
  assign to_second = pass_end && split && !candidate_second;
  assign cu_last = pass_end && candidate_y == last_index && !to_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      next_buf <= 1'b0;
    end else if (issue) begin
      active <= !cu_last;
      if (!active) begin
        next_buf <= !next_buf;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && !active) begin
      current_buf <= next_buf;
      current_size <= buf_size[next_buf];
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      if (!last_slot) begin
        pos_slot <= candidate_slot + 2'd1;
      end else if (to_second) begin
        pos_slot <= split_slot;
      end else if (last_x) begin
        pos_slot <= 2'd0;
      end else begin
        pos_slot <= first_slot;
      end
      if (!last_slot) begin
        pos_x <= candidate_x;
      end else if (last_x) begin
        pos_x <= 5'd0;
      end else begin
        pos_x <= candidate_x + 5'd1;
      end
      pos_y <= (pass_end && !to_second) ? candidate_y + 5'd1 : candidate_y;
      pos_second <= to_second || (candidate_second && !pass_end);
      if (to_second) begin
        pos_word <= last_row_word;
      end else if (last_slot && candidate_x[1:0] == 2'd3) begin
        pos_word <= candidate_word + 8'd1;
      end else begin
        pos_word <= candidate_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= '0;
    end else if (issue && cu_last) begin
      drain <= {1'b0, last_index} + 6'd1;
    end else if (drain != '0) begin
      drain <= drain - 6'd1;
    end
  end

  // buffer reads
  assign read_next = issue && word_first;
  assign read_next_buf = candidate_buf;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_now <= 1'b0;
    end else begin
      read_now <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_next) begin
      read_buf <= candidate_buf;
      read_addr <= candidate_word;
    end
  end

  // issued item
  logic       item_valid;
  logic       item_buf;
  logic [1:0] item_size;
  logic [4:0] item_x;
  logic [1:0] item_slot;
  logic [4:0] item_y;
  logic       item_end;
  logic       item_middle;
  logic       item_last_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      item_buf <= candidate_buf;
      item_size <= candidate_size;
      item_x <= candidate_x;
      item_slot <= candidate_slot;
      item_y <= candidate_y;
      item_end <= last_x;
      item_middle <= candidate_x == 5'(last_index >> 1);
      item_last_group <= candidate_y[4:2] == last_index[4:2];
    end
  end

  // kernel words, two cycles after the item
  logic [LANES-1:0][7:0] kernel_word;
  logic [LANES-1:0]      kernel_clear;
  logic [LANES-1:0]      kernel_done;
  logic [LANES-1:0][1:0] kernel_shift;

  tse_row_kernel #(
    .LANES(LANES)
  ) u_kernel (
    .clk(clk),
    .size(item_size),
    .slot(item_slot),
    .x(item_x),
    .word(kernel_word),
    .clear(kernel_clear),
    .done(kernel_done),
    .shift(kernel_shift)
  );

  // read capture, the cycle after each read
  logic        capture_valid;
  logic        capture_buf;
  logic [63:0] capture0;
  logic [63:0] capture1;
  logic        capture0_clk;
  logic        capture1_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    capture_buf <= read_buf;
  end

  tse_clock_gate u_capture0_gate (
    .clk(clk),
    .enable(capture_valid && !capture_buf),
    .test_enable(scan_en),
    .gated_clk(capture0_clk)
  );

  tse_clock_gate u_capture1_gate (
    .clk(clk),
    .enable(capture_valid && capture_buf),
    .test_enable(scan_en),
    .gated_clk(capture1_clk)
  );

  always_ff @(posedge capture0_clk) begin
    capture0 <= res_rdata0;
  end

  always_ff @(posedge capture1_clk) begin
    capture1 <= res_rdata1;
  end

  // residual select, aligned with the kernel words
  logic       stage1_valid;
  logic       stage1_buf;
  logic [1:0] stage1_sample;
  logic [1:0] stage1_slot;
  logic       stage2_valid;
  logic       stage2_buf;
  logic [1:0] stage2_sample;
  logic [1:0] stage2_slot;

  always_ff @(posedge clk) begin
    stage1_valid <= item_valid;
    stage1_buf <= item_buf;
    stage1_sample <= item_x[1:0];
    stage1_slot <= item_slot;
    stage2_valid <= stage1_valid;
    stage2_buf <= stage1_buf;
    stage2_sample <= stage1_sample;
    stage2_slot <= stage1_slot;
  end

  logic [63:0] captured;
  logic [10:0] residual;

  assign captured = stage2_buf ? capture1 : capture0;
  assign residual = captured[16*stage2_sample +: 11];

  // one register per group of four lanes before the fan-out
  logic [GROUPS-1:0]             group_valid;
  logic [GROUPS-1:0][10:0]       group_residual;
  logic [GROUPS-1:0][1:0]        group_slot;
  logic [GROUPS-1:0][3:0][7:0]   group_word;
  logic [GROUPS-1:0][3:0]        group_clear;
  logic [GROUPS-1:0][3:0]        group_done;
  logic [GROUPS-1:0][3:0][1:0]   group_shift;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    always_ff @(posedge clk) begin
      group_valid[g] <= stage2_valid;
      group_residual[g] <= residual;
      group_slot[g] <= stage2_slot;
      group_word[g] <= kernel_word[4*g+3:4*g];
      group_clear[g] <= kernel_clear[4*g+3:4*g];
      group_done[g] <= kernel_done[4*g+3:4*g];
      group_shift[g] <= kernel_shift[4*g+3:4*g];
    end
  end

  logic [LANES-1:0][15:0] result;

  for (genvar l = 0; l < LANES; l++) begin : lane
    tse_row_lane #(
      .LANES(LANES)
    ) u_lane (
      .clk(clk),
      .valid(group_valid[l/4]),
      .residual(group_residual[l/4]),
      .word(group_word[l/4][l%4]),
      .slot(group_slot[l/4]),
      .clear(group_clear[l/4][l%4]),
      .done(group_done[l/4][l%4]),
      .shift(group_shift[l/4][l%4]),
      .result(result[l])
    );
  end

  // what the results hold, six cycles after the item
  typedef struct packed {
    logic       valid;
    logic       row_end;
    logic [1:0] slot;
    logic [1:0] bank;
    logic [2:0] group;
    logic [1:0] size;
    logic       set;
    logic       last;
  } result_event_t;

  result_event_t item_event;
  result_event_t event_pipe [6];

  assign item_event = '{
    valid: item_valid && (item_end || item_middle),
    row_end: item_end,
    slot: item_slot,
    bank: item_y[1:0],
    group: item_y[4:2],
    size: item_size,
    set: item_buf,
    last: item_last_group
  };

  always_ff @(posedge clk) begin
    event_pipe[0] <= item_event;
    for (int i = 1; i < 6; i++) begin
      event_pipe[i] <= event_pipe[i-1];
    end
    if (rst) begin
      for (int i = 0; i < 6; i++) begin
        event_pipe[i].valid <= 1'b0;
      end
    end
  end

  tse_transposer #(
    .LANES(LANES)
  ) u_transposer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .result(result),
    .event_valid(event_pipe[5].valid),
    .event_end(event_pipe[5].row_end),
    .event_slot(event_pipe[5].slot),
    .event_bank(event_pipe[5].bank),
    .event_group(event_pipe[5].group),
    .event_size(event_pipe[5].size),
    .event_set(event_pipe[5].set),
    .event_last(event_pipe[5].last),
    .pw_we(pw_we),
    .pw_set(pw_set),
    .pw_addr(pw_addr),
    .pw_data_a(pw_data_a),
    .pw_data_b(pw_data_b),
    .pw_data_c(pw_data_c),
    .set_full(set_full),
    .set_done(set_done),
    .set_done_id(set_done_id),
    .set_release(set_release),
    .set_release_id(set_release_id)
  );

endmodule
