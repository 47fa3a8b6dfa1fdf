// Covariance sequencer: subband covariance updates, the wideband add and the block exponents.
// An update streams the four Rx of every column past the lanes, on top of the old entry read
// from the subband banks, and writes each entry back once, saturated to 32 bits. Init reads
// fall on the fourth cycle of a column and write-backs on the second, so the single-port banks
// never see both in one cycle. The wideband add reads at even cycles and writes at odd ones.
module pmi_cov_seq #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   stall,
  input  logic                   scan_en,

  // Control
  input  logic                   sb_start,
  input  logic                   discard,
  output logic                   sb_done,
  output logic                   report_end,
  input  logic                   add_start,
  input  logic                   add_first,
  output logic                   add_done,
  output logic                   vec_ready,

  // Ingress slots
  input  logic [1:0]             slot_full,
  input  logic [1:0]             slot_sb_last,
  input  logic [1:0]             slot_rep_last,
  output logic                   slot_release,
  output logic                   in_need,

  // Estimate buffer
  output logic                   est_ren,
  output logic [6:0]             est_raddr,

  // Lane command
  output logic                   cmd_valid,
  output logic                   cmd_first,
  output logic                   cmd_last,
  output logic                   cmd_half,
  output logic [1:0]             cmd_rx,
  output logic                   cmd_init,
  output logic                   bank_sel,
  output logic [LANES-1:0]       load,
  output logic                   load_pair,

  // Covariance banks
  output logic [1:0]             sb_ce,
  output logic [1:0]             sb_we,
  output logic [1:0][7:0]        sb_addr,
  output logic [1:0]             wb_ce,
  output logic [1:0]             wb_we,
  output logic [1:0][7:0]        wb_addr,
  output logic [1:0][127:0]      bank_wdata,
  input  logic [1:0][127:0]      sb_rdata,
  input  logic [1:0][127:0]      wb_rdata,

  // Lane results
  input  logic                   res_valid,
  input  logic [LANES-1:0][33:0] res_re,
  input  logic [LANES-1:0][33:0] res_im,

  // Block exponent shifts
  output logic [4:0]             sb_shift,
  output logic [4:0]             wb_shift
);

  localparam int UNITS = 32 / LANES;
  localparam int UNIT_BITS = $clog2(UNITS);
  localparam int LOAD_BITS = $clog2(2 * LANES);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    LOAD,
    COLS,
    DRAIN,
    FINISH,
    SKIP,
    ADD
  } state_t;

  state_t state;

  logic run_clk;

  pmi_clock_gate u_run_gate (
    .clk(clk),
    .enable(!stall),
    .test_enable(scan_en),
    .gated_clk(run_clk)
  );

  logic                 rd_slot;
  logic                 release_q;
  logic                 discard_q;
  logic                 first_vec;
  logic                 sb_last_q;
  logic                 rep_last_q;
  logic [UNIT_BITS-1:0] unit;
  logic [LOAD_BITS-1:0] load_step;
  logic [4:0]           col;
  logic [1:0]           rx;
  logic [UNIT_BITS+5:0] captures;
  logic [UNIT_BITS-1:0] wr_unit;
  logic [4:0]           wr_col;
  logic [9:0]           add_step;
  logic                 add_first_q;
  logic                 add_read_q;
  logic                 add_capture;
  logic [31:0]          magnitude;

  // Slots
  assign vec_ready = slot_full[rd_slot];
  assign slot_release = release_q && !stall;

  // The need flag must not freeze, or the stall it raises would never end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_need <= 1'b0;
    end else begin
      in_need <= (state == WAIT) && !slot_full[rd_slot];
    end
  end

  // Bank of a row unit
  function automatic logic [1:0] unit_banks(input logic [UNIT_BITS-1:0] u);
    if (LANES == 4) begin
      return 2'b11;
    end
    return u[0] ? 2'b10 : 2'b01;
  endfunction

  function automatic logic [7:0] unit_addr(input logic [4:0] c, input logic [UNIT_BITS-1:0] u);
    logic [7:0] a;
    a = {c, 3'b000};
    a[2:0] = (LANES == 4) ? 3'(u) : 3'(u >> 1);
    return a;
  endfunction

  // Estimate reads and lane command
  assign est_ren = (state == LOAD) || (state == COLS);
  assign est_raddr = (state == LOAD) ? {rd_slot, 6'({unit, load_step})} : {rd_slot, col, rx[1]};

  assign cmd_valid = (state == COLS);
  assign cmd_first = (rx == 2'd0);
  assign cmd_last = (rx == 2'd3);
  assign cmd_half = rx[0];
  assign cmd_rx = rx;
  assign cmd_init = (state == COLS) && (rx == 2'd3) && !first_vec;
  assign bank_sel = (LANES == 4) ? 1'b0 : unit[0];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      load[k] = (state == LOAD) && (32'(load_step >> 1) == k);
    end
  end

  assign load_pair = load_step[0];

  // Sequence
  logic last_unit;
  logic last_col;
  logic vector_written;

  assign last_unit = (unit == UNIT_BITS'(UNITS - 1));
  assign last_col = (col == 5'd31) && (rx == 2'd3);
  assign vector_written = (captures == (UNIT_BITS + 6)'(32 * UNITS)) && !(|sb_we);

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      rd_slot <= 1'b0;
      release_q <= 1'b0;
      sb_done <= 1'b0;
      add_done <= 1'b0;
      report_end <= 1'b0;
    end else begin
      sb_done <= 1'b0;
      add_done <= 1'b0;
      release_q <= 1'b0;
      rd_slot <= rd_slot ^ release_q;
      case (state)
        IDLE: begin
          if (sb_start) begin
            discard_q <= discard;
            first_vec <= 1'b1;
            state <= WAIT;
          end
          if (add_start) begin
            add_first_q <= add_first;
            add_step <= '0;
            state <= ADD;
          end
        end

        WAIT: begin
          if (slot_full[rd_slot]) begin
            sb_last_q <= slot_sb_last[rd_slot];
            rep_last_q <= slot_rep_last[rd_slot];
            unit <= '0;
            load_step <= '0;
            if (discard_q) begin
              release_q <= 1'b1;
              state <= SKIP;
            end else begin
              state <= LOAD;
            end
          end
        end

        LOAD: begin
          load_step <= load_step + 1'b1;
          if (load_step == LOAD_BITS'(2 * LANES - 1)) begin
            col <= '0;
            rx <= '0;
            state <= COLS;
          end
        end

        COLS: begin
          rx <= rx + 1'b1;
          if (rx == 2'd3) begin
            col <= col + 1'b1;
          end
          if (last_col) begin
            unit <= unit + 1'b1;
            load_step <= '0;
            state <= last_unit ? DRAIN : LOAD;
            release_q <= last_unit;
          end
        end

        DRAIN: begin
          if (vector_written) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          first_vec <= 1'b0;
          if (sb_last_q) begin
            sb_done <= 1'b1;
            report_end <= rep_last_q;
            state <= IDLE;
          end else begin
            state <= WAIT;
          end
        end

        SKIP: begin
          if (rep_last_q) begin
            sb_done <= 1'b1;
            report_end <= 1'b1;
            state <= IDLE;
          end else begin
            state <= WAIT;
          end
        end

        ADD: begin
          add_step <= add_step + 1'b1;
          if (add_step == 10'd515) begin
            add_done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Write-back capture
  logic capture;

  assign capture = res_valid && ((state == LOAD) || (state == COLS) || (state == DRAIN));

  always_ff @(posedge run_clk) begin
    if (state == WAIT) begin
      captures <= '0;
      wr_unit <= '0;
      wr_col <= '0;
    end else if (capture) begin
      captures <= captures + 1'b1;
      wr_col <= wr_col + 1'b1;
      if (wr_col == 5'd31) begin
        wr_unit <= wr_unit + 1'b1;
      end
    end
  end

  // Bank requests, registered one cycle ahead
  logic       add_read;
  logic       add_write;
  logic [7:0] add_read_addr;
  logic [7:0] add_write_addr;

  assign add_read = (state == ADD) && !add_step[0] && (add_step <= 10'd510);
  assign add_write = (state == ADD) && add_step[0] && (add_step >= 10'd3) && (add_step <= 10'd513);
  assign add_read_addr = add_step[8:1];
  assign add_write_addr = add_step[8:1] - 8'd1;

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      sb_ce <= '0;
      sb_we <= '0;
      wb_ce <= '0;
      wb_we <= '0;
      add_read_q <= 1'b0;
      add_capture <= 1'b0;
    end else begin
      add_read_q <= add_read;
      add_capture <= add_read_q;
      sb_ce <= '0;
      sb_we <= '0;
      wb_ce <= '0;
      wb_we <= '0;
      // The old entry is read with the fourth Rx, so it leaves the bank in the cycle in which
      // the column's first product accumulates (LANE_LATENCY - 1 after its command).
      if ((state == COLS) && (rx == 2'd2) && !first_vec) begin
        sb_ce <= unit_banks(unit);
        sb_addr <= {2{unit_addr(col, unit)}};
      end
      if (capture) begin
        sb_ce <= unit_banks(wr_unit);
        sb_we <= unit_banks(wr_unit);
        sb_addr <= {2{unit_addr(wr_col, wr_unit)}};
      end
      if (add_read) begin
        sb_ce <= 2'b11;
        sb_addr <= {2{add_read_addr}};
        wb_ce <= {2{!add_first_q}};
        wb_addr <= {2{add_read_addr}};
      end
      if (add_write) begin
        wb_ce <= 2'b11;
        wb_we <= 2'b11;
        wb_addr <= {2{add_write_addr}};
      end
    end
  end

  // An init read and a write-back never fall into one cycle
  init_or_write : assert property (@(posedge clk) disable iff (!rst_n)
    !stall && capture |-> !((state == COLS) && (rx == 2'd2) && !first_vec));

  // Write data: saturated lane results, or W + rnd(S, 3)
  function automatic logic [31:0] sat_lane(input logic signed [33:0] value);
    if (value > 34'sh7fffffff) begin
      return 32'h7fffffff;
    end
    if (value < -34'sh80000000) begin
      return 32'h80000000;
    end
    return value[31:0];
  endfunction

  function automatic logic [31:0] wide_sum(input logic signed [31:0] old, input logic signed [31:0] part);
    logic signed [32:0] sum;
    sum = 33'(old) + 33'(part >>> 3) + 33'(part[2]);
    if (sum > 33'sh7fffffff) begin
      return 32'h7fffffff;
    end
    if (sum < -33'sh80000000) begin
      return 32'h80000000;
    end
    return sum[31:0];
  endfunction

  logic [1:0][127:0] wide_old;

  assign wide_old = add_first_q ? '0 : wb_rdata;

  always_ff @(posedge run_clk) begin
    if (capture) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int half = 0; half < 2; half++) begin
          bank_wdata[bank][64 * half +: 32] <= sat_lane(res_re[(2 * bank + half) % LANES]);
          bank_wdata[bank][64 * half + 32 +: 32] <= sat_lane(res_im[(2 * bank + half) % LANES]);
        end
      end
    end
    if (add_capture) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int part = 0; part < 4; part++) begin
          bank_wdata[bank][32 * part +: 32] <= wide_sum(wide_old[bank][32 * part +: 32], sb_rdata[bank][32 * part +: 32]);
        end
      end
    end
  end

  // Block exponent: the bit length of the OR of all magnitudes is that of the largest
  function automatic logic [31:0] part_magnitude(input logic signed [31:0] value);
    return value[31] ? 32'(-value) : 32'(value);
  endfunction

  function automatic logic [4:0] exponent_shift(input logic [31:0] m);
    logic [4:0] s;
    s = '0;
    for (int bit_index = 15; bit_index < 32; bit_index++) begin
      if (m[bit_index]) begin
        s = 5'(bit_index - 14);
      end
    end
    return s;
  endfunction

  logic [31:0] written;

  always_comb begin
    written = '0;
    for (int part = 0; part < 8; part++) begin
      written = written | part_magnitude(bank_wdata[part / 4][32 * (part % 4) +: 32]);
    end
  end

  always_ff @(posedge run_clk) begin
    if (((state == WAIT) && slot_full[rd_slot]) || ((state == IDLE) && add_start)) begin
      magnitude <= '0;
    end else if ((|sb_we) || (|wb_we)) begin
      magnitude <= magnitude | written;
    end
  end

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      sb_shift <= '0;
      wb_shift <= '0;
    end else begin
      if ((state == FINISH) && sb_last_q) begin
        sb_shift <= exponent_shift(magnitude);
      end
      if ((state == ADD) && (add_step == 10'd515)) begin
        wb_shift <= exponent_shift(magnitude);
      end
    end
  end

endmodule
