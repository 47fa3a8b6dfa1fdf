// Report control. A report starts once its first vector is buffered: we take a snapshot of
// the registers, then run each subband through its covariance updates, its solve and the
// wideband add, solve the wideband matrix and hand over to the beam fit. The phase flops
// tell the operand network which unit owns the memories. Status counts on the free clock,
// because its events come from the ingress and the egress output, which never freeze.
module pmi_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        scan_en,

  // Configuration snapshot
  output logic        cfg_req,
  input  logic        cfg_ack,
  input  logic        cfg_rank2,
  input  logic [19:0] cfg_thresh,
  output logic        rank2,
  output logic [19:0] thresh,

  // Covariance sequencer
  input  logic        vec_ready,
  output logic        sb_start,
  output logic        discard,
  input  logic        sb_done,
  input  logic        report_end,
  output logic        add_start,
  output logic        add_first,
  input  logic        add_done,

  // Solver
  output logic        solve_start,
  output logic        solve_seed,
  output logic [4:0]  matrix_index,
  input  logic        solve_done,
  input  logic [7:0]  turn_max,
  input  logic [3:0]  steps,

  // Beam fit
  output logic        beam_start,
  output logic [4:0]  num_subbands,
  output logic [15:0] report_number,
  input  logic        beam_done,

  // Memory owner
  output logic        phase_cov,
  output logic        phase_solve,
  output logic        phase_beam,
  output logic        solve_wb,

  // Status
  input  logic        first_beat,
  input  logic        word_taken_last,
  input  logic        framing_err,
  output logic [31:0] status_word,
  output logic [11:0] perf_word
);

  import pmi_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    SNAP,
    SUBBAND,
    SOLVE,
    ADD,
    WIDE,
    BEAM
  } state_t;

  state_t state;

  logic run_clk;

  pmi_clock_gate u_run_gate (
    .clk(clk),
    .enable(!stall),
    .test_enable(scan_en),
    .gated_clk(run_clk)
  );

  logic [4:0] subband;
  logic       sb_overflow;
  logic [7:0] turn_run;
  logic [3:0] steps_run;
  logic [7:0] turn_last;
  logic [3:0] steps_last;

  assign num_subbands = subband;

  // Phases
  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_req <= 1'b0;
      sb_start <= 1'b0;
      add_start <= 1'b0;
      solve_start <= 1'b0;
      beam_start <= 1'b0;
      phase_cov <= 1'b0;
      phase_solve <= 1'b0;
      phase_beam <= 1'b0;
      solve_wb <= 1'b0;
      sb_overflow <= 1'b0;
      turn_last <= '0;
      steps_last <= '0;
    end else begin
      sb_start <= 1'b0;
      add_start <= 1'b0;
      solve_start <= 1'b0;
      beam_start <= 1'b0;
      case (state)
        // IDLE and the unused code
        default: begin
          if (vec_ready && !cfg_ack) begin
            cfg_req <= 1'b1;
            state <= SNAP;
          end
        end

        SNAP: begin
          if (cfg_ack) begin
            cfg_req <= 1'b0;
            rank2 <= cfg_rank2;
            thresh <= cfg_thresh;
            subband <= '0;
            turn_run <= '0;
            steps_run <= '0;
            discard <= 1'b0;
            sb_start <= 1'b1;
            phase_cov <= 1'b1;
            state <= SUBBAND;
          end
        end

        SUBBAND: begin
          if (sb_done) begin
            phase_cov <= 1'b0;
            phase_solve <= 1'b1;
            solve_start <= 1'b1;
            if (discard) begin
              solve_seed <= 1'b0;
              matrix_index <= 5'(WIDEBAND_MATRIX);
              solve_wb <= 1'b1;
              state <= WIDE;
            end else begin
              solve_seed <= (subband == 5'd0);
              matrix_index <= subband;
              state <= SOLVE;
            end
          end
        end

        SOLVE: begin
          if (solve_done) begin
            turn_run <= (turn_max > turn_run) ? turn_max : turn_run;
            steps_run <= (steps > steps_run) ? steps : steps_run;
            phase_solve <= 1'b0;
            phase_cov <= 1'b1;
            add_start <= 1'b1;
            add_first <= (subband == 5'd0);
            subband <= subband + 1'b1;
            state <= ADD;
          end
        end

        ADD: begin
          if (add_done) begin
            if (report_end) begin
              phase_cov <= 1'b0;
              phase_solve <= 1'b1;
              solve_wb <= 1'b1;
              solve_start <= 1'b1;
              solve_seed <= 1'b0;
              matrix_index <= 5'(WIDEBAND_MATRIX);
              state <= WIDE;
            end else begin
              discard <= (subband == 5'(MAX_SUBBANDS));
              sb_overflow <= sb_overflow || (subband == 5'(MAX_SUBBANDS));
              sb_start <= 1'b1;
              state <= SUBBAND;
            end
          end
        end

        WIDE: begin
          if (solve_done) begin
            turn_last <= (turn_max > turn_run) ? turn_max : turn_run;
            steps_last <= (steps > steps_run) ? steps : steps_run;
            phase_solve <= 1'b0;
            solve_wb <= 1'b0;
            phase_beam <= 1'b1;
            beam_start <= 1'b1;
            state <= BEAM;
          end
        end

        BEAM: begin
          if (beam_done) begin
            phase_beam <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Status on the free clock
  logic [1:0] open_reports;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_number <= '0;
      open_reports <= '0;
    end else begin
      if (beam_done && !stall) begin
        report_number <= report_number + 1'b1;
      end
      open_reports <= open_reports + 2'(first_beat) - 2'(word_taken_last);
    end
  end

  assign status_word = {13'd0, sb_overflow, framing_err, (open_reports != 2'd0), report_number};
  assign perf_word = {steps_last, turn_last};

endmodule
