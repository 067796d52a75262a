module tse_decision (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n_port,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] word,
  output logic        space,

  output logic        dec_valid,
  output logic [63:0] dec_data,
  input  logic        dec_ready,
  output logic        dec_event
);

  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        pop;
  logic        head_load;
  logic        tail_load;
  logic        tail_clock;
  logic [63:0] tail;

  assign space = count != 2'd2;
  assign pop = dec_valid & dec_ready;
  assign count_next = rst ? 2'd0 : count + 2'(push) - 2'(pop);

  // two-entry queue, the head drives the port
  assign head_load = (push & ((count == 2'd0) | ((count == 2'd1) & pop))) | (pop & (count == 2'd2));
  assign tail_load = push & (count == 2'd1) & ~pop;

  tse_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  // the port register stays on the ungated clock, next to dec_valid
  always_ff @(posedge clk) begin
    if (head_load) begin
      dec_data <= (count == 2'd2) ? tail : word;
    end
  end

  always_ff @(posedge tail_clock) begin
    tail <= word;
  end

  // dec_valid takes the reset port directly, so that it drops at the first edge of a reset
  always_ff @(posedge clk) begin
    count <= count_next;
    dec_valid <= rst_n_port & (count_next != 2'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_event <= 1'b0;
    end else begin
      dec_event <= pop;
    end
  end

endmodule
