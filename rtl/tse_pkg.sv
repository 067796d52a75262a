package tse_pkg;

  // lane count of each engine, a multiple of four from 12 to 20; the top's
  // parameter LANES defaults to it and is passed down
  localparam int LANES = 12;

  // size codes
  localparam logic [1:0] SIZE8 = 2'd0;
  localparam logic [1:0] SIZE16 = 2'd1;
  localparam logic [1:0] SIZE32 = 2'd2;

  // row pass: outputs per residual, issue slots, cycles
  function automatic int row_outputs(input int n);
    return (n == 32) ? (n + n / 2) : (2 * n + n / 2);
  endfunction

  function automatic int row_slots(input int n, input int lanes);
    return (row_outputs(n) + lanes - 1) / lanes;
  endfunction

  function automatic int row_slots_max(input int lanes);
    return (row_slots(32, lanes) > row_slots(16, lanes)) ? row_slots(32, lanes) : row_slots(16, lanes);
  endfunction

  function automatic int row_pass(input int n, input int lanes);
    return n * n * row_slots(n, lanes);
  endfunction

  // column pass in lane-cycles: 1536, 12288 and 98304
  function automatic int col_lane_cycles(input int n);
    return 24 * n * n * n / 8;
  endfunction

  function automatic int col_pass(input int n, input int lanes);
    return (col_lane_cycles(n) + lanes - 1) / lanes;
  endfunction

  // admission counters: pipeline fill allowed to each engine
  localparam int C_ROW = 16;
  localparam int C_COL = 24;
  localparam int C_SEC = 32;
  localparam int SEC_PASS = 576;

  // configuration defaults
  localparam logic [17:0] ENABLE_DEFAULT = 18'h3ffff;
  localparam logic [7:0] OFFSET_DEFAULT = 8'd43;

  // active configuration, as in chain[73:32]
  typedef struct packed {
    logic [7:0] offset32;
    logic [7:0] offset16;
    logic [7:0] offset8;
    logic [17:0] enable;
  } config_t;

  // what travels with a CU from the intake to the decision
  typedef struct packed {
    logic [1:0] size;
    logic [6:0] qp;
    logic [15:0] lambda;
    logic [7:0] tag;
    logic [17:0] enable;
    logic [7:0] offset;
    logic [28:0] energy_tl;
    logic [28:0] energy_tr;
    logic [28:0] energy_bl;
    logic [28:0] energy_br;
  } cu_meta_t;

endpackage
