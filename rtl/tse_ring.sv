module tse_ring
  import tse_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        ring_si,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  output logic        ring_so,
  output config_t     shadow,
  output logic        upd_req,
  input  logic        upd_ack,
  output logic        cap_req,
  input  logic        cap_ack,
  input  logic [31:0] hold
);

  localparam config_t CONFIG_DEFAULT = {OFFSET_DEFAULT, OFFSET_DEFAULT, OFFSET_DEFAULT, ENABLE_DEFAULT};

  logic ring_rst;
  logic [73:0] chain;
  logic upd_ack_sync;
  logic cap_ack_sync;
  logic upd_start;
  logic cap_start;
  logic cap_load;
  logic shadow_clk;

  assign ring_rst = ~ring_rst_n;

  // acknowledge synchronizers
  tse_sync2 u_upd_ack_sync (
    .clk(ring_clk),
    .d(upd_ack),
    .q(upd_ack_sync)
  );

  tse_sync2 u_cap_ack_sync (
    .clk(ring_clk),
    .d(cap_ack),
    .q(cap_ack_sync)
  );

  // a handshake stays busy while its synchronized acknowledge is high, so that
  // an acknowledge left over from a request cut by the ring reset starts nothing
  assign upd_start = ~ring_rst & ring_update & ~upd_req & ~upd_ack_sync;
  assign cap_start = ~ring_rst & ring_capture & ~cap_req & ~cap_ack_sync;
  assign cap_load = ~ring_rst & cap_req & cap_ack_sync;

  // requests
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      upd_req <= 1'b0;
    end else if (upd_start) begin
      upd_req <= 1'b1;
    end else if (upd_ack_sync) begin
      upd_req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cap_req <= 1'b0;
    end else if (cap_start) begin
      cap_req <= 1'b1;
    end else if (cap_ack_sync) begin
      cap_req <= 1'b0;
    end
  end

  // chain
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      chain <= {CONFIG_DEFAULT, 32'd0};
    end else if (cap_load) begin
      chain[31:0] <= hold;
    end else if (ring_shift) begin
      chain <= {ring_si, chain[73:1]};
    end
  end

  assign ring_so = chain[0];

  // shadow
  tse_clock_gate u_shadow_gate (
    .clk(ring_clk),
    .enable(upd_start),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= chain[73:32];
  end

endmodule
