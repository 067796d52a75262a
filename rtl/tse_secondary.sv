module tse_secondary (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cf_valid,
  input  logic        cf_ready,
  input  logic [63:0] cf_coef,
  input  logic [3:0]  cf_pos,
  input  logic [4:0]  cf_v0,
  input  logic [4:0]  cf_h,
  input  logic        cf_last,
  input  logic        cf_slot,
  output logic        queue_stall,

  output logic        sec_valid,
  input  logic        sec_take,
  output logic [63:0] sec_coef,
  output logic [3:0]  sec_pos,
  output logic        sec_slot,
  output logic        sec_last
);

  localparam int BLOCKS = 9;


  logic        accept;
  logic        top_left;
  logic        block_open;
  logic        block_close;
  logic        issue;
  logic        block_done;
  logic [3:0]  write_block;
  logic [3:0]  read_block;
  logic [3:0]  held_blocks;
  logic [3:0]  held_next;
  logic [3:0]  ready_blocks;
  logic [5:0]  step;
  logic        expect_first;
  logic        expect_first_next;
  logic [4:0]  block_tag [BLOCKS];
  logic [63:0] stored [4 * BLOCKS];
  logic [63:0] selected_word;
  logic [4:0]  selected_tag;

  logic        operand_clock;
  logic        product_clock;
  logic        sum_clock;
  logic        output_clock;

  logic        read_valid;
  logic        read_first;
  logic        read_last;
  logic [4:0]  read_tag;
  logic [1:0]  read_group;
  logic signed [15:0] operand;
  logic signed [7:0]  kernel [4];
  logic [127:0] kernel_row [4];

  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic [4:0]  product_tag;
  logic [1:0]  product_group;
  logic signed [21:0] product [4];

  logic        sum_valid;
  logic        sum_last;
  logic [4:0]  sum_tag;
  logic [1:0]  sum_group;
  logic signed [24:0] sum [4];
  logic signed [17:0] rounded [4];
  logic [15:0] clipped [4];

  // beat intake
  assign accept = cf_valid & cf_ready;
  assign top_left = accept & (cf_v0 == 5'd0) & (cf_h < 5'd4);
  assign block_open = top_left & (cf_h[1:0] == 2'd0);
  assign block_close = top_left & (cf_h[1:0] == 2'd3);

  // block store, one word a column of the 4x4 block
  for (genvar entry = 0; entry < 4 * BLOCKS; entry++) begin : word
    logic        word_clock;
    logic [63:0] value;

    tse_clock_gate u_gate (
      .clk         (clk),
      .enable      (top_left & ({write_block, cf_h[1:0]} == 6'(entry))),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      value <= cf_coef;
    end

    assign stored[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (block_open) begin
      block_tag[write_block] <= {cf_slot, cf_pos};
    end
  end

  // queue control
  assign issue = ready_blocks != 4'd0;
  assign block_done = issue & (step == 6'd63);
  assign held_next = held_blocks + 4'(block_open) - 4'(block_done);
  assign expect_first_next = accept ? cf_last : expect_first;

  // a new position always starts with its first top-left beat, so the stream is held only
  // while the next beat may open a block and all nine are taken
  always_ff @(posedge clk) begin
    if (rst) begin
      write_block <= 4'd0;
      read_block <= 4'd0;
      held_blocks <= 4'd0;
      ready_blocks <= 4'd0;
      step <= 6'd0;
      expect_first <= 1'b1;
      queue_stall <= 1'b0;
    end else begin
      if (block_close) begin
        write_block <= (write_block == 4'(BLOCKS - 1)) ? 4'd0 : write_block + 4'd1;
      end
      if (block_done) begin
        read_block <= (read_block == 4'(BLOCKS - 1)) ? 4'd0 : read_block + 4'd1;
      end
      if (issue) begin
        step <= step + 6'd1;
      end
      held_blocks <= held_next;
      ready_blocks <= ready_blocks + 4'(block_close) - 4'(block_done);
      expect_first <= expect_first_next;
      queue_stall <= expect_first_next & (held_next == 4'(BLOCKS));
    end
  end

  // operand and kernel read
  tse_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_comb begin
    selected_word = 64'd0;
    for (int entry = 0; entry < 4 * BLOCKS; entry++) begin
      selected_word = selected_word | (({read_block, step[1:0]} == 6'(entry)) ? stored[entry] : 64'd0);
    end
    selected_tag = 5'd0;
    for (int block = 0; block < BLOCKS; block++) begin
      selected_tag = selected_tag | ((read_block == 4'(block)) ? block_tag[block] : 5'd0);
    end
  end

  // S7_16 rows, column 0 in the top byte
  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      case ({step[5:4], 2'(unit)})
        4'd0: kernel_row[unit] = {8'sd4, 8'sd8, 8'sd13, 8'sd17, 8'sd20, 8'sd24, 8'sd28, 8'sd31, 8'sd34, 8'sd36, 8'sd39, 8'sd41, 8'sd42, 8'sd43, 8'sd44, 8'sd45};
        4'd1: kernel_row[unit] = {8'sd13, 8'sd24, 8'sd34, 8'sd41, 8'sd44, 8'sd44, 8'sd41, 8'sd34, 8'sd24, 8'sd13, 8'sd0, -8'sd13, -8'sd24, -8'sd34, -8'sd41, -8'sd44};
        4'd2: kernel_row[unit] = {8'sd20, 8'sd36, 8'sd44, 8'sd42, 8'sd31, 8'sd13, -8'sd8, -8'sd28, -8'sd41, -8'sd45, -8'sd39, -8'sd24, -8'sd4, 8'sd17, 8'sd34, 8'sd43};
        4'd3: kernel_row[unit] = {8'sd28, 8'sd43, 8'sd41, 8'sd20, -8'sd8, -8'sd34, -8'sd45, -8'sd36, -8'sd13, 8'sd17, 8'sd39, 8'sd44, 8'sd31, 8'sd4, -8'sd24, -8'sd42};
        4'd4: kernel_row[unit] = {8'sd34, 8'sd44, 8'sd24, -8'sd13, -8'sd41, -8'sd41, -8'sd13, 8'sd24, 8'sd44, 8'sd34, 8'sd0, -8'sd34, -8'sd44, -8'sd24, 8'sd13, 8'sd41};
        4'd5: kernel_row[unit] = {8'sd39, 8'sd39, 8'sd0, -8'sd39, -8'sd39, 8'sd0, 8'sd39, 8'sd39, 8'sd0, -8'sd39, -8'sd39, 8'sd0, 8'sd39, 8'sd39, 8'sd0, -8'sd39};
        4'd6: kernel_row[unit] = {8'sd42, 8'sd28, -8'sd24, -8'sd43, -8'sd4, 8'sd41, 8'sd31, -8'sd20, -8'sd44, -8'sd8, 8'sd39, 8'sd34, -8'sd17, -8'sd45, -8'sd13, 8'sd36};
        4'd7: kernel_row[unit] = {8'sd44, 8'sd13, -8'sd41, -8'sd24, 8'sd34, 8'sd34, -8'sd24, -8'sd41, 8'sd13, 8'sd44, 8'sd0, -8'sd44, -8'sd13, 8'sd41, 8'sd24, -8'sd34};
        4'd8: kernel_row[unit] = {8'sd45, -8'sd4, -8'sd44, 8'sd8, 8'sd43, -8'sd13, -8'sd42, 8'sd17, 8'sd41, -8'sd20, -8'sd39, 8'sd24, 8'sd36, -8'sd28, -8'sd34, 8'sd31};
        4'd9: kernel_row[unit] = {8'sd43, -8'sd20, -8'sd34, 8'sd36, 8'sd17, -8'sd44, 8'sd4, 8'sd42, -8'sd24, -8'sd31, 8'sd39, 8'sd13, -8'sd45, 8'sd8, 8'sd41, -8'sd28};
        4'd10: kernel_row[unit] = {8'sd41, -8'sd34, -8'sd13, 8'sd44, -8'sd24, -8'sd24, 8'sd44, -8'sd13, -8'sd34, 8'sd41, 8'sd0, -8'sd41, 8'sd34, 8'sd13, -8'sd44, 8'sd24};
        4'd11: kernel_row[unit] = {8'sd36, -8'sd42, 8'sd13, 8'sd28, -8'sd45, 8'sd24, 8'sd17, -8'sd43, 8'sd34, 8'sd4, -8'sd39, 8'sd41, -8'sd8, -8'sd31, 8'sd44, -8'sd20};
        4'd12: kernel_row[unit] = {8'sd31, -8'sd45, 8'sd34, -8'sd4, -8'sd28, 8'sd44, -8'sd36, 8'sd8, 8'sd24, -8'sd43, 8'sd39, -8'sd13, -8'sd20, 8'sd42, -8'sd41, 8'sd17};
        4'd13: kernel_row[unit] = {8'sd24, -8'sd41, 8'sd44, -8'sd34, 8'sd13, 8'sd13, -8'sd34, 8'sd44, -8'sd41, 8'sd24, 8'sd0, -8'sd24, 8'sd41, -8'sd44, 8'sd34, -8'sd13};
        4'd14: kernel_row[unit] = {8'sd17, -8'sd31, 8'sd41, -8'sd45, 8'sd42, -8'sd34, 8'sd20, -8'sd4, -8'sd13, 8'sd28, -8'sd39, 8'sd44, -8'sd43, 8'sd36, -8'sd24, 8'sd8};
        4'd15: kernel_row[unit] = {8'sd8, -8'sd17, 8'sd24, -8'sd31, 8'sd36, -8'sd41, 8'sd43, -8'sd45, 8'sd44, -8'sd42, 8'sd39, -8'sd34, 8'sd28, -8'sd20, 8'sd13, -8'sd4};
      endcase
    end
  end

  always_ff @(posedge operand_clock) begin
    operand <= selected_word[16 * step[3:2] +: 16];
    for (int unit = 0; unit < 4; unit++) begin
      kernel[unit] <= kernel_row[unit][8 * (15 - step[3:0]) +: 8];
    end
    read_first <= step[3:0] == 4'd0;
    read_last <= step[3:0] == 4'd15;
    read_tag <= selected_tag;
    read_group <= step[5:4];
  end

  // multiply
  tse_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    for (int unit = 0; unit < 4; unit++) begin
      product[unit] <= operand * kernel[unit];
    end
    product_first <= read_first;
    product_last <= read_last;
    product_tag <= read_tag;
    product_group <= read_group;
  end

  // accumulate, starting from the rounding constant
  tse_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    for (int unit = 0; unit < 4; unit++) begin
      sum[unit] <= (product_first ? 25'sd64 : sum[unit]) + 25'(product[unit]);
    end
    sum_last <= product_last;
    sum_tag <= product_tag;
    sum_group <= product_group;
  end

  // round, clip and return
  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      rounded[unit] = sum[unit][24:7];
      if (rounded[unit] > 18'sd32767) begin
        clipped[unit] = 16'h7fff;
      end else if (rounded[unit] < -18'sd32768) begin
        clipped[unit] = 16'h8000;
      end else begin
        clipped[unit] = rounded[unit][15:0];
      end
    end
  end

  tse_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (sum_valid & sum_last),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    for (int unit = 0; unit < 4; unit++) begin
      sec_coef[16 * unit +: 16] <= clipped[unit];
    end
    sec_slot <= sum_tag[4];
    sec_pos <= sum_tag[3:0];
    sec_last <= sum_group == 2'd3;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      sec_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      product_valid <= read_valid;
      sum_valid <= product_valid;
      sec_valid <= (sum_valid & sum_last) | (sec_valid & ~sec_take);
    end
  end

endmodule
