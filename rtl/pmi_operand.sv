// Operand network between the memories and the lanes.
// It routes the memory requests of the phase owner (covariance sequencer, solver or beam
// fit) to the macros and registers the owner's lane command, so that in the next cycle the
// command meets the read data. Each lane's own operand is a block-exponent shifted bank
// entry, its row estimate or a beam element, and the broadcast is one half of the estimate,
// iterate or eigenvector word, picked by a one-hot select from flops.
module pmi_operand #(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      stall,
  input  logic                      scan_en,

  // Phase from the control
  input  logic                      phase_cov,
  input  logic                      phase_solve,
  input  logic                      phase_beam,
  input  logic                      solve_wb,
  input  logic [4:0]                sb_shift,
  input  logic [4:0]                wb_shift,

  // Covariance sequencer
  input  logic                      cov_cmd_valid,
  input  logic                      cov_cmd_first,
  input  logic                      cov_cmd_last,
  input  logic                      cov_cmd_half,
  input  logic [1:0]                cov_cmd_rx,
  input  logic                      cov_init,
  input  logic                      cov_bank_sel,
  input  logic [LANES-1:0]          cov_load,
  input  logic                      cov_load_pair,
  input  logic [1:0]                cov_sb_ce,
  input  logic [1:0]                cov_sb_we,
  input  logic [1:0][7:0]           cov_sb_addr,
  input  logic [1:0]                cov_wb_ce,
  input  logic [1:0]                cov_wb_we,
  input  logic [1:0][7:0]           cov_wb_addr,

  // Solver
  input  logic                      sol_bank_ce,
  input  logic [7:0]                sol_bank_addr,
  input  logic                      sol_bank_sel,
  input  logic                      sol_cmd_valid,
  input  logic                      sol_cmd_first,
  input  logic                      sol_cmd_last,
  input  logic                      sol_cmd_half,
  input  logic                      sol_eig_we,
  input  logic [9:0]                sol_eig_addr,

  // Beam fit
  input  logic                      bf_eig_ce,
  input  logic [9:0]                bf_eig_addr,
  input  logic                      bf_cmd_valid,
  input  logic                      bf_cmd_first,
  input  logic                      bf_cmd_last,
  input  logic                      bf_cmd_half,
  input  logic [LANES-1:0][11:0]    bf_own_re,
  input  logic [LANES-1:0][11:0]    bf_own_im,

  // Macros
  output logic [1:0]                sb_ce,
  output logic [1:0]                sb_we,
  output logic [1:0][7:0]           sb_addr,
  input  logic [1:0][127:0]         sb_rdata,
  output logic [1:0]                wb_ce,
  output logic [1:0]                wb_we,
  output logic [1:0][7:0]           wb_addr,
  input  logic [1:0][127:0]         wb_rdata,
  output logic [2:0]                eig_ce,
  output logic [2:0]                eig_we,
  output logic [7:0]                eig_addr,
  input  logic [2:0][63:0]          eig_rdata,
  input  logic [63:0]               est_rdata,
  input  logic [63:0]               iter_rdata,

  // Lanes
  output logic                      lane_valid,
  output logic                      lane_first,
  output logic                      lane_last,
  output logic [LANES-1:0][15:0]    own_re,
  output logic [LANES-1:0][15:0]    own_im,
  output logic [11:0]               bc_re,
  output logic [11:0]               bc_im,
  output logic [LANES-1:0][31:0]    init_re,
  output logic [LANES-1:0][31:0]    init_im,
  output logic [LANES-1:0]          row_load,
  output logic                      row_pair,
  output logic [47:0]               row_word,
  input  logic [LANES-1:0][3:0][11:0] row_re,
  input  logic [LANES-1:0][3:0][12:0] row_im
);

  logic run_clk;

  pmi_clock_gate u_run_gate (
    .clk(clk),
    .enable(!stall),
    .test_enable(scan_en),
    .gated_clk(run_clk)
  );

  // Covariance banks
  logic solve_sb;

  assign solve_sb = phase_solve && !solve_wb;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      sb_ce[bank] = solve_sb ? sol_bank_ce : cov_sb_ce[bank];
      sb_we[bank] = solve_sb ? 1'b0 : cov_sb_we[bank];
      sb_addr[bank] = solve_sb ? sol_bank_addr : cov_sb_addr[bank];
      wb_ce[bank] = solve_wb ? sol_bank_ce : cov_wb_ce[bank];
      wb_we[bank] = solve_wb ? 1'b0 : cov_wb_we[bank];
      wb_addr[bank] = solve_wb ? sol_bank_addr : cov_wb_addr[bank];
    end
  end

  // Eigenvector store
  logic       eig_access;
  logic       eig_write;
  logic [9:0] eig_line;

  assign eig_access = phase_beam ? bf_eig_ce : sol_eig_we;
  assign eig_write = phase_beam ? 1'b0 : sol_eig_we;
  assign eig_line = phase_beam ? bf_eig_addr : sol_eig_addr;
  assign eig_addr = eig_line[7:0];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      eig_ce[m] = eig_access && (eig_line[9:8] == 2'(m));
      eig_we[m] = eig_write && (eig_line[9:8] == 2'(m));
    end
  end

  // Registered command
  logic [9:0] bc_sel;
  logic [2:0] own_sel;
  logic [1:0] rx_q;
  logic       bank_q;
  logic       wb_q;
  logic       init_q;
  logic [4:0] shift_q;
  logic [LANES-1:0] load_q;
  logic       pair_q;

  logic       next_valid;
  logic       next_first;
  logic       next_last;
  logic       next_half;
  logic [9:0] next_bc_sel;

  always_comb begin
    next_valid = 1'b0;
    next_first = 1'b0;
    next_last = 1'b0;
    next_half = 1'b0;
    if (phase_cov) begin
      next_valid = cov_cmd_valid;
      next_first = cov_cmd_first;
      next_last = cov_cmd_last;
      next_half = cov_cmd_half;
    end
    if (phase_solve) begin
      next_valid = sol_cmd_valid;
      next_first = sol_cmd_first;
      next_last = sol_cmd_last;
      next_half = sol_cmd_half;
    end
    if (phase_beam) begin
      next_valid = bf_cmd_valid;
      next_first = bf_cmd_first;
      next_last = bf_cmd_last;
      next_half = bf_cmd_half;
    end

    // Broadcast sources: estimate, iterate, eigenvector macros 0 to 2, low and high halves
    next_bc_sel = '0;
    next_bc_sel[0] = phase_cov && !next_half;
    next_bc_sel[1] = phase_cov && next_half;
    next_bc_sel[2] = phase_solve && !next_half;
    next_bc_sel[3] = phase_solve && next_half;
    for (int m = 0; m < 3; m++) begin
      next_bc_sel[4 + 2 * m] = phase_beam && !next_half && (bf_eig_addr[9:8] == 2'(m));
      next_bc_sel[5 + 2 * m] = phase_beam && next_half && (bf_eig_addr[9:8] == 2'(m));
    end
  end

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      init_q <= 1'b0;
      load_q <= '0;
    end else begin
      lane_valid <= next_valid;
      init_q <= phase_cov && cov_init;
      load_q <= phase_cov ? cov_load : '0;
    end
  end

  always_ff @(posedge run_clk) begin
    lane_first <= next_first;
    lane_last <= next_last;
    bc_sel <= next_bc_sel;
    own_sel <= {phase_beam, phase_solve, phase_cov};
    rx_q <= cov_cmd_rx;
    bank_q <= phase_solve ? sol_bank_sel : cov_bank_sel;
    wb_q <= solve_wb;
    shift_q <= solve_wb ? wb_shift : sb_shift;
    pair_q <= cov_load_pair;
  end

  // Broadcast, one AND-OR level
  logic [9:0][23:0] bc_word;

  assign bc_word[0] = est_rdata[23:0];
  assign bc_word[1] = est_rdata[47:24];
  assign bc_word[2] = iter_rdata[23:0];
  assign bc_word[3] = iter_rdata[47:24];
  assign bc_word[4] = eig_rdata[0][23:0];
  assign bc_word[5] = eig_rdata[0][47:24];
  assign bc_word[6] = eig_rdata[1][23:0];
  assign bc_word[7] = eig_rdata[1][47:24];
  assign bc_word[8] = eig_rdata[2][23:0];
  assign bc_word[9] = eig_rdata[2][47:24];

  always_comb begin
    logic [23:0] word;
    word = '0;
    for (int source = 0; source < 10; source++) begin
      word = word | (bc_word[source] & {24{bc_sel[source]}});
    end
    bc_re = word[11:0];
    bc_im = word[23:12];
  end

  // Row estimate load
  assign row_load = load_q;
  assign row_pair = pair_q;
  assign row_word = est_rdata[47:0];

  // Bank entry of each lane: bank (row / 2) % 2, half row % 2
  logic [LANES-1:0][63:0] sb_entry;
  logic [LANES-1:0][63:0] wb_entry;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      int bank;
      bank = (LANES == 4) ? k / 2 : 32'(bank_q);
      sb_entry[k] = sb_rdata[bank][64 * (k % 2) +: 64];
      wb_entry[k] = wb_rdata[bank][64 * (k % 2) +: 64];
    end
  end

  // Old entries for the covariance update
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      init_re[k] = sb_entry[k][31:0] & {32{init_q}};
      init_im[k] = sb_entry[k][63:32] & {32{init_q}};
    end
  end

  // sat16(rnd(x, s)) as a log shifter and one increment: shifting 2x right by s and
  // rounding off the last bit is the same as adding 2^(s-1) first, and covers s = 0.
  // The saturation is decided on the shifted value, beside the increment, to keep the
  // path from the bank macro short.
  function automatic logic [15:0] shifted_entry(input logic signed [31:0] value, input logic [4:0] shift);
    logic signed [32:0] doubled;
    logic signed [32:0] scaled;
    logic [16:0]        rounded;
    logic               high;
    logic               low;
    doubled = {value, 1'b0};
    scaled = doubled >>> shift;
    rounded = scaled[16:0] + 17'd1;
    high = !scaled[32] && ((|scaled[31:16]) || (&scaled[15:0]));
    low = scaled[32] && !((&scaled[31:16]) || ((&scaled[31:17]) && !scaled[16] && (&scaled[15:0])));
    if (high) begin
      return 16'h7fff;
    end
    if (low) begin
      return 16'h8000;
    end
    return rounded[16:1];
  endfunction

  // Own operand
  logic [LANES-1:0][63:0] solve_entry;
  logic [LANES-1:0][15:0] lane_entry_re;
  logic [LANES-1:0][15:0] lane_entry_im;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      solve_entry[k] = wb_q ? wb_entry[k] : sb_entry[k];
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_entry_re[k] = shifted_entry(solve_entry[k][31:0], shift_q);
      lane_entry_im[k] = shifted_entry(solve_entry[k][63:32], shift_q);
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      own_re[k] = ({16{own_sel[0]}} & 16'(signed'(row_re[k][rx_q])))
                | ({16{own_sel[1]}} & lane_entry_re[k])
                | ({16{own_sel[2]}} & 16'(signed'(bf_own_re[k])));
      own_im[k] = ({16{own_sel[0]}} & 16'(signed'(row_im[k][rx_q])))
                | ({16{own_sel[1]}} & lane_entry_im[k])
                | ({16{own_sel[2]}} & 16'(signed'(bf_own_im[k])));
    end
  end

endmodule
