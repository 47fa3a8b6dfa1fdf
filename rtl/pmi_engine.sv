// PMI engine top: streams, registers, compute units and the nine memories
module pmi_engine #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic [191:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         hold_in,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  logic rst_n;
  logic apb_rst_sync_n;
  logic core_rst_apb_n;

  pmi_reset_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_n)
  );

  pmi_reset_sync u_apb_rst_sync (
    .clk(apb_clk),
    .rst_in_n(apb_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(apb_rst_sync_n)
  );

  pmi_reset_sync u_core_rst_apb_sync (
    .clk(apb_clk),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_apb_n)
  );

  // Stall
  logic hold_q;
  logic stall;
  logic in_need;
  logic out_need;

  pmi_stall u_stall (
    .clk(core_clk),
    .rst_n(rst_n),
    .hold_in(hold_in),
    .in_need(in_need),
    .out_need(out_need),
    .hold_q(hold_q),
    .stall(stall)
  );

  // Ingress and estimate buffer
  logic        buf_wen;
  logic [6:0]  buf_waddr;
  logic [63:0] buf_wdata;
  logic [1:0]  slot_full;
  logic [1:0]  slot_sb_last;
  logic [1:0]  slot_rep_last;
  logic        slot_release;
  logic        first_beat;
  logic        framing_err;
  logic        est_ren;
  logic [6:0]  est_raddr;
  logic [63:0] est_rdata;

  pmi_ingress u_ingress (
    .clk(core_clk),
    .rst_n(rst_n),
    .hold_q(hold_q),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .buf_wen(buf_wen),
    .buf_waddr(buf_waddr),
    .buf_wdata(buf_wdata),
    .slot_full(slot_full),
    .slot_sb_last(slot_sb_last),
    .slot_rep_last(slot_rep_last),
    .slot_release(slot_release),
    .first_beat(first_beat),
    .framing_err(framing_err)
  );

  pmi_ram_128x64 u_est_buf (
    .clk(core_clk),
    .read_stall(stall),
    .ren(est_ren),
    .raddr(est_raddr),
    .rdata(est_rdata),
    .wen(buf_wen),
    .waddr(buf_waddr),
    .wdata(buf_wdata)
  );

  // Registers
  logic        cfg_req;
  logic        cfg_ack;
  logic        cfg_rank2;
  logic [19:0] cfg_thresh;
  logic [31:0] status_word;
  logic [11:0] perf_word;

  pmi_regs #(
    .LANES(LANES)
  ) u_regs (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_sync_n),
    .core_clk(core_clk),
    .core_rst_n(rst_n),
    .core_rst_apb_n(core_rst_apb_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_rank2(cfg_rank2),
    .cfg_thresh(cfg_thresh),
    .status_word(status_word),
    .perf_word(perf_word)
  );

  // Control
  logic        rank2;
  logic [19:0] thresh;
  logic        vec_ready;
  logic        sb_start;
  logic        discard;
  logic        sb_done;
  logic        report_end;
  logic        add_start;
  logic        add_first;
  logic        add_done;
  logic        solve_start;
  logic        solve_seed;
  logic [4:0]  matrix_index;
  logic        solve_done;
  logic [7:0]  turn_max;
  logic [3:0]  solve_steps;
  logic        beam_start;
  logic [4:0]  num_subbands;
  logic [15:0] report_number;
  logic        beam_done;
  logic        phase_cov;
  logic        phase_solve;
  logic        phase_beam;
  logic        solve_wb;
  logic        word_taken_last;

  pmi_ctrl u_ctrl (
    .clk(core_clk),
    .rst_n(rst_n),
    .stall(stall),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_rank2(cfg_rank2),
    .cfg_thresh(cfg_thresh),
    .rank2(rank2),
    .thresh(thresh),
    .vec_ready(vec_ready),
    .sb_start(sb_start),
    .discard(discard),
    .sb_done(sb_done),
    .report_end(report_end),
    .add_start(add_start),
    .add_first(add_first),
    .add_done(add_done),
    .solve_start(solve_start),
    .solve_seed(solve_seed),
    .matrix_index(matrix_index),
    .solve_done(solve_done),
    .turn_max(turn_max),
    .steps(solve_steps),
    .beam_start(beam_start),
    .num_subbands(num_subbands),
    .report_number(report_number),
    .beam_done(beam_done),
    .phase_cov(phase_cov),
    .phase_solve(phase_solve),
    .phase_beam(phase_beam),
    .solve_wb(solve_wb),
    .first_beat(first_beat),
    .word_taken_last(word_taken_last),
    .framing_err(framing_err),
    .status_word(status_word),
    .perf_word(perf_word)
  );

  // Lane results
  logic                   res_valid;
  logic [LANES-1:0]       lane_res_valid;
  logic [LANES-1:0][33:0] res_re;
  logic [LANES-1:0][33:0] res_im;

  assign res_valid = lane_res_valid[0];

  // Each owner sees the results of its own phase only
  logic cov_res_valid;
  logic sol_res_valid;
  logic bf_res_valid;

  assign cov_res_valid = res_valid && phase_cov;
  assign sol_res_valid = res_valid && phase_solve;
  assign bf_res_valid = res_valid && phase_beam;

  // Covariance sequencer
  logic             cov_cmd_valid;
  logic             cov_cmd_first;
  logic             cov_cmd_last;
  logic             cov_cmd_half;
  logic [1:0]       cov_cmd_rx;
  logic             cov_init;
  logic             cov_bank_sel;
  logic [LANES-1:0] cov_load;
  logic             cov_load_pair;
  logic [1:0]       cov_sb_ce;
  logic [1:0]       cov_sb_we;
  logic [1:0][7:0]  cov_sb_addr;
  logic [1:0]       cov_wb_ce;
  logic [1:0]       cov_wb_we;
  logic [1:0][7:0]  cov_wb_addr;
  logic [1:0][127:0] bank_wdata;
  logic [1:0][127:0] sb_rdata;
  logic [1:0][127:0] wb_rdata;
  logic [4:0]       sb_shift;
  logic [4:0]       wb_shift;

  pmi_cov_seq #(
    .LANES(LANES)
  ) u_cov_seq (
    .clk(core_clk),
    .rst_n(rst_n),
    .stall(stall),
    .scan_en(scan_en),
    .sb_start(sb_start),
    .discard(discard),
    .sb_done(sb_done),
    .report_end(report_end),
    .add_start(add_start),
    .add_first(add_first),
    .add_done(add_done),
    .vec_ready(vec_ready),
    .slot_full(slot_full),
    .slot_sb_last(slot_sb_last),
    .slot_rep_last(slot_rep_last),
    .slot_release(slot_release),
    .in_need(in_need),
    .est_ren(est_ren),
    .est_raddr(est_raddr),
    .cmd_valid(cov_cmd_valid),
    .cmd_first(cov_cmd_first),
    .cmd_last(cov_cmd_last),
    .cmd_half(cov_cmd_half),
    .cmd_rx(cov_cmd_rx),
    .cmd_init(cov_init),
    .bank_sel(cov_bank_sel),
    .load(cov_load),
    .load_pair(cov_load_pair),
    .sb_ce(cov_sb_ce),
    .sb_we(cov_sb_we),
    .sb_addr(cov_sb_addr),
    .wb_ce(cov_wb_ce),
    .wb_we(cov_wb_we),
    .wb_addr(cov_wb_addr),
    .bank_wdata(bank_wdata),
    .sb_rdata(sb_rdata),
    .wb_rdata(wb_rdata),
    .res_valid(cov_res_valid),
    .res_re(res_re),
    .res_im(res_im),
    .sb_shift(sb_shift),
    .wb_shift(wb_shift)
  );

  // Solver and iterates
  logic        sol_bank_ce;
  logic [7:0]  sol_bank_addr;
  logic        sol_bank_sel;
  logic        iter_ren;
  logic [5:0]  iter_raddr;
  logic [63:0] iter_rdata;
  logic        iter_wen;
  logic [5:0]  iter_waddr;
  logic [63:0] iter_wdata;
  logic        sol_eig_we;
  logic [9:0]  sol_eig_addr;
  logic [63:0] sol_eig_wdata;
  logic        sol_cmd_valid;
  logic        sol_cmd_first;
  logic        sol_cmd_last;
  logic        sol_cmd_half;

  pmi_solver #(
    .LANES(LANES)
  ) u_solver (
    .clk(core_clk),
    .rst_n(rst_n),
    .stall(stall),
    .scan_en(scan_en),
    .start(solve_start),
    .seed(solve_seed),
    .matrix_index(matrix_index),
    .rank2(rank2),
    .thresh(thresh),
    .done(solve_done),
    .bank_ce(sol_bank_ce),
    .bank_addr(sol_bank_addr),
    .iter_ren(iter_ren),
    .iter_raddr(iter_raddr),
    .iter_rdata(iter_rdata),
    .iter_wen(iter_wen),
    .iter_waddr(iter_waddr),
    .iter_wdata(iter_wdata),
    .eig_we(sol_eig_we),
    .eig_addr(sol_eig_addr),
    .eig_wdata(sol_eig_wdata),
    .cmd_valid(sol_cmd_valid),
    .cmd_first(sol_cmd_first),
    .cmd_last(sol_cmd_last),
    .cmd_half(sol_cmd_half),
    .cmd_bank(sol_bank_sel),
    .res_valid(sol_res_valid),
    .res_re(res_re),
    .res_im(res_im),
    .turn_max(turn_max),
    .steps(solve_steps)
  );

  pmi_ram_64x64 u_iter (
    .clk(core_clk),
    .read_stall(stall),
    .ren(iter_ren),
    .raddr(iter_raddr),
    .rdata(iter_rdata),
    .wen(iter_wen),
    .waddr(iter_waddr),
    .wdata(iter_wdata)
  );

  // Beam fit and egress
  logic                   bf_eig_ce;
  logic [9:0]             bf_eig_addr;
  logic                   bf_cmd_valid;
  logic                   bf_cmd_first;
  logic                   bf_cmd_last;
  logic                   bf_cmd_half;
  logic [LANES-1:0][11:0] bf_own_re;
  logic [LANES-1:0][11:0] bf_own_im;
  logic                   push;
  logic [63:0]            push_data;
  logic                   push_last;
  logic                   producing;

  pmi_beam_fit #(
    .LANES(LANES)
  ) u_beam_fit (
    .clk(core_clk),
    .rst_n(rst_n),
    .stall(stall),
    .scan_en(scan_en),
    .start(beam_start),
    .rank2(rank2),
    .num_subbands(num_subbands),
    .report_number(report_number),
    .done(beam_done),
    .eig_ce(bf_eig_ce),
    .eig_addr(bf_eig_addr),
    .cmd_valid(bf_cmd_valid),
    .cmd_first(bf_cmd_first),
    .cmd_last(bf_cmd_last),
    .cmd_half(bf_cmd_half),
    .own_re(bf_own_re),
    .own_im(bf_own_im),
    .res_valid(bf_res_valid),
    .res_re(res_re),
    .res_im(res_im),
    .push(push),
    .push_data(push_data),
    .push_last(push_last),
    .producing(producing)
  );

  pmi_egress u_egress (
    .clk(core_clk),
    .rst_n(rst_n),
    .stall(stall),
    .hold_in(hold_in),
    .scan_en(scan_en),
    .push(push),
    .push_data(push_data),
    .push_last(push_last),
    .producing(producing),
    .need(out_need),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .word_taken_last(word_taken_last)
  );

  // Operand network
  logic [1:0]             sb_ce;
  logic [1:0]             sb_we;
  logic [1:0][7:0]        sb_addr;
  logic [1:0]             wb_ce;
  logic [1:0]             wb_we;
  logic [1:0][7:0]        wb_addr;
  logic [2:0]             eig_ce;
  logic [2:0]             eig_we;
  logic [7:0]             eig_addr;
  logic [2:0][63:0]       eig_rdata;
  logic                   lane_valid;
  logic                   lane_first;
  logic                   lane_last;
  logic [LANES-1:0][15:0] own_re;
  logic [LANES-1:0][15:0] own_im;
  logic [11:0]            bc_re;
  logic [11:0]            bc_im;
  logic [LANES-1:0][31:0] init_re;
  logic [LANES-1:0][31:0] init_im;
  logic [LANES-1:0]       row_load;
  logic                   row_pair;
  logic [47:0]            row_word;
  logic [LANES-1:0][3:0][11:0] row_re;
  logic [LANES-1:0][3:0][12:0] row_im;

  pmi_operand #(
    .LANES(LANES)
  ) u_operand (
    .clk(core_clk),
    .rst_n(rst_n),
    .stall(stall),
    .scan_en(scan_en),
    .phase_cov(phase_cov),
    .phase_solve(phase_solve),
    .phase_beam(phase_beam),
    .solve_wb(solve_wb),
    .sb_shift(sb_shift),
    .wb_shift(wb_shift),
    .cov_cmd_valid(cov_cmd_valid),
    .cov_cmd_first(cov_cmd_first),
    .cov_cmd_last(cov_cmd_last),
    .cov_cmd_half(cov_cmd_half),
    .cov_cmd_rx(cov_cmd_rx),
    .cov_init(cov_init),
    .cov_bank_sel(cov_bank_sel),
    .cov_load(cov_load),
    .cov_load_pair(cov_load_pair),
    .cov_sb_ce(cov_sb_ce),
    .cov_sb_we(cov_sb_we),
    .cov_sb_addr(cov_sb_addr),
    .cov_wb_ce(cov_wb_ce),
    .cov_wb_we(cov_wb_we),
    .cov_wb_addr(cov_wb_addr),
    .sol_bank_ce(sol_bank_ce),
    .sol_bank_addr(sol_bank_addr),
    .sol_bank_sel(sol_bank_sel),
    .sol_cmd_valid(sol_cmd_valid),
    .sol_cmd_first(sol_cmd_first),
    .sol_cmd_last(sol_cmd_last),
    .sol_cmd_half(sol_cmd_half),
    .sol_eig_we(sol_eig_we),
    .sol_eig_addr(sol_eig_addr),
    .bf_eig_ce(bf_eig_ce),
    .bf_eig_addr(bf_eig_addr),
    .bf_cmd_valid(bf_cmd_valid),
    .bf_cmd_first(bf_cmd_first),
    .bf_cmd_last(bf_cmd_last),
    .bf_cmd_half(bf_cmd_half),
    .bf_own_re(bf_own_re),
    .bf_own_im(bf_own_im),
    .sb_ce(sb_ce),
    .sb_we(sb_we),
    .sb_addr(sb_addr),
    .sb_rdata(sb_rdata),
    .wb_ce(wb_ce),
    .wb_we(wb_we),
    .wb_addr(wb_addr),
    .wb_rdata(wb_rdata),
    .eig_ce(eig_ce),
    .eig_we(eig_we),
    .eig_addr(eig_addr),
    .eig_rdata(eig_rdata),
    .est_rdata(est_rdata),
    .iter_rdata(iter_rdata),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .lane_last(lane_last),
    .own_re(own_re),
    .own_im(own_im),
    .bc_re(bc_re),
    .bc_im(bc_im),
    .init_re(init_re),
    .init_im(init_im),
    .row_load(row_load),
    .row_pair(row_pair),
    .row_word(row_word),
    .row_re(row_re),
    .row_im(row_im)
  );

  // Lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    pmi_lane u_lane (
      .clk(core_clk),
      .rst_n(rst_n),
      .stall(stall),
      .scan_en(scan_en),
      .cmd_valid(lane_valid),
      .cmd_first(lane_first),
      .cmd_last(lane_last),
      .own_re(own_re[k]),
      .own_im(own_im[k]),
      .bc_re(bc_re),
      .bc_im(bc_im),
      .init_re(init_re[k]),
      .init_im(init_im[k]),
      .row_load(row_load[k]),
      .row_pair(row_pair),
      .row_word(row_word),
      .row_re(row_re[k]),
      .row_im(row_im[k]),
      .res_valid(lane_res_valid[k]),
      .res_re(res_re[k]),
      .res_im(res_im[k])
    );
  end

  // Covariance banks
  pmi_ram_256x128 u_cov_sb0 (
    .clk(core_clk),
    .stall(stall),
    .ce(sb_ce[0]),
    .we(sb_we[0]),
    .addr(sb_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(sb_rdata[0])
  );

  pmi_ram_256x128 u_cov_sb1 (
    .clk(core_clk),
    .stall(stall),
    .ce(sb_ce[1]),
    .we(sb_we[1]),
    .addr(sb_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(sb_rdata[1])
  );

  pmi_ram_256x128 u_cov_wb0 (
    .clk(core_clk),
    .stall(stall),
    .ce(wb_ce[0]),
    .we(wb_we[0]),
    .addr(wb_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(wb_rdata[0])
  );

  pmi_ram_256x128 u_cov_wb1 (
    .clk(core_clk),
    .stall(stall),
    .ce(wb_ce[1]),
    .we(wb_we[1]),
    .addr(wb_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(wb_rdata[1])
  );

  // Eigenvector store
  pmi_ram_256x64 u_eig0 (
    .clk(core_clk),
    .stall(stall),
    .ce(eig_ce[0]),
    .we(eig_we[0]),
    .addr(eig_addr),
    .wdata(sol_eig_wdata),
    .rdata(eig_rdata[0])
  );

  pmi_ram_256x64 u_eig1 (
    .clk(core_clk),
    .stall(stall),
    .ce(eig_ce[1]),
    .we(eig_we[1]),
    .addr(eig_addr),
    .wdata(sol_eig_wdata),
    .rdata(eig_rdata[1])
  );

  pmi_ram_256x64 u_eig2 (
    .clk(core_clk),
    .stall(stall),
    .ce(eig_ce[2]),
    .we(eig_we[2]),
    .addr(eig_addr),
    .wdata(sol_eig_wdata),
    .rdata(eig_rdata[2])
  );

endmodule
