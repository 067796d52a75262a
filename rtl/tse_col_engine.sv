module tse_col_engine #(
  parameter int LANES = tse_pkg::LANES
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [1:0]        set_full,
  input  tse_pkg::cu_meta_t set_meta0,
  input  tse_pkg::cu_meta_t set_meta1,
  output logic              set_release,
  output logic              set_release_id,
  output logic [2:0]        pr_re,
  output logic              pr_set,
  output logic [7:0]        pr_addr_a,
  output logic [7:0]        pr_addr_b,
  output logic [7:0]        pr_addr_c,
  input  logic [63:0]       plane_rdata_a0,
  input  logic [63:0]       plane_rdata_b0,
  input  logic [63:0]       plane_rdata_c0,
  input  logic [63:0]       plane_rdata_a1,
  input  logic [63:0]       plane_rdata_b1,
  input  logic [63:0]       plane_rdata_c1,
  output logic              cu_start,
  output logic              cu_start_slot,
  output tse_pkg::cu_meta_t cu_start_meta,
  input  logic [1:0]        slot_free,
  output logic              cf_valid,
  input  logic              cf_ready,
  output logic [63:0]       cf_coef,
  output logic [3:0]        cf_pos,
  output logic [4:0]        cf_v0,
  output logic [4:0]        cf_h,
  output logic              cf_last,
  output logic              cf_slot
);

  localparam int GROUPS = LANES / 4;
  localparam int STREAMS = (GROUPS < 4) ? GROUPS : 4;
  localparam int TAG = 14;
  localparam int DELAY = 6;

  localparam logic [1:0] PLANE_A = 2'd0;
  localparam logic [1:0] PLANE_B = 2'd1;
  localparam logic [1:0] PLANE_C = 2'd2;

  localparam logic [1:0] KIND_DST7 = 2'd0;
  localparam logic [1:0] KIND_DCT8 = 2'd1;
  localparam logic [1:0] KIND_DCT2 = 2'd2;

  localparam logic [2:0] GROUP_COUNT = 3'(GROUPS);
  localparam logic [2:0] QUARTER_TASKS = (GROUPS < 4) ? 3'(GROUPS) : 3'd4;

  typedef struct packed {
    logic slot;
    logic last;
    logic [3:0] position;
    logic [2:0] quad;
    logic [4:0] column;
  } beat_tag_t;

  typedef struct packed {
    logic valid;
    logic [1:0] plane;
    logic set;
    logic [1:0] stream;
    logic parity;
    logic release_set;
  } read_tag_t;

  typedef struct packed {
    logic active;
    logic [1:0] cycle;
    logic first;
    logic last;
    logic parity;
  } window_time_t;

  // positions in pass order 5, 6, 7, 8, 3, 4, 1, 2, 0, by step 0..8
  function automatic logic [3:0] position_of(input logic [3:0] step);
    case (step)
      4'd0: position_of = 4'd5;
      4'd1: position_of = 4'd6;
      4'd2: position_of = 4'd7;
      4'd3: position_of = 4'd8;
      4'd4: position_of = 4'd3;
      4'd5: position_of = 4'd4;
      4'd6: position_of = 4'd1;
      4'd7: position_of = 4'd2;
      default: position_of = 4'd0;
    endcase
  endfunction

  function automatic logic full_length(input logic [3:0] step);
    full_length = step >= 4'd6;
  endfunction

  function automatic logic full_width(input logic [3:0] step);
    full_width = (step == 4'd4) || (step == 4'd5) || (step == 4'd8);
  endfunction

  function automatic logic right_half(input logic [3:0] step);
    right_half = (step == 4'd1) || (step == 4'd3) || (step == 4'd7);
  endfunction

  function automatic logic lower_half(input logic [3:0] step);
    lower_half = (step == 4'd2) || (step == 4'd3) || (step == 4'd5);
  endfunction

  // log2 of the tasks of a column, M/4
  function automatic logic [1:0] task_shift(input logic [3:0] step, input logic [1:0] size);
    task_shift = size + 2'(full_length(step));
  endfunction

  // log2 of the columns, W
  function automatic logic [2:0] width_shift(input logic [3:0] step, input logic [1:0] size);
    width_shift = {1'b0, size} + 3'd2 + 3'(full_width(step));
  endfunction

  function automatic logic [8:0] task_count(input logic [3:0] step, input logic [1:0] size);
    task_count = 9'd1 << ({1'b0, width_shift(step, size)} + 4'(task_shift(step, size)));
  endfunction

  function automatic logic [1:0] plane_of(input logic [3:0] step, input logic [1:0] size);
    if (step == 4'd8) begin
      plane_of = PLANE_A;
    end else if (step == 4'd4 || step == 4'd5) begin
      plane_of = (size == tse_pkg::SIZE32) ? PLANE_A : PLANE_B;
    end else begin
      plane_of = PLANE_C;
    end
  endfunction

  function automatic logic [1:0] kind_of(input logic [3:0] step, input logic [1:0] size);
    case (step)
      4'd0: kind_of = KIND_DCT8;
      4'd1: kind_of = KIND_DCT8;
      4'd4: kind_of = KIND_DCT8;
      4'd6: kind_of = (size == tse_pkg::SIZE32) ? KIND_DCT2 : KIND_DST7;
      4'd7: kind_of = (size == tse_pkg::SIZE32) ? KIND_DCT2 : KIND_DST7;
      4'd8: kind_of = KIND_DCT2;
      default: kind_of = KIND_DST7;
    endcase
  endfunction

  // Quarter rounds at 8x8 take four tasks at most, since each task needs a
  // word of its own and the macro gives one a cycle.
  function automatic logic [2:0] round_cap(input logic [3:0] step, input logic [1:0] size);
    round_cap = (size == tse_pkg::SIZE8 && !full_length(step)) ? QUARTER_TASKS : GROUP_COUNT;
  endfunction

  logic stall;
  logic run;
  logic run_delayed;

  logic next_set;
  logic next_slot;
  logic [1:0] next_size;
  logic cu_ready;

  logic build_valid;
  logic build_ready;
  logic build_first;
  logic build_final;
  logic [3:0] build_step;
  logic [7:0] build_task;
  logic [2:0] build_tasks;
  logic [1:0] build_size;
  logic build_set;
  logic build_slot;
  logic [8:0] build_sum;
  logic [8:0] build_mask;
  logic [8:0] build_left;
  logic [2:0] build_limit;
  logic [3:0] advance_step;
  logic [7:0] advance_task;
  logic [1:0] build_task_shift;
  logic [2:0] build_offset;
  logic [3:0] build_reach;
  logic [1:0] build_spread;

  logic take;
  logic fetch_active;
  logic fetch_first;
  logic fetch_final;
  logic [3:0] fetch_step;
  logic [7:0] fetch_task;
  logic [2:0] fetch_tasks;
  logic [1:0] fetch_size;
  logic fetch_set;
  logic fetch_slot;
  logic [1:0] fetch_spread;
  logic [2:0] fetch_slice;
  logic [1:0] fetch_cycle;
  logic fetch_parity;
  logic [1:0] fetch_task_shift;
  logic [2:0] fetch_width_shift;
  logic fetch_last_slice;
  logic fetch_round_end;
  logic [1:0] fetch_lead;
  logic fetch_read;
  logic [1:0] fetch_stream;
  logic [5:0] fetch_column;
  logic fetch_spill;
  logic [3:0] read_step;
  logic [4:0] read_h;
  logic [1:0] read_plane;
  logic [4:0] read_column;
  logic [2:0] read_row;
  logic [7:0] read_addr;
  logic cu_begin;
  logic expand;

  read_tag_t read_tag0;
  read_tag_t read_tag1;
  read_tag_t read_tag2;
  logic [2:0] read_enable;

  logic [63:0] plane_rdata [2][3];
  logic [63:0] capture [2][3];
  logic [63:0] captured;
  logic [63:0] stream_word [STREAMS][2];

  window_time_t fetch_time;
  window_time_t delay [DELAY];
  window_time_t compute_time;
  logic round_start;

  logic select_active;
  logic [1:0] select_row;
  logic select_parity;
  logic select_first;
  logic select_last;

  logic [1:0] task_kind [GROUPS];
  logic [1:0] task_length [GROUPS];
  logic [2:0] task_quad [GROUPS];

  logic select_valid [GROUPS];
  logic [1:0] select_stream [GROUPS];
  logic select_shift9 [GROUPS];
  beat_tag_t select_tag [GROUPS];

  logic [31:0] kernel_next [GROUPS];
  logic [15:0] operand_next [GROUPS];
  logic [63:0] result_word [GROUPS];
  beat_tag_t result_tag [GROUPS];
  logic [GROUPS-1:0] result_loaded;

  logic [GROUPS-1:0] result_valid;
  logic [GROUPS-1:0] hold_valid;
  logic [63:0] hold_coef [GROUPS];
  beat_tag_t hold_tag [GROUPS];
  logic [GROUPS-1:0] result_pick;
  logic [GROUPS-1:0] hold_pick;
  logic [GROUPS-1:0] result_drained;
  logic [GROUPS-1:0] hold_drained;
  logic [GROUPS-1:0] hold_left;
  logic [GROUPS-1:0] result_valid_next;
  logic [GROUPS-1:0] hold_valid_next;
  logic cf_take;
  logic drain;
  logic transfer;
  logic [63:0] drain_coef;
  beat_tag_t drain_tag;
  beat_tag_t cf_tag;
  logic clk_cf;
  logic cu_start_set;

  // The macro gives its data only in the cycle after the read, so every stage
  // after the macros freezes one cycle after the reads do.
  assign run = ~stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_delayed <= 1'b1;
    end else begin
      run_delayed <= run;
    end
  end

  // CU admission, sets and slots alternating
  assign next_size = next_set ? set_meta1.size : set_meta0.size;
  assign cu_ready = set_full[next_set] & slot_free[next_slot];

  // round builder, task count one cycle after the start
  assign build_sum = {1'b0, build_task} + {6'd0, build_tasks};
  assign build_mask = task_count(build_step, build_size) - 9'd1;
  assign advance_step = build_step + 4'(build_sum > build_mask);
  assign advance_task = build_sum[7:0] & build_mask[7:0];
  assign build_left = task_count(build_step, build_size) - {1'b0, build_task};
  assign build_limit = round_cap(build_step, build_size);

  // columns the round spans, less one
  assign build_task_shift = task_shift(build_step, build_size);
  assign build_offset = build_task[2:0] & ((3'd1 << build_task_shift) - 3'd1);
  assign build_reach = {1'b0, build_offset} + {1'b0, build_tasks} - 4'd1;
  assign build_spread = 2'(build_reach >> build_task_shift);

  assign take = build_valid & build_ready & (~fetch_active | fetch_round_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      build_valid <= 1'b0;
      build_ready <= 1'b0;
      next_set <= 1'b0;
      next_slot <= 1'b0;
    end else if (run) begin
      if (take) begin
        build_valid <= ~build_final;
        build_ready <= 1'b0;
      end else if (!build_valid && cu_ready) begin
        build_valid <= 1'b1;
        build_ready <= 1'b0;
        next_set <= ~next_set;
        next_slot <= ~next_slot;
      end else if (build_valid) begin
        build_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (take) begin
        build_step <= advance_step;
        build_task <= advance_task;
        build_first <= 1'b0;
      end else if (!build_valid && cu_ready) begin
        build_step <= 4'd0;
        build_task <= 8'd0;
        build_first <= 1'b1;
        build_size <= next_size;
        build_set <= next_set;
        build_slot <= next_slot;
      end else if (build_valid && !build_ready) begin
        if (build_left >= {6'd0, build_limit} || (build_step != 4'd5 && build_step != 4'd8)) begin
          build_tasks <= build_limit;
        end else begin
          build_tasks <= build_left[2:0];
        end
        build_final <= (build_step == 4'd8) && (build_left <= {6'd0, build_limit});
      end
    end
  end

  // fetch windows, streams in the last cycles
  assign fetch_task_shift = task_shift(fetch_step, fetch_size);
  assign fetch_width_shift = width_shift(fetch_step, fetch_size);
  assign fetch_last_slice = fetch_slice == 3'((3'd1 << fetch_task_shift) - 3'd1);
  assign fetch_round_end = fetch_active & (fetch_cycle == 2'd3) & fetch_last_slice;
  assign fetch_lead = 2'd3 - fetch_spread;
  assign fetch_read = fetch_active & (fetch_cycle >= fetch_lead);
  assign fetch_stream = fetch_cycle - fetch_lead;
  assign expand = fetch_active & (fetch_slice == 3'd0) & (fetch_cycle == 2'd3);
  assign cu_begin = fetch_active & fetch_first & (fetch_slice == 3'd0) & (fetch_cycle == fetch_lead);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      fetch_slice <= 3'd0;
      fetch_cycle <= 2'd0;
      fetch_parity <= 1'b0;
    end else if (run) begin
      if (take) begin
        fetch_active <= 1'b1;
        fetch_slice <= 3'd0;
        fetch_cycle <= 2'd0;
      end else if (fetch_round_end) begin
        fetch_active <= 1'b0;
      end else if (fetch_active) begin
        fetch_cycle <= fetch_cycle + 2'd1;
        fetch_slice <= fetch_slice + 3'(fetch_cycle == 2'd3);
      end
      if (fetch_active && fetch_cycle == 2'd3) begin
        fetch_parity <= ~fetch_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run && take) begin
      fetch_first <= build_first;
      fetch_final <= build_final;
      fetch_step <= build_step;
      fetch_task <= build_task;
      fetch_tasks <= build_tasks;
      fetch_size <= build_size;
      fetch_set <= build_set;
      fetch_slot <= build_slot;
      fetch_spread <= build_spread;
    end
  end

  // address of the stream's word in this slice
  assign fetch_column = 6'(fetch_task >> fetch_task_shift) + {4'd0, fetch_stream};
  assign fetch_spill = (fetch_column >> fetch_width_shift) != 6'd0;
  assign read_step = fetch_step + 4'(fetch_spill);
  assign read_h = 5'(fetch_column & ((6'd1 << fetch_width_shift) - 6'd1));
  assign read_plane = plane_of(read_step, fetch_size);
  assign read_column = read_h | (5'(right_half(read_step)) << ({1'b0, fetch_size} + 3'd2));
  assign read_row = fetch_slice | (3'(lower_half(read_step)) << fetch_size);
  assign read_addr = 8'({read_column, 3'b000} >> (2'd2 - fetch_size)) | {5'd0, read_row};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_tag0.valid <= 1'b0;
      read_enable <= 3'd0;
    end else if (run) begin
      read_tag0.valid <= fetch_read;
      read_enable <= fetch_read ? (3'd1 << read_plane) : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (run && fetch_read) begin
      read_tag0.plane <= read_plane;
      read_tag0.set <= fetch_set;
      read_tag0.stream <= fetch_stream;
      read_tag0.parity <= fetch_parity;
      read_tag0.release_set <= fetch_final & fetch_round_end;
    end
  end

  // Reset the read address too, so that the macro ports never see an unknown value.
  always_ff @(posedge clk) begin
    if (rst) begin
      pr_set <= 1'b0;
      pr_addr_a <= 8'd0;
      pr_addr_b <= 8'd0;
      pr_addr_c <= 8'd0;
    end else if (run && fetch_read) begin
      pr_set <= fetch_set;
      if (read_plane == PLANE_A) begin
        pr_addr_a <= read_addr;
      end
      if (read_plane == PLANE_B) begin
        pr_addr_b <= read_addr;
      end
      if (read_plane == PLANE_C) begin
        pr_addr_c <= read_addr;
      end
    end
  end

  assign pr_re = read_enable & {3{run}};

  // CU handoff at the first read
  always_ff @(posedge clk) begin
    if (rst) begin
      cu_start <= 1'b0;
    end else begin
      cu_start <= run & cu_begin;
    end
  end

  // Take the metadata from the set itself, which holds still until its release.
  always_ff @(posedge clk) begin
    if (rst) begin
      cu_start_set <= 1'b0;
      cu_start_slot <= 1'b0;
    end else if (run && cu_begin) begin
      cu_start_set <= fetch_set;
      cu_start_slot <= fetch_slot;
    end
  end

  assign cu_start_meta = cu_start_set ? set_meta1 : set_meta0;

  // macro stage, then capture beside each macro
  always_ff @(posedge clk) begin
    if (rst) begin
      read_tag1.valid <= 1'b0;
    end else if (run) begin
      read_tag1 <= read_tag0;
    end
  end

  assign plane_rdata[0][0] = plane_rdata_a0;
  assign plane_rdata[0][1] = plane_rdata_b0;
  assign plane_rdata[0][2] = plane_rdata_c0;
  assign plane_rdata[1][0] = plane_rdata_a1;
  assign plane_rdata[1][1] = plane_rdata_b1;
  assign plane_rdata[1][2] = plane_rdata_c1;

  for (genvar s = 0; s < 2; s++) begin : capture_set
    for (genvar p = 0; p < 3; p++) begin : capture_plane
      logic clk_capture;

      tse_clock_gate u_gate (
        .clk(clk),
        .enable(run_delayed & read_tag1.valid & (read_tag1.set == 1'(s)) & (read_tag1.plane == 2'(p))),
        .test_enable(scan_en),
        .gated_clk(clk_capture)
      );

      logic [63:0] word;

      always_ff @(posedge clk_capture) begin
        word <= plane_rdata[s][p];
      end

      assign capture[s][p] = word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_tag2.valid <= 1'b0;
    end else if (run_delayed) begin
      read_tag2 <= read_tag1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_release <= 1'b0;
    end else begin
      set_release <= run_delayed & read_tag1.valid & read_tag1.release_set;
    end
  end

  always_ff @(posedge clk) begin
    if (run_delayed && read_tag1.valid && read_tag1.release_set) begin
      set_release_id <= read_tag1.set;
    end
  end

  always_comb begin
    case (read_tag2.plane)
      PLANE_A: captured = capture[read_tag2.set][0];
      PLANE_B: captured = capture[read_tag2.set][1];
      default: captured = capture[read_tag2.set][2];
    endcase
  end

  // operand buffer, a word per stream and parity
  for (genvar s = 0; s < STREAMS; s++) begin : stream
    for (genvar p = 0; p < 2; p++) begin : parity
      logic clk_word;

      tse_clock_gate u_gate (
        .clk(clk),
        .enable(run_delayed & read_tag2.valid & (read_tag2.stream == 2'(s)) & (read_tag2.parity == 1'(p))),
        .test_enable(scan_en),
        .gated_clk(clk_word)
      );

      logic [63:0] word;

      always_ff @(posedge clk_word) begin
        word <= captured;
      end

      assign stream_word[s][p] = word;
    end
  end

  // the slice timing of the fetch, six cycles later
  assign fetch_time.active = fetch_active;
  assign fetch_time.cycle = fetch_cycle;
  assign fetch_time.first = fetch_slice == 3'd0;
  assign fetch_time.last = fetch_last_slice;
  assign fetch_time.parity = fetch_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < DELAY; d++) begin
        delay[d] <= '0;
      end
    end else if (run) begin
      delay[0] <= fetch_time;
      for (int d = 1; d < DELAY; d++) begin
        delay[d] <= delay[d-1];
      end
    end
  end

  assign compute_time = delay[DELAY-1];
  assign round_start = compute_time.active & compute_time.first & (compute_time.cycle == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      select_active <= 1'b0;
    end else if (run) begin
      select_active <= compute_time.active;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      select_row <= compute_time.cycle;
      select_parity <= compute_time.parity;
      select_first <= round_start;
      select_last <= compute_time.active & compute_time.last & (compute_time.cycle == 2'd3);
    end
  end

  // tasks of the round, one a group, at the end of its first window
  for (genvar g = 0; g < GROUPS; g++) begin : expansion
    logic [8:0] index;
    logic [8:0] count;
    logic spill;
    logic [3:0] step;
    logic [7:0] local_task;
    logic [1:0] task_bits;
    logic [7:0] task_mask;
    logic [8:0] step_count;
    logic clk_task;
    logic clk_select;
    logic valid;
    logic [1:0] word_stream;
    logic [1:0] kind;
    logic [1:0] length;
    logic shift9;
    beat_tag_t tag;
    logic chosen_valid;
    logic [1:0] chosen_stream;
    logic chosen_shift9;
    beat_tag_t chosen_tag;

    assign index = {1'b0, fetch_task} + 9'(g);
    assign count = task_count(fetch_step, fetch_size);
    assign spill = index >= count;
    assign step = fetch_step + 4'(spill);
    assign local_task = spill ? 8'(index - count) : index[7:0];
    assign task_bits = task_shift(step, fetch_size);
    assign task_mask = (8'd1 << task_bits) - 8'd1;
    assign step_count = task_count(step, fetch_size);

    tse_clock_gate u_task_gate (
      .clk(clk),
      .enable(run & expand),
      .test_enable(scan_en),
      .gated_clk(clk_task)
    );

    always_ff @(posedge clk_task) begin
      valid <= 3'(g) < fetch_tasks;
      word_stream <= 2'((index >> fetch_task_shift) - 9'(fetch_task >> fetch_task_shift));
      kind <= kind_of(step, fetch_size);
      length <= fetch_size + 2'(full_length(step));
      shift9 <= (step == 4'd4) || (step == 4'd5);
      tag.slot <= fetch_slot;
      tag.last <= {1'b0, local_task} == step_count - 9'd1;
      tag.position <= position_of(step);
      tag.quad <= 3'(local_task & task_mask);
      tag.column <= 5'(local_task >> task_bits);
    end

    assign task_kind[g] = kind;
    assign task_length[g] = length;
    assign task_quad[g] = tag.quad;

    tse_clock_gate u_select_gate (
      .clk(clk),
      .enable(run & round_start),
      .test_enable(scan_en),
      .gated_clk(clk_select)
    );

    always_ff @(posedge clk_select) begin
      chosen_valid <= valid;
      chosen_stream <= word_stream;
      chosen_shift9 <= shift9;
      chosen_tag <= tag;
    end

    assign select_valid[g] = chosen_valid;
    assign select_stream[g] = chosen_stream;
    assign select_shift9[g] = chosen_shift9;
    assign select_tag[g] = chosen_tag;
  end

  // kernel selection, looked up in the next cycle
  tse_col_kernel #(
    .LANES(LANES)
  ) u_kernel (
    .clk(clk),
    .scan_en(scan_en),
    .enable(run & compute_time.active),
    .start(round_start),
    .kind(task_kind),
    .length(task_length),
    .quad(task_quad),
    .kernel(kernel_next)
  );

  // lane groups
  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic clk_mac;
    logic clk_result;
    logic [15:0] operand;
    logic [31:0] kernel;
    logic accumulate_first;
    logic shift9;
    logic result_load;
    logic [TAG-1:0] tag;
    logic [63:0] word;

    always_comb begin
      word = stream_word[0][select_parity];
      for (int s = 1; s < STREAMS; s++) begin
        if (select_stream[g] == 2'(s)) begin
          word = stream_word[s][select_parity];
        end
      end
    end

    assign operand_next[g] = word[16*select_row +: 16];

    tse_col_group #(
      .TAG(TAG)
    ) u_group (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .run(run_delayed),
      .operand_next(operand_next[g]),
      .kernel_next(kernel_next[g]),
      .select_valid(select_active & select_valid[g]),
      .select_first(select_first),
      .select_last(select_last),
      .select_shift9(select_shift9[g]),
      .select_tag(select_tag[g]),
      .clk_mac(clk_mac),
      .clk_result(clk_result),
      .operand(operand),
      .kernel(kernel),
      .accumulate_first(accumulate_first),
      .shift9(shift9),
      .result_load(result_load),
      .result_tag(tag)
    );

    assign result_loaded[g] = result_load;
    assign result_tag[g] = tag;

    for (genvar i = 0; i < 4; i++) begin : lane
      tse_col_lane u_lane (
        .clk_mac(clk_mac),
        .clk_result(clk_result),
        .operand(operand),
        .kernel(kernel[8*i+7:8*i]),
        .first(accumulate_first),
        .shift9(shift9),
        .result(result_word[g][16*i+15:16*i])
      );
    end
  end

  // drain from the hold bank, else the results
  always_comb begin
    result_pick = '0;
    hold_pick = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (result_valid[g]) begin
        result_pick = GROUPS'(1) << g;
      end
      if (hold_valid[g]) begin
        hold_pick = GROUPS'(1) << g;
      end
    end
  end

  assign cf_take = ~cf_valid | cf_ready;
  assign drain = cf_take & ((|hold_valid) | (|result_valid));
  assign hold_drained = (drain && (|hold_valid)) ? hold_pick : '0;
  assign result_drained = (drain && !(|hold_valid)) ? result_pick : '0;
  assign hold_left = hold_valid & ~hold_drained;
  assign transfer = (|result_valid) & ~(|hold_left);
  assign hold_valid_next = transfer ? (result_valid & ~result_drained) : hold_left;
  assign result_valid_next = result_loaded | (transfer ? '0 : result_valid);

  // Stall as soon as results wait behind a busy hold bank. The lanes freeze two
  // cycles later, and no round ends within four cycles of the one before.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= '0;
      hold_valid <= '0;
      stall <= 1'b0;
    end else begin
      result_valid <= result_valid_next;
      hold_valid <= hold_valid_next;
      stall <= (|result_valid_next) & (|hold_valid_next);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : hold
    logic clk_hold;

    tse_clock_gate u_gate (
      .clk(clk),
      .enable(transfer & result_valid[g]),
      .test_enable(scan_en),
      .gated_clk(clk_hold)
    );

    logic [63:0] coef;
    beat_tag_t tag;

    always_ff @(posedge clk_hold) begin
      coef <= result_word[g];
      tag <= result_tag[g];
    end

    assign hold_coef[g] = coef;
    assign hold_tag[g] = tag;
  end

  always_comb begin
    drain_coef = '0;
    drain_tag = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (hold_drained[g]) begin
        drain_coef = drain_coef | hold_coef[g];
        drain_tag = drain_tag | hold_tag[g];
      end
      if (result_drained[g]) begin
        drain_coef = drain_coef | result_word[g];
        drain_tag = drain_tag | result_tag[g];
      end
    end
  end

  tse_clock_gate u_cf_gate (
    .clk(clk),
    .enable(drain),
    .test_enable(scan_en),
    .gated_clk(clk_cf)
  );

  always_ff @(posedge clk_cf) begin
    cf_coef <= drain_coef;
    cf_tag <= drain_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cf_valid <= 1'b0;
    end else begin
      cf_valid <= drain | (cf_valid & ~cf_ready);
    end
  end

  assign cf_pos = cf_tag.position;
  assign cf_v0 = {cf_tag.quad, 2'b00};
  assign cf_h = cf_tag.column;
  assign cf_last = cf_tag.last;
  assign cf_slot = cf_tag.slot;

  // a round's results never land on results not yet moved to the hold bank
  assert property (@(posedge clk) disable iff (rst) !((|result_loaded) && (|result_valid) && !transfer));

endmodule
