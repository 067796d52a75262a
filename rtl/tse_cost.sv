module tse_cost
  import tse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cu_start,
  input  logic        cu_start_slot,
  input  cu_meta_t    cu_start_meta,
  output logic [1:0]  slot_free,

  input  logic        cf_valid,
  output logic        cf_ready,
  input  logic [63:0] cf_coef,
  input  logic [3:0]  cf_pos,
  input  logic [4:0]  cf_v0,
  input  logic [4:0]  cf_h,
  input  logic        cf_last,
  input  logic        cf_slot,

  input  logic        queue_stall,
  input  logic        sec_valid,
  output logic        sec_take,
  input  logic [63:0] sec_coef,
  input  logic [3:0]  sec_pos,
  input  logic        sec_slot,
  input  logic        sec_last,

  output logic        dec_push,
  output logic [63:0] dec_word,
  input  logic        dec_space
);

  localparam int BEAT_STAGES = 9;
  localparam int PENDING_DEPTH = 10;
  localparam int CANDIDATES = 18;

  typedef struct packed {
    logic       last;
    logic       secondary;
    logic       top_left;
    logic       slot;
    logic [3:0] pos;
  } beat_t;

  typedef struct packed {
    logic        slot;
    logic [3:0]  pos;
    logic [24:0] error;
    logic [15:0] rate;
    logic        parity;
  } pending_t;

  typedef struct packed {
    logic        secondary;
    logic        slot;
    logic [3:0]  pos;
    logic [24:0] error_rest;
    logic [18:0] error_block;
    logic [15:0] rate_rest;
    logic [9:0]  rate_block;
    logic        parity;
  } candidate_t;

  cu_meta_t    meta [2];

  logic        priority_stall;
  logic [2:0]  sec_wait;
  logic        take_primary;
  logic        beat_valid [BEAT_STAGES];
  beat_t       beat [BEAT_STAGES];
  beat_t       beat_next;
  beat_t       quant_beat;
  cu_meta_t    quant_meta;
  beat_t       sum_beat;
  logic [63:0] coef;
  logic        coef_clock;

  logic        half;
  logic [6:0]  quant_index;
  logic [15:0] scale_entry;
  logic [15:0] dequant_entry;
  logic [15:0] quant_scale;
  logic [15:0] dequant_scale [1:4];
  logic [3:0]  shift [1:5];
  logic [7:0]  offset [1:3];

  logic [14:0] lane_error [4];
  logic [5:0]  lane_rate [4];
  logic [3:0]  lane_nonzero;

  logic [16:0] beat_error;
  logic [7:0]  beat_rate;
  logic        beat_parity;

  logic        is_rest;
  logic        is_top_left;
  logic        is_secondary;
  logic        primary_done;
  logic        secondary_done;
  logic [24:0] rest_error;
  logic [15:0] rest_rate;
  logic        rest_parity;
  logic [18:0] top_error;
  logic [9:0]  top_rate;
  logic        top_parity;
  logic [18:0] block_error;
  logic [9:0]  block_rate;
  logic        block_parity;
  logic [24:0] rest_error_sum;
  logic [15:0] rest_rate_sum;
  logic        rest_parity_sum;
  logic [18:0] top_error_sum;
  logic [9:0]  top_rate_sum;
  logic        top_parity_sum;
  logic [18:0] block_error_sum;
  logic [9:0]  block_rate_sum;
  logic        block_parity_sum;

  pending_t    pending [PENDING_DEPTH];
  pending_t    pending_head;
  logic [3:0]  pending_write;
  logic [3:0]  pending_read;
  logic [3:0]  pending_count;
  logic        secondary_held;
  logic [18:0] secondary_error;
  logic [9:0]  secondary_rate;
  logic        secondary_parity;
  logic        combine;

  logic        candidate_valid;
  candidate_t  candidate;
  candidate_t  candidate_next;
  logic        candidate_clock;

  logic        sum_valid;
  logic        sum_slot;
  logic        sum_half;
  logic        sum_enabled;
  logic [4:0]  sum_index;
  logic [24:0] sum_error;
  logic [15:0] sum_rate;
  logic [30:0] sum_discarded;
  logic [3:0]  discard_mask;
  logic [31:0] enable_bits;
  cu_meta_t    candidate_meta;

  logic        distortion_valid;
  logic        distortion_slot;
  logic        distortion_enabled;
  logic [4:0]  distortion_index;
  logic [30:0] distortion;
  logic [31:0] rate_cost;
  cu_meta_t    rate_meta;
  logic [15:0] lambda;

  logic        cost_valid;
  logic        cost_slot;
  logic        cost_enabled;
  logic [4:0]  cost_index;
  logic [34:0] cost;

  logic [34:0] best_cost [2];
  logic [4:0]  best_index [2];
  logic [1:0]  found;
  logic [4:0]  seen [2];
  logic        better;
  logic        out_slot;
  cu_meta_t    out_meta;

  // slot metadata
  for (genvar slot = 0; slot < 2; slot++) begin : slot_meta
    logic     meta_clock;
    cu_meta_t value;

    tse_clock_gate u_gate (
      .clk         (clk),
      .enable      (cu_start & (cu_start_slot == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (meta_clock)
    );

    always_ff @(posedge meta_clock) begin
      value <= cu_start_meta;
    end

    assign meta[slot] = value;
  end

  // a secondary beat waits up to eight cycles for a gap in the primary stream and then
  // holds the stream for one cycle, well within the 16 cycles to the next one
  assign cf_ready = ~queue_stall & ~priority_stall;
  assign take_primary = cf_valid & cf_ready;
  assign sec_take = sec_valid & ~take_primary;

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_stall <= 1'b0;
      sec_wait <= 3'd0;
    end else begin
      priority_stall <= sec_valid & take_primary & (sec_wait == 3'd7);
      sec_wait <= (sec_valid & ~sec_take) ? sec_wait + 3'd1 : 3'd0;
    end
  end

  // beat intake
  always_comb begin
    if (take_primary) begin
      beat_next.last = cf_last;
      beat_next.secondary = 1'b0;
      beat_next.top_left = (cf_v0 == 5'd0) & (cf_h < 5'd4);
      beat_next.slot = cf_slot;
      beat_next.pos = cf_pos;
    end else begin
      beat_next.last = sec_last;
      beat_next.secondary = 1'b1;
      beat_next.top_left = 1'b0;
      beat_next.slot = sec_slot;
      beat_next.pos = sec_pos;
    end
  end

  tse_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (take_primary | sec_valid),
    .test_enable (scan_en),
    .gated_clk   (coef_clock)
  );

  always_ff @(posedge coef_clock) begin
    coef <= take_primary ? cf_coef : sec_coef;
  end

  always_ff @(posedge clk) begin
    beat[0] <= beat_next;
    for (int stage = 1; stage < BEAT_STAGES; stage++) begin
      beat[stage] <= beat[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < BEAT_STAGES; stage++) begin
        beat_valid[stage] <= 1'b0;
      end
    end else begin
      beat_valid[0] <= take_primary | sec_valid;
      for (int stage = 1; stage < BEAT_STAGES; stage++) begin
        beat_valid[stage] <= beat_valid[stage - 1];
      end
    end
  end

  // quantizer step, shared by the lanes
  assign quant_beat = beat[0];
  assign quant_meta = meta[quant_beat.slot];
  assign half = (quant_beat.pos >= 4'd1) & (quant_beat.pos <= 4'd4);
  assign quant_index = quant_meta.qp + {4'd0, half, 2'b00};

  always_comb begin
    case (quant_index[2:0])
      3'd0: scale_entry = 16'd32768;
      3'd1: scale_entry = 16'd30048;
      3'd2: scale_entry = 16'd27554;
      3'd3: scale_entry = 16'd25268;
      3'd4: scale_entry = 16'd23170;
      3'd5: scale_entry = 16'd21247;
      3'd6: scale_entry = 16'd19484;
      default: scale_entry = 16'd17867;
    endcase
    case (quant_index[2:0])
      3'd0: dequant_entry = 16'd32768;
      3'd1: dequant_entry = 16'd35734;
      3'd2: dequant_entry = 16'd38968;
      3'd3: dequant_entry = 16'd42495;
      3'd4: dequant_entry = 16'd46341;
      3'd5: dequant_entry = 16'd50535;
      3'd6: dequant_entry = 16'd55109;
      default: dequant_entry = 16'd60097;
    endcase
  end

  always_ff @(posedge clk) begin
    quant_scale <= scale_entry;
    dequant_scale[1] <= dequant_entry;
    shift[1] <= quant_index[6:3];
    offset[1] <= quant_meta.offset;
    for (int stage = 2; stage <= 4; stage++) begin
      dequant_scale[stage] <= dequant_scale[stage - 1];
    end
    for (int stage = 2; stage <= 5; stage++) begin
      shift[stage] <= shift[stage - 1];
    end
    for (int stage = 2; stage <= 3; stage++) begin
      offset[stage] <= offset[stage - 1];
    end
  end

  // quantize and cost lanes
  for (genvar index = 0; index < 4; index++) begin : lane
    tse_quant_lane u_lane (
      .clk           (clk),
      .coef          (coef[16 * index +: 16]),
      .quant_scale   (quant_scale),
      .level_shift   (shift[2]),
      .offset        (offset[3]),
      .dequant_scale (dequant_scale[4]),
      .dequant_shift (shift[5]),
      .error         (lane_error[index]),
      .rate          (lane_rate[index]),
      .nonzero       (lane_nonzero[index])
    );
  end

  // beat sums
  always_ff @(posedge clk) begin
    beat_error <= 17'(lane_error[0]) + 17'(lane_error[1]) + 17'(lane_error[2]) + 17'(lane_error[3]);
    beat_rate <= 8'(lane_rate[0]) + 8'(lane_rate[1]) + 8'(lane_rate[2]) + 8'(lane_rate[3]);
    beat_parity <= ^lane_nonzero;
  end

  // position sums, kept apart for the primary remainder, the primary top-left block and
  // the secondary block
  assign sum_beat = beat[BEAT_STAGES - 1];
  assign is_rest = beat_valid[BEAT_STAGES - 1] & ~sum_beat.secondary & ~sum_beat.top_left;
  assign is_top_left = beat_valid[BEAT_STAGES - 1] & sum_beat.top_left;
  assign is_secondary = beat_valid[BEAT_STAGES - 1] & sum_beat.secondary;
  assign primary_done = beat_valid[BEAT_STAGES - 1] & sum_beat.last & ~is_secondary;
  assign secondary_done = is_secondary & sum_beat.last;

  always_comb begin
    rest_error_sum = rest_error + (is_rest ? 25'(beat_error) : 25'd0);
    rest_rate_sum = rest_rate + (is_rest ? 16'(beat_rate) : 16'd0);
    rest_parity_sum = rest_parity ^ (is_rest & beat_parity);
    top_error_sum = top_error + (is_top_left ? 19'(beat_error) : 19'd0);
    top_rate_sum = top_rate + (is_top_left ? 10'(beat_rate) : 10'd0);
    top_parity_sum = top_parity ^ (is_top_left & beat_parity);
    block_error_sum = block_error + (is_secondary ? 19'(beat_error) : 19'd0);
    block_rate_sum = block_rate + (is_secondary ? 10'(beat_rate) : 10'd0);
    block_parity_sum = block_parity ^ (is_secondary & beat_parity);
  end

  always_ff @(posedge clk) begin
    if (rst | primary_done) begin
      rest_error <= 25'd0;
      rest_rate <= 16'd0;
      rest_parity <= 1'b0;
      top_error <= 19'd0;
      top_rate <= 10'd0;
      top_parity <= 1'b0;
    end else begin
      rest_error <= rest_error_sum;
      rest_rate <= rest_rate_sum;
      rest_parity <= rest_parity_sum;
      top_error <= top_error_sum;
      top_rate <= top_rate_sum;
      top_parity <= top_parity_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | secondary_done) begin
      block_error <= 19'd0;
      block_rate <= 10'd0;
      block_parity <= 1'b0;
    end else begin
      block_error <= block_error_sum;
      block_rate <= block_rate_sum;
      block_parity <= block_parity_sum;
    end
  end

  // remainders wait here for their secondary blocks, which finish in the same order, and
  // ten entries cover the nine queued blocks and a tenth position that finishes while the
  // oldest block's last beat is still in the lanes
  for (genvar entry = 0; entry < PENDING_DEPTH; entry++) begin : pending_entry
    logic     entry_clock;
    pending_t value;

    tse_clock_gate u_gate (
      .clk         (clk),
      .enable      (primary_done & (pending_write == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= {sum_beat.slot, sum_beat.pos, rest_error_sum, rest_rate_sum, rest_parity_sum};
    end

    assign pending[entry] = value;
  end

  always_comb begin
    pending_head = '0;
    for (int entry = 0; entry < PENDING_DEPTH; entry++) begin
      pending_head = pending_head | ((pending_read == 4'(entry)) ? pending[entry] : '0);
    end
  end
  assign combine = secondary_held & (pending_count != 4'd0) & ~primary_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_write <= 4'd0;
      pending_read <= 4'd0;
      pending_count <= 4'd0;
      secondary_held <= 1'b0;
    end else begin
      if (primary_done) begin
        pending_write <= (pending_write == 4'(PENDING_DEPTH - 1)) ? 4'd0 : pending_write + 4'd1;
      end
      if (combine) begin
        pending_read <= (pending_read == 4'(PENDING_DEPTH - 1)) ? 4'd0 : pending_read + 4'd1;
      end
      pending_count <= pending_count + 4'(primary_done) - 4'(combine);
      secondary_held <= secondary_done | (secondary_held & ~combine);
    end
  end

  always_ff @(posedge clk) begin
    if (secondary_done) begin
      secondary_error <= block_error_sum;
      secondary_rate <= block_rate_sum;
      secondary_parity <= block_parity_sum;
    end
  end

  // candidate operands, s = 0 from the primary sums, s = 1 from a remainder and its block
  always_comb begin
    if (primary_done) begin
      candidate_next.secondary = 1'b0;
      candidate_next.slot = sum_beat.slot;
      candidate_next.pos = sum_beat.pos;
      candidate_next.error_rest = rest_error_sum;
      candidate_next.error_block = top_error_sum;
      candidate_next.rate_rest = rest_rate_sum;
      candidate_next.rate_block = top_rate_sum;
      candidate_next.parity = rest_parity_sum ^ top_parity_sum;
    end else begin
      candidate_next.secondary = 1'b1;
      candidate_next.slot = pending_head.slot;
      candidate_next.pos = pending_head.pos;
      candidate_next.error_rest = pending_head.error;
      candidate_next.error_block = secondary_error;
      candidate_next.rate_rest = pending_head.rate;
      candidate_next.rate_block = secondary_rate;
      candidate_next.parity = pending_head.parity ^ secondary_parity;
    end
  end

  tse_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (primary_done | combine),
    .test_enable (scan_en),
    .gated_clk   (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    candidate <= candidate_next;
  end

  // quadrants that each position discards, as {TL, TR, BL, BR}
  always_comb begin
    case (candidate.pos)
      4'd1: discard_mask = 4'b0101;
      4'd2: discard_mask = 4'b1010;
      4'd3: discard_mask = 4'b0011;
      4'd4: discard_mask = 4'b1100;
      4'd5: discard_mask = 4'b0111;
      4'd6: discard_mask = 4'b1011;
      4'd7: discard_mask = 4'b1101;
      4'd8: discard_mask = 4'b1110;
      default: discard_mask = 4'b0000;
    endcase
  end

  // candidate sums and discarded energy
  assign candidate_meta = meta[candidate.slot];
  assign enable_bits = 32'(candidate_meta.enable);

  always_ff @(posedge clk) begin
    sum_slot <= candidate.slot;
    sum_half <= (candidate.pos >= 4'd1) & (candidate.pos <= 4'd4);
    sum_index <= {candidate.pos, candidate.secondary};
    sum_enabled <= enable_bits[{candidate.pos, candidate.secondary}] & (candidate.parity == candidate.secondary);
    sum_error <= candidate.error_rest + 25'(candidate.error_block);
    sum_rate <= candidate.rate_rest + 16'(candidate.rate_block);
    sum_discarded <= (discard_mask[3] ? 31'(candidate_meta.energy_tl) : 31'd0)
                   + (discard_mask[2] ? 31'(candidate_meta.energy_tr) : 31'd0)
                   + (discard_mask[1] ? 31'(candidate_meta.energy_bl) : 31'd0)
                   + (discard_mask[0] ? 31'(candidate_meta.energy_br) : 31'd0);
  end

  // distortion and rate cost
  assign rate_meta = meta[sum_slot];
  assign lambda = rate_meta.lambda;

  always_ff @(posedge clk) begin
    distortion_slot <= sum_slot;
    distortion_enabled <= sum_enabled;
    distortion_index <= sum_index;
    distortion <= (sum_half ? 31'(sum_error >> 1) : 31'(sum_error)) + sum_discarded;
    rate_cost <= lambda * sum_rate;
  end

  // J = 16 D + lambda R
  always_ff @(posedge clk) begin
    cost_slot <= distortion_slot;
    cost_enabled <= distortion_enabled;
    cost_index <= distortion_index;
    cost <= {distortion, 4'd0} + 35'(rate_cost);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      sum_valid <= 1'b0;
      distortion_valid <= 1'b0;
      cost_valid <= 1'b0;
    end else begin
      candidate_valid <= primary_done | combine;
      sum_valid <= candidate_valid;
      distortion_valid <= sum_valid;
      cost_valid <= distortion_valid;
    end
  end

  // running minimum, a tie going to the lower index
  assign better = cost_valid & cost_enabled & (~found[cost_slot] | ({cost, cost_index} < {best_cost[cost_slot], best_index[cost_slot]}));

  for (genvar slot = 0; slot < 2; slot++) begin : slot_best
    logic        best_clock;
    logic [34:0] value;
    logic [4:0]  index;

    tse_clock_gate u_gate (
      .clk         (clk),
      .enable      (better & (cost_slot == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (best_clock)
    );

    always_ff @(posedge best_clock) begin
      value <= cost;
      index <= cost_index;
    end

    assign best_cost[slot] = value;
    assign best_index[slot] = index;
  end

  // decision handoff, in slot order
  assign out_meta = meta[out_slot];
  assign dec_push = (seen[out_slot] == 5'(CANDIDATES)) & dec_space;

  always_comb begin
    dec_word[63:56] = out_meta.tag;
    dec_word[55:54] = out_meta.size;
    dec_word[53] = found[out_slot];
    dec_word[52:48] = found[out_slot] ? best_index[out_slot] : 5'd0;
    dec_word[47:0] = found[out_slot] ? 48'(best_cost[out_slot]) : {48{1'b1}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      found <= 2'b00;
      seen[0] <= 5'd0;
      seen[1] <= 5'd0;
      out_slot <= 1'b0;
      slot_free <= 2'b11;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (dec_push & (out_slot == 1'(slot))) begin
          found[slot] <= 1'b0;
          seen[slot] <= 5'd0;
          slot_free[slot] <= 1'b1;
        end else begin
          if (better & (cost_slot == 1'(slot))) begin
            found[slot] <= 1'b1;
          end
          if (cost_valid & (cost_slot == 1'(slot))) begin
            seen[slot] <= seen[slot] + 5'd1;
          end
          if (cu_start & (cu_start_slot == 1'(slot))) begin
            slot_free[slot] <= 1'b0;
          end
        end
      end
      if (dec_push) begin
        out_slot <= ~out_slot;
      end
    end
  end

endmodule
