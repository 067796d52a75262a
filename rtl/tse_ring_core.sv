module tse_ring_core
  import tse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        upd_req,
  output logic        upd_ack,
  input  config_t     shadow,
  input  logic        cap_req,
  output logic        cap_ack,
  output logic [31:0] hold,
  input  logic        err_event,
  input  logic        dec_event,
  output config_t     active_config
);

  localparam config_t CONFIG_DEFAULT = {OFFSET_DEFAULT, OFFSET_DEFAULT, OFFSET_DEFAULT, ENABLE_DEFAULT};

  logic upd_req_sync;
  logic cap_req_sync;
  logic upd_rise;
  logic cap_rise;
  logic config_clk;
  logic hold_clk;
  logic [15:0] error_count;
  logic [15:0] decision_count;

  // request synchronizers
  tse_sync2 u_upd_req_sync (
    .clk(clk),
    .d(upd_req),
    .q(upd_req_sync)
  );

  tse_sync2 u_cap_req_sync (
    .clk(clk),
    .d(cap_req),
    .q(cap_req_sync)
  );

  // acknowledges follow the requests through the core reset, so that the ring
  // never waits on a core in reset
  always_ff @(posedge clk) begin
    upd_ack <= upd_req_sync;
    cap_ack <= cap_req_sync;
  end

  assign upd_rise = upd_req_sync & ~upd_ack;
  assign cap_rise = cap_req_sync & ~cap_ack;

  // active configuration
  tse_clock_gate u_config_gate (
    .clk(clk),
    .enable(rst | upd_rise),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    active_config <= rst ? CONFIG_DEFAULT : shadow;
  end

  // status counters
  always_ff @(posedge clk) begin
    if (rst) begin
      error_count <= '0;
    end else if (err_event) begin
      error_count <= error_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_count <= '0;
    end else if (dec_event) begin
      decision_count <= decision_count + 16'd1;
    end
  end

  // hold
  tse_clock_gate u_hold_gate (
    .clk(clk),
    .enable(cap_rise),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  // zero in reset, since the counters keep their old values up to its first edge
  always_ff @(posedge hold_clk) begin
    hold <= rst ? 32'd0 : {error_count, decision_count};
  end

endmodule
