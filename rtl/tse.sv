module tse #(
  parameter int LANES = tse_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        res_valid,
  input  logic        res_hdr,
  input  logic [63:0] res_data,
  output logic        res_ready,
  output logic        dec_valid,
  output logic [63:0] dec_data,
  input  logic        dec_ready,
  input  logic        ring_si,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  output logic        ring_so,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic               core_rst;
  tse_pkg::config_t   active_config;
  logic               err_event;
  logic [1:0]         res_ce;
  logic [1:0]         res_we;
  logic [7:0]         res_addr0;
  logic [7:0]         res_addr1;
  logic [63:0]        res_wdata0;
  logic [63:0]        res_wdata1;
  logic [63:0]        res_rdata0;
  logic [63:0]        res_rdata1;
  tse_pkg::cu_meta_t  set_meta0;
  tse_pkg::cu_meta_t  set_meta1;
  logic [1:0]         set_full;
  logic               set_done;
  logic               set_done_id;
  logic               set_release;
  logic               set_release_id;
  logic [1:0]         buf_busy;
  logic [1:0]         buf_complete;
  logic [1:0][1:0]    buf_size;
  logic               write_buf;
  logic [7:0]         write_ptr;
  logic               write_now;
  logic               read_next;
  logic               read_next_buf;
  logic               read_now;
  logic               read_buf;
  logic [7:0]         read_addr;

  logic [2:0]         pw_we;
  logic               pw_set;
  logic [7:0]         pw_addr;
  logic [63:0]        pw_data_a;
  logic [63:0]        pw_data_b;
  logic [63:0]        pw_data_c;
  logic [2:0]         pr_re;
  logic               pr_set;
  logic [7:0]         pr_addr_a;
  logic [7:0]         pr_addr_b;
  logic [7:0]         pr_addr_c;
  logic [63:0]        plane_rdata_a0;
  logic [63:0]        plane_rdata_b0;
  logic [63:0]        plane_rdata_c0;
  logic [63:0]        plane_rdata_a1;
  logic [63:0]        plane_rdata_b1;
  logic [63:0]        plane_rdata_c1;
  logic [2:0]         plane_we0;
  logic [2:0]         plane_we1;
  logic [2:0]         plane_re0;
  logic [2:0]         plane_re1;

  logic               cu_start;
  logic               cu_start_slot;
  tse_pkg::cu_meta_t  cu_start_meta;
  logic [1:0]         slot_free;
  logic               cf_valid;
  logic               cf_ready;
  logic [63:0]        cf_coef;
  logic [3:0]         cf_pos;
  logic [4:0]         cf_v0;
  logic [4:0]         cf_h;
  logic               cf_last;
  logic               cf_slot;

  logic               queue_stall;
  logic               sec_valid;
  logic               sec_take;
  logic [63:0]        sec_coef;
  logic [3:0]         sec_pos;
  logic               sec_slot;
  logic               sec_last;
  logic               dec_push;
  logic [63:0]        dec_word;
  logic               dec_space;
  logic               dec_event;

  tse_pkg::config_t   shadow;
  logic               upd_req;
  logic               upd_ack;
  logic               cap_req;
  logic               cap_ack;
  logic [31:0]        hold;

  // scan chains are stitched after the floorplan
  assign scan_out = '0;

  // core reset
  always_ff @(posedge clk) begin
    core_rst <= ~rst_n;
  end

  // front end
  tse_intake #(
    .LANES(LANES)
  ) u_intake (
    .clk(clk),
    .rst(core_rst),
    .rst_n_port(rst_n),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_hdr(res_hdr),
    .res_data(res_data),
    .res_ready(res_ready),
    .active_config(active_config),
    .err_event(err_event),
    .res_ce(res_ce),
    .res_we(res_we),
    .res_addr0(res_addr0),
    .res_addr1(res_addr1),
    .res_wdata0(res_wdata0),
    .res_wdata1(res_wdata1),
    .set_meta0(set_meta0),
    .set_meta1(set_meta1),
    .buf_busy(buf_busy),
    .buf_complete(buf_complete),
    .buf_size(buf_size),
    .write_buf(write_buf),
    .write_ptr(write_ptr),
    .write_now(write_now),
    .read_next(read_next),
    .read_next_buf(read_next_buf),
    .read_now(read_now),
    .read_buf(read_buf),
    .read_addr(read_addr),
    .set_done(set_done),
    .set_done_id(set_done_id)
  );

  tse_row_engine #(
    .LANES(LANES)
  ) u_row (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .buf_busy(buf_busy),
    .buf_complete(buf_complete),
    .buf_size(buf_size),
    .write_buf(write_buf),
    .write_ptr(write_ptr),
    .write_now(write_now),
    .read_next(read_next),
    .read_next_buf(read_next_buf),
    .read_now(read_now),
    .read_buf(read_buf),
    .read_addr(read_addr),
    .res_rdata0(res_rdata0),
    .res_rdata1(res_rdata1),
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

  // residual macros
  tse_sram_256x64 u_res_buf0 (
    .clk(clk),
    .ce(res_ce[0]),
    .we(res_we[0]),
    .addr(res_addr0),
    .wdata(res_wdata0),
    .rdata(res_rdata0)
  );

  tse_sram_256x64 u_res_buf1 (
    .clk(clk),
    .ce(res_ce[1]),
    .we(res_we[1]),
    .addr(res_addr1),
    .wdata(res_wdata1),
    .rdata(res_rdata1)
  );

  // plane macros
  assign plane_we0 = pw_we & {3{~pw_set}};
  assign plane_we1 = pw_we & {3{pw_set}};
  assign plane_re0 = pr_re & {3{~pr_set}};
  assign plane_re1 = pr_re & {3{pr_set}};

  tse_sram_256x64 u_plane_a0 (
    .clk(clk),
    .ce(plane_we0[0] | plane_re0[0]),
    .we(plane_we0[0]),
    .addr(plane_we0[0] ? pw_addr : pr_addr_a),
    .wdata(pw_data_a),
    .rdata(plane_rdata_a0)
  );

  tse_sram_256x64 u_plane_b0 (
    .clk(clk),
    .ce(plane_we0[1] | plane_re0[1]),
    .we(plane_we0[1]),
    .addr(plane_we0[1] ? pw_addr : pr_addr_b),
    .wdata(pw_data_b),
    .rdata(plane_rdata_b0)
  );

  tse_sram_256x64 u_plane_c0 (
    .clk(clk),
    .ce(plane_we0[2] | plane_re0[2]),
    .we(plane_we0[2]),
    .addr(plane_we0[2] ? pw_addr : pr_addr_c),
    .wdata(pw_data_c),
    .rdata(plane_rdata_c0)
  );

  tse_sram_256x64 u_plane_a1 (
    .clk(clk),
    .ce(plane_we1[0] | plane_re1[0]),
    .we(plane_we1[0]),
    .addr(plane_we1[0] ? pw_addr : pr_addr_a),
    .wdata(pw_data_a),
    .rdata(plane_rdata_a1)
  );

  tse_sram_256x64 u_plane_b1 (
    .clk(clk),
    .ce(plane_we1[1] | plane_re1[1]),
    .we(plane_we1[1]),
    .addr(plane_we1[1] ? pw_addr : pr_addr_b),
    .wdata(pw_data_b),
    .rdata(plane_rdata_b1)
  );

  tse_sram_256x64 u_plane_c1 (
    .clk(clk),
    .ce(plane_we1[2] | plane_re1[2]),
    .we(plane_we1[2]),
    .addr(plane_we1[2] ? pw_addr : pr_addr_c),
    .wdata(pw_data_c),
    .rdata(plane_rdata_c1)
  );

  // column engine
  tse_col_engine #(
    .LANES(LANES)
  ) u_col (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .set_full(set_full),
    .set_meta0(set_meta0),
    .set_meta1(set_meta1),
    .set_release(set_release),
    .set_release_id(set_release_id),
    .pr_re(pr_re),
    .pr_set(pr_set),
    .pr_addr_a(pr_addr_a),
    .pr_addr_b(pr_addr_b),
    .pr_addr_c(pr_addr_c),
    .plane_rdata_a0(plane_rdata_a0),
    .plane_rdata_b0(plane_rdata_b0),
    .plane_rdata_c0(plane_rdata_c0),
    .plane_rdata_a1(plane_rdata_a1),
    .plane_rdata_b1(plane_rdata_b1),
    .plane_rdata_c1(plane_rdata_c1),
    .cu_start(cu_start),
    .cu_start_slot(cu_start_slot),
    .cu_start_meta(cu_start_meta),
    .slot_free(slot_free),
    .cf_valid(cf_valid),
    .cf_ready(cf_ready),
    .cf_coef(cf_coef),
    .cf_pos(cf_pos),
    .cf_v0(cf_v0),
    .cf_h(cf_h),
    .cf_last(cf_last),
    .cf_slot(cf_slot)
  );

  // back end
  tse_secondary u_sec (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .cf_valid(cf_valid),
    .cf_ready(cf_ready),
    .cf_coef(cf_coef),
    .cf_pos(cf_pos),
    .cf_v0(cf_v0),
    .cf_h(cf_h),
    .cf_last(cf_last),
    .cf_slot(cf_slot),
    .queue_stall(queue_stall),
    .sec_valid(sec_valid),
    .sec_take(sec_take),
    .sec_coef(sec_coef),
    .sec_pos(sec_pos),
    .sec_slot(sec_slot),
    .sec_last(sec_last)
  );

  tse_cost u_cost (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .cu_start(cu_start),
    .cu_start_slot(cu_start_slot),
    .cu_start_meta(cu_start_meta),
    .slot_free(slot_free),
    .cf_valid(cf_valid),
    .cf_ready(cf_ready),
    .cf_coef(cf_coef),
    .cf_pos(cf_pos),
    .cf_v0(cf_v0),
    .cf_h(cf_h),
    .cf_last(cf_last),
    .cf_slot(cf_slot),
    .queue_stall(queue_stall),
    .sec_valid(sec_valid),
    .sec_take(sec_take),
    .sec_coef(sec_coef),
    .sec_pos(sec_pos),
    .sec_slot(sec_slot),
    .sec_last(sec_last),
    .dec_push(dec_push),
    .dec_word(dec_word),
    .dec_space(dec_space)
  );

  tse_decision u_dec (
    .clk(clk),
    .rst(core_rst),
    .rst_n_port(rst_n),
    .scan_en(scan_en),
    .push(dec_push),
    .word(dec_word),
    .space(dec_space),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_ready(dec_ready),
    .dec_event(dec_event)
  );

  // configuration ring
  tse_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .ring_si(ring_si),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_capture(ring_capture),
    .ring_so(ring_so),
    .shadow(shadow),
    .upd_req(upd_req),
    .upd_ack(upd_ack),
    .cap_req(cap_req),
    .cap_ack(cap_ack),
    .hold(hold)
  );

  tse_ring_core u_ring_core (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .upd_req(upd_req),
    .upd_ack(upd_ack),
    .shadow(shadow),
    .cap_req(cap_req),
    .cap_ack(cap_ack),
    .hold(hold),
    .err_event(err_event),
    .dec_event(dec_event),
    .active_config(active_config)
  );

endmodule
