// Register map, limits and functions of the pmi_engine testbench
package pmi_tb_pkg;

  // Register map
  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_THRESH = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_PERF   = 12'h010;
  localparam logic [11:0] ADDR_PARAMS = 12'h014;

  localparam logic [31:0] RESET_ID     = 32'h504D_4901;
  localparam logic [31:0] RESET_CTRL   = 32'h0000_0001;
  localparam logic [31:0] RESET_THRESH = 32'h0000_0040;
  localparam logic [31:0] RESET_PARAMS = 32'h0000_0002;

  // Limits from the specification
  localparam int TURN_LIMIT = 128;
  localparam int STATUS_SETTLE_APB = 20;
  localparam int CYCLES_AT_FOUR_LANES = 45000;
  localparam int MAX_SUBBANDS = 19;
  localparam int RESET_MIN_CYCLES = 4;

  // Case storage
  localparam int BEATS_MAX = 20000;
  localparam int WORDS_MAX = 512;
  localparam int REPORTS_MAX = 32;

  // Fields of a case configuration line
  function automatic logic [19:0] cfg_thresh(logic [31:0] cfg);
    return cfg[19:0];
  endfunction

  function automatic logic cfg_rank2(logic [31:0] cfg);
    return cfg[20];
  endfunction

  function automatic int cfg_steps(logic [31:0] cfg);
    return int'(cfg[24:21]);
  endfunction

  function automatic int cfg_subbands(logic [31:0] cfg);
    return int'(cfg[29:25]);
  endfunction

  // Seeded generator, the same in every simulator (xorshift32)
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] x;
    x = (state == 0) ? 32'h1234_5678 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
