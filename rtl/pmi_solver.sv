// Block power iteration on the matrix held in the covariance banks.
// A step runs pass 0 and pass 1 through the lanes, keeps the products in the
// product buffer and sweeps them two elements a cycle: layer 0 (z0, N0, u0)
// while pass 1 runs, then layer 1 (z1 and c, v and N1, u1) and the change test
// in the turnaround. The new iterates go to the other half of u_iter and to the
// eigenvector store as they are formed.
module pmi_solver #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic stall,
  input  logic scan_en,
  input  logic start,
  input  logic seed,
  input  logic [4:0] matrix_index,
  input  logic rank2,
  input  logic [19:0] thresh,
  output logic done,
  output logic bank_ce,
  output logic [7:0] bank_addr,
  output logic iter_ren,
  output logic [5:0] iter_raddr,
  input  logic [63:0] iter_rdata,
  output logic iter_wen,
  output logic [5:0] iter_waddr,
  output logic [63:0] iter_wdata,
  output logic eig_we,
  output logic [9:0] eig_addr,
  output logic [63:0] eig_wdata,
  output logic cmd_valid,
  output logic cmd_first,
  output logic cmd_last,
  output logic cmd_half,
  output logic cmd_bank,
  input  logic res_valid,
  input  logic [LANES-1:0][33:0] res_re,
  input  logic [LANES-1:0][33:0] res_im,
  output logic [7:0] turn_max,
  output logic [3:0] steps
);

  localparam int GROUPS = 32 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int PAIRS_PER_RESULT = LANES / 2;

  // Sweep lengths in cycles: 16 issue cycles plus the depth of the last
  // accumulation. ZC is one short because V takes d from the adder of the
  // inner product, and RS covers the latency of pmi_rsqrt.
  localparam int LENGTH_Z0 = 22;
  localparam int LENGTH_ZC = 21;
  localparam int LENGTH_V = 23;
  localparam int LENGTH_RS = 8;
  localparam int LENGTH_U = 22;

  typedef enum logic [1:0] {
    IDLE,
    SEED,
    PASS,
    WAIT
  } state_t;

  typedef enum logic [3:0] {
    OP_IDLE,
    OP_Z0,
    OP_RS0,
    OP_U0,
    OP_ZC,
    OP_V,
    OP_RS1,
    OP_U1,
    OP_DECIDE
  } op_t;

  // clock gates
  logic clk_control;
  logic clk_datapath;
  logic clk_magnitude;
  logic clk_norm;
  logic clk_inner;
  logic clk_change;
  logic clk_write;
  logic datapath_busy;
  logic norm_clear;
  logic norm_add;
  logic inner_clear;
  logic inner_add;
  logic change_clear;
  logic change_add;
  logic write_next;

  pmi_clock_gate u_gate_control (
    .clk(clk),
    .enable(!stall || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_control)
  );

  pmi_clock_gate u_gate_datapath (
    .clk(clk),
    .enable(!stall && datapath_busy),
    .test_enable(scan_en),
    .gated_clk(clk_datapath)
  );

  pmi_clock_gate u_gate_magnitude (
    .clk(clk),
    .enable(!stall && res_valid),
    .test_enable(scan_en),
    .gated_clk(clk_magnitude)
  );

  pmi_clock_gate u_gate_norm (
    .clk(clk),
    .enable(!stall && (norm_clear || norm_add)),
    .test_enable(scan_en),
    .gated_clk(clk_norm)
  );

  pmi_clock_gate u_gate_inner (
    .clk(clk),
    .enable(!stall && (inner_clear || inner_add)),
    .test_enable(scan_en),
    .gated_clk(clk_inner)
  );

  pmi_clock_gate u_gate_change (
    .clk(clk),
    .enable(!stall && (change_clear || change_add)),
    .test_enable(scan_en),
    .gated_clk(clk_change)
  );

  pmi_clock_gate u_gate_write (
    .clk(clk),
    .enable(!stall && write_next),
    .test_enable(scan_en),
    .gated_clk(clk_write)
  );

  // step control
  state_t state;
  logic issuing;
  logic half;
  logic layer;
  logic [GROUP_BITS-1:0] group;
  logic [4:0] column;
  logic [4:0] seed_word;
  logic [3:0] step;
  logic [4:0] matrix;
  logic [7:0] turn_count;
  logic step_end;
  logic stop;
  logic [19:0] change;

  assign stop = (change <= thresh) || (step == 4'd8);

  always_ff @(posedge clk_control) begin
    if (!rst_n) begin
      state <= IDLE;
      issuing <= 1'b0;
      half <= 1'b0;
      layer <= 1'b0;
      group <= '0;
      column <= '0;
      seed_word <= '0;
      step <= '0;
      matrix <= '0;
      turn_count <= '0;
      turn_max <= '0;
      steps <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            matrix <= matrix_index;
            step <= 4'd1;
            turn_max <= '0;
            seed_word <= '0;
            state <= seed ? SEED : PASS;
            issuing <= !seed;
          end
        end
        SEED: begin
          seed_word <= seed_word + 5'd1;
          if (&seed_word) begin
            state <= PASS;
            issuing <= 1'b1;
          end
        end
        PASS: begin
          column <= column + 5'd1;
          if (&column) begin
            group <= group + 1'b1;
            if (&group) begin
              layer <= !layer;
              if (layer) begin
                state <= WAIT;
                issuing <= 1'b0;
                turn_count <= 8'd2;
              end
            end
          end
        end
        WAIT: begin
          if (!(&turn_count)) begin
            turn_count <= turn_count + 8'd1;
          end
          if (step_end) begin
            half <= !half;
            if (stop) begin
              state <= IDLE;
              done <= 1'b1;
              steps <= step;
            end else begin
              state <= PASS;
              issuing <= 1'b1;
              step <= step + 4'd1;
              if (turn_count > turn_max) begin
                turn_max <= turn_count;
              end
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // lane commands
  assign cmd_valid = issuing;
  assign cmd_first = (column == 5'd0);
  assign cmd_last = &column;
  assign cmd_half = column[0];
  assign bank_ce = issuing;
  assign bank_addr = {column, 3'(group >> (GROUP_BITS - 3))};
  assign cmd_bank = (LANES == 2) ? group[0] : 1'b0;
  assign iter_ren = issuing;
  assign iter_raddr = {half, layer, column[4:1]};

  // x capture. x0 is taken in the first group of pass 0 and x1 in the last
  // group of pass 1, so one buffer serves both layers: the u0 sweep has read
  // x0 long before the last group of pass 1 starts.
  logic capture;
  logic [3:0] capture_word;
  logic [47:0] x_word [16];
  logic clk_x [16];

  always_ff @(posedge clk_control) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= issuing && !column[0] && (layer ? (&group) : (group == '0));
    end
    capture_word <= column[4:1];
  end

  for (genvar w = 0; w < 16; w++) begin : g_x
    pmi_clock_gate u_gate (
      .clk(clk),
      .enable(!stall && capture && (capture_word == 4'(w))),
      .test_enable(scan_en),
      .gated_clk(clk_x[w])
    );

    logic [47:0] stored;

    always_ff @(posedge clk_x[w]) begin
      stored <= iter_rdata[47:0];
    end

    assign x_word[w] = stored;
  end

  // result tracking
  logic [GROUP_BITS-1:0] result_group;
  logic result_layer;
  logic last_result;

  assign last_result = res_valid && (&result_group);

  always_ff @(posedge clk_control) begin
    if (!rst_n) begin
      result_group <= '0;
      result_layer <= 1'b0;
    end else if (state == IDLE) begin
      result_group <= '0;
      result_layer <= 1'b0;
    end else if (res_valid) begin
      result_group <= result_group + 1'b1;
      if (&result_group) begin
        result_layer <= !result_layer;
      end
    end
  end

  // block shift of the products
  logic [33:0] magnitude_or;
  logic [33:0] magnitude_new;
  logic [4:0] shift;
  logic [5:0] product_length;

  always_comb begin
    magnitude_new = '0;
    for (int k = 0; k < LANES; k++) begin
      magnitude_new = magnitude_new | (res_re[k][33] ? -res_re[k] : res_re[k]);
      magnitude_new = magnitude_new | (res_im[k][33] ? -res_im[k] : res_im[k]);
    end
  end

  always_ff @(posedge clk_magnitude) begin
    magnitude_or <= (result_group == '0) ? magnitude_new : (magnitude_or | magnitude_new);
  end

  always_comb begin
    product_length = '0;
    for (int i = 0; i < 34; i++) begin
      if (magnitude_or[i]) begin
        product_length = 6'(i + 1);
      end
    end
  end

  // sweep sequencer
  op_t op;
  logic [4:0] op_count;
  logic op_last;
  logic issue;
  logic [3:0] pair;
  logic rsqrt_start;
  logic nonzero;
  logic [49:0] norm;

  always_comb begin
    case (op)
      OP_Z0: op_last = (op_count == 5'(LENGTH_Z0 - 1));
      OP_ZC: op_last = (op_count == 5'(LENGTH_ZC - 1));
      OP_V: op_last = (op_count == 5'(LENGTH_V - 1));
      OP_RS0: op_last = (op_count == 5'(LENGTH_RS - 1));
      OP_RS1: op_last = (op_count == 5'(LENGTH_RS - 1));
      OP_U0: op_last = (op_count == 5'(LENGTH_U - 1));
      OP_U1: op_last = (op_count == 5'(LENGTH_U - 1));
      default: op_last = 1'b1;
    endcase
  end

  always_ff @(posedge clk_control) begin
    if (!rst_n) begin
      op <= OP_IDLE;
      op_count <= '0;
    end else if (last_result) begin
      op <= result_layer ? OP_ZC : OP_Z0;
      op_count <= '0;
    end else if (op != OP_IDLE) begin
      op_count <= op_last ? 5'd0 : op_count + 5'd1;
      if (op_last) begin
        case (op)
          OP_Z0: op <= OP_RS0;
          OP_RS0: op <= OP_U0;
          OP_ZC: op <= OP_V;
          OP_V: op <= OP_RS1;
          OP_RS1: op <= OP_U1;
          OP_U1: op <= OP_DECIDE;
          default: op <= OP_IDLE;
        endcase
      end
    end
  end

  assign step_end = (op == OP_DECIDE);
  assign issue = !op_count[4] && (op == OP_Z0 || op == OP_U0 || op == OP_ZC || op == OP_V || op == OP_U1);
  assign pair = op_count[3:0];
  assign rsqrt_start = (op == OP_RS0 || op == OP_RS1) && (op_count == 5'd0);

  always_ff @(posedge clk_control) begin
    if ((op == OP_Z0 || op == OP_ZC) && op_count == 5'd0) begin
      shift <= (product_length > 6'd15) ? 5'(product_length - 6'd15) : 5'd0;
    end
    if (rsqrt_start) begin
      nonzero <= (norm != '0);
    end
  end

  // pipeline tags
  logic [7:1] valid;
  op_t tag [1:7];
  logic [3:0] index [1:5];

  always_ff @(posedge clk_control) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:1], issue};
    end
  end

  assign datapath_busy = issue || (|valid);

  always_ff @(posedge clk_datapath) begin
    tag[1] <= op;
    index[1] <= pair;
    for (int d = 2; d <= 7; d++) begin
      tag[d] <= tag[d-1];
    end
    for (int d = 2; d <= 5; d++) begin
      index[d] <= index[d-1];
    end
  end

  // Product buffer and z store, two elements per pair. The product buffer
  // holds y0, then y1, z1 and v; the z store holds z0, then u0. Pass 1 results
  // reach a pair no earlier than 32 cycles after the z0 sweep has read it.
  logic signed [33:0] y_re [32];
  logic signed [33:0] y_im [32];
  logic signed [15:0] z_re [32];
  logic signed [15:0] z_im [32];
  logic clk_y [16];
  logic clk_z [16];
  logic y_writeback;
  logic [3:0] y_writeback_index;
  logic signed [22:0] y_writeback_re [2];
  logic signed [22:0] y_writeback_im [2];
  logic z_writeback;
  logic [3:0] z_writeback_index;
  logic signed [15:0] z_writeback_re [2];
  logic signed [15:0] z_writeback_im [2];

  logic signed [22:0] a_re [2];
  logic signed [22:0] a_im [2];
  logic signed [22:0] w_re [2];
  logic signed [22:0] w_im [2];
  logic signed [11:0] u_re [2];
  logic signed [11:0] u_im [2];

  always_comb begin
    y_writeback = 1'b0;
    y_writeback_index = index[3];
    z_writeback = 1'b0;
    z_writeback_index = index[3];
    for (int e = 0; e < 2; e++) begin
      y_writeback_re[e] = a_re[e];
      y_writeback_im[e] = a_im[e];
      z_writeback_re[e] = w_re[e][15:0];
      z_writeback_im[e] = w_im[e][15:0];
    end
    if (valid[3] && tag[3] == OP_ZC) begin
      y_writeback = 1'b1;
    end
    if (valid[4] && tag[4] == OP_V) begin
      y_writeback = 1'b1;
      y_writeback_index = index[4];
      for (int e = 0; e < 2; e++) begin
        y_writeback_re[e] = w_re[e];
        y_writeback_im[e] = w_im[e];
      end
    end
    if (valid[3] && tag[3] == OP_Z0) begin
      z_writeback = 1'b1;
    end
    if (valid[5] && tag[5] == OP_U0) begin
      z_writeback = 1'b1;
      z_writeback_index = index[5];
      for (int e = 0; e < 2; e++) begin
        z_writeback_re[e] = 16'(u_re[e]);
        z_writeback_im[e] = 16'(u_im[e]);
      end
    end
  end

  for (genvar p = 0; p < 16; p++) begin : g_pair
    localparam int RESULT = p / PAIRS_PER_RESULT;
    localparam int LANE = 2 * (p % PAIRS_PER_RESULT);
    logic from_lanes;

    assign from_lanes = res_valid && (result_group == GROUP_BITS'(RESULT));

    pmi_clock_gate u_gate_y (
      .clk(clk),
      .enable(!stall && (from_lanes || (y_writeback && y_writeback_index == 4'(p)))),
      .test_enable(scan_en),
      .gated_clk(clk_y[p])
    );

    pmi_clock_gate u_gate_z (
      .clk(clk),
      .enable(!stall && z_writeback && z_writeback_index == 4'(p)),
      .test_enable(scan_en),
      .gated_clk(clk_z[p])
    );

    logic signed [33:0] stored_y_re [2];
    logic signed [33:0] stored_y_im [2];
    logic signed [15:0] stored_z_re [2];
    logic signed [15:0] stored_z_im [2];

    always_ff @(posedge clk_y[p]) begin
      for (int e = 0; e < 2; e++) begin
        if (from_lanes) begin
          stored_y_re[e] <= res_re[LANE+e];
          stored_y_im[e] <= res_im[LANE+e];
        end else begin
          stored_y_re[e] <= 34'(y_writeback_re[e]);
          stored_y_im[e] <= 34'(y_writeback_im[e]);
        end
      end
    end

    always_ff @(posedge clk_z[p]) begin
      stored_z_re <= z_writeback_re;
      stored_z_im <= z_writeback_im;
    end

    for (genvar e = 0; e < 2; e++) begin : g_element
      assign y_re[2*p+e] = stored_y_re[e];
      assign y_im[2*p+e] = stored_y_im[e];
      assign z_re[2*p+e] = stored_z_re[e];
      assign z_im[2*p+e] = stored_z_im[e];
    end
  end

  // stage 1: read the pair
  logic signed [33:0] read_y_re [2];
  logic signed [33:0] read_y_im [2];
  logic signed [15:0] read_z_re [2];
  logic signed [15:0] read_z_im [2];
  logic signed [11:0] read_x_re [2];
  logic signed [11:0] read_x_im [2];
  logic signed [33:0] y1_re [2];
  logic signed [33:0] y1_im [2];
  logic signed [15:0] aux_re [1:5][2];
  logic signed [15:0] aux_im [1:5][2];
  logic signed [16:0] b_re [2];
  logic signed [16:0] b_im [2];
  logic signed [33:0] inner_re;
  logic signed [33:0] inner_im;
  logic signed [33:0] inner_next_re;
  logic signed [33:0] inner_next_im;
  logic signed [15:0] z_value_re [2];
  logic signed [15:0] z_value_im [2];
  logic [15:0] rsqrt_r;
  logic signed [4:0] rsqrt_j;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      read_y_re[e] = y_re[2*pair+e];
      read_y_im[e] = y_im[2*pair+e];
      read_z_re[e] = z_re[2*pair+e];
      read_z_im[e] = z_im[2*pair+e];
      read_x_re[e] = x_word[pair][24*e +: 12];
      read_x_im[e] = x_word[pair][24*e+12 +: 12];
    end
  end

  always_ff @(posedge clk_datapath) begin
    for (int e = 0; e < 2; e++) begin
      y1_re[e] <= read_y_re[e];
      y1_im[e] <= read_y_im[e];
      case (op)
        OP_ZC: begin
          aux_re[1][e] <= read_z_re[e];
          aux_im[1][e] <= read_z_im[e];
        end
        OP_V: begin
          aux_re[1][e] <= read_y_re[e][15:0];
          aux_im[1][e] <= read_y_im[e][15:0];
        end
        default: begin
          aux_re[1][e] <= 16'(read_x_re[e]);
          aux_im[1][e] <= 16'(read_x_im[e]);
        end
      endcase
      for (int d = 2; d <= 5; d++) begin
        aux_re[d][e] <= aux_re[d-1][e];
        aux_im[d][e] <= aux_im[d-1][e];
      end

      // multiplier operands
      if (valid[2] && tag[2] == OP_ZC) begin
        a_re[e] <= 23'(z_value_re[e]);
        a_im[e] <= 23'(z_value_im[e]);
        b_re[e] <= 17'(aux_re[2][e]);
        b_im[e] <= 17'(aux_im[2][e]);
      end else if (op == OP_V) begin
        a_re[e] <= 23'(inner_next_re >>> 11);
        a_im[e] <= 23'(inner_next_im >>> 11);
        b_re[e] <= 17'(read_z_re[e]);
        b_im[e] <= 17'(read_z_im[e]);
      end else begin
        a_re[e] <= (op == OP_U0) ? 23'(read_z_re[e]) : read_y_re[e][22:0];
        a_im[e] <= (op == OP_U0) ? 23'(read_z_im[e]) : read_y_im[e][22:0];
        b_re[e] <= {1'b0, rsqrt_r};
        b_im[e] <= {1'b0, rsqrt_r};
      end
    end
  end

  // stages 2 and 3: rounding shift of the products to 16 bits
  logic signed [34:0] shifted_re [2];
  logic signed [34:0] shifted_im [2];
  logic signed [34:0] rounded_re [2];
  logic signed [34:0] rounded_im [2];

  always_ff @(posedge clk_datapath) begin
    for (int e = 0; e < 2; e++) begin
      shifted_re[e] <= $signed({y1_re[e], 1'b0}) >>> shift;
      shifted_im[e] <= $signed({y1_im[e], 1'b0}) >>> shift;
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      rounded_re[e] = (shifted_re[e] + 35'sd1) >>> 1;
      rounded_im[e] = (shifted_im[e] + 35'sd1) >>> 1;
      z_value_re[e] = saturate16(rounded_re[e]);
      z_value_im[e] = saturate16(rounded_im[e]);
    end
  end

  // complex products
  logic signed [39:0] product_rr [2];
  logic signed [39:0] product_ii [2];
  logic signed [39:0] product_ri [2];
  logic signed [39:0] product_ir [2];

  for (genvar e = 0; e < 2; e++) begin : g_element
    pmi_solver_multiply u_rr (
      .clk_partial(clk_datapath),
      .clk_product(clk_datapath),
      .a(a_re[e]),
      .b(b_re[e]),
      .p(product_rr[e])
    );

    pmi_solver_multiply u_ii (
      .clk_partial(clk_datapath),
      .clk_product(clk_datapath),
      .a(a_im[e]),
      .b(b_im[e]),
      .p(product_ii[e])
    );

    pmi_solver_multiply u_ri (
      .clk_partial(clk_datapath),
      .clk_product(clk_datapath),
      .a(a_re[e]),
      .b(b_im[e]),
      .p(product_ri[e])
    );

    pmi_solver_multiply u_ir (
      .clk_partial(clk_datapath),
      .clk_product(clk_datapath),
      .a(a_im[e]),
      .b(b_re[e]),
      .p(product_ir[e])
    );
  end

  // v = z1 - rnd(d u0, 11), folded into one sum
  logic signed [40:0] v_sum_re [2];
  logic signed [40:0] v_sum_im [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      v_sum_re[e] = 41'($signed({aux_re[3][e], 11'd1024})) + 41'(product_ii[e]) + 41'(~product_rr[e]);
      v_sum_im[e] = 41'($signed({aux_im[3][e], 11'd1025})) + 41'(~product_ri[e]) + 41'(~product_ir[e]);
    end
  end

  always_ff @(posedge clk_datapath) begin
    for (int e = 0; e < 2; e++) begin
      if (valid[3] && tag[3] == OP_V) begin
        w_re[e] <= 23'(v_sum_re[e] >>> 11);
        w_im[e] <= 23'(v_sum_im[e] >>> 11);
      end else begin
        w_re[e] <= 23'(z_value_re[e]);
        w_im[e] <= 23'(z_value_im[e]);
      end
    end
  end

  // squares for the norms
  logic signed [45:0] square_re [2];
  logic signed [45:0] square_im [2];
  logic [46:0] norm_term;

  for (genvar e = 0; e < 2; e++) begin : g_square
    pmi_solver_multiply #(
      .WA(23),
      .WB(23),
      .SLICE(8)
    ) u_re (
      .clk_partial(clk_datapath),
      .clk_product(clk_datapath),
      .a(w_re[e]),
      .b(w_re[e]),
      .p(square_re[e])
    );

    pmi_solver_multiply #(
      .WA(23),
      .WB(23),
      .SLICE(8)
    ) u_im (
      .clk_partial(clk_datapath),
      .clk_product(clk_datapath),
      .a(w_im[e]),
      .b(w_im[e]),
      .p(square_im[e])
    );
  end

  always_ff @(posedge clk_datapath) begin
    norm_term <= 47'(square_re[0][44:0]) + 47'(square_im[0][44:0]) + 47'(square_re[1][44:0]) + 47'(square_im[1][44:0]);
  end

  assign norm_clear = issue && pair == 4'd0 && (op == OP_Z0 || op == OP_V);
  assign norm_add = (valid[6] && tag[6] == OP_Z0) || (valid[7] && tag[7] == OP_V);

  always_ff @(posedge clk_norm) begin
    norm <= norm_clear ? '0 : norm + 50'(norm_term);
  end

  // inner product c, kept with the rounding bias of d
  logic signed [30:0] inner_term_re;
  logic signed [30:0] inner_term_im;

  always_ff @(posedge clk_datapath) begin
    inner_term_re <= 31'(product_rr[0]) + 31'(product_ii[0]) + 31'(product_rr[1]) + 31'(product_ii[1]);
    inner_term_im <= 31'(product_ir[0]) - 31'(product_ri[0]) + 31'(product_ir[1]) - 31'(product_ri[1]);
  end

  assign inner_clear = issue && pair == 4'd0 && op == OP_ZC;
  assign inner_add = valid[6] && tag[6] == OP_ZC;
  assign inner_next_re = inner_re + (inner_add ? 34'(inner_term_re) : 34'sd0);
  assign inner_next_im = inner_im + (inner_add ? 34'(inner_term_im) : 34'sd0);

  always_ff @(posedge clk_inner) begin
    inner_re <= inner_clear ? 34'sd1024 : inner_next_re;
    inner_im <= inner_clear ? 34'sd1024 : inner_next_im;
  end

  // reciprocal square root
  logic rsqrt_valid;

  pmi_rsqrt u_rsqrt (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall),
    .scan_en(scan_en),
    .in_valid(rsqrt_start),
    .n(norm),
    .out_valid(rsqrt_valid),
    .r(rsqrt_r),
    .j(rsqrt_j)
  );

  // stages 4 to 6: u = sat12(rnd(w R, 20 - j)), or x after a zero norm
  logic [4:0] scale_shift;
  logic signed [35:0] scaled_re [2];
  logic signed [35:0] scaled_im [2];
  logic signed [35:0] scaled_round_re [2];
  logic signed [35:0] scaled_round_im [2];
  logic [11:0] distance_re [2];
  logic [11:0] distance_im [2];

  assign scale_shift = 5'(5'sd19 - rsqrt_j);

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      scaled_round_re[e] = (scaled_re[e] + 36'sd1) >>> 1;
      scaled_round_im[e] = (scaled_im[e] + 36'sd1) >>> 1;
    end
  end

  always_ff @(posedge clk_datapath) begin
    for (int e = 0; e < 2; e++) begin
      scaled_re[e] <= 36'(product_rr[e] >>> scale_shift);
      scaled_im[e] <= 36'(product_ir[e] >>> scale_shift);
      u_re[e] <= nonzero ? saturate12(scaled_round_re[e]) : aux_re[4][e][11:0];
      u_im[e] <= nonzero ? saturate12(scaled_round_im[e]) : aux_im[4][e][11:0];
      distance_re[e] <= distance(u_re[e], aux_re[5][e][11:0]);
      distance_im[e] <= distance(u_im[e], aux_im[5][e][11:0]);
    end
  end

  // change
  assign change_clear = issue && pair == 4'd0 && op == OP_U0;
  assign change_add = valid[6] && (tag[6] == OP_U0 || (tag[6] == OP_U1 && rank2));

  always_ff @(posedge clk_change) begin
    if (change_clear) begin
      change <= '0;
    end else begin
      change <= change + 20'(distance_re[0]) + 20'(distance_im[0]) + 20'(distance_re[1]) + 20'(distance_im[1]);
    end
  end

  // u_iter and eigenvector store writes
  logic write_seed;
  logic write_u;
  logic iter_write;
  logic eig_write;
  logic [47:0] write_data;

  assign write_seed = (state == SEED);
  assign write_u = valid[5] && (tag[5] == OP_U0 || tag[5] == OP_U1);
  assign write_next = write_seed || write_u;

  always_ff @(posedge clk_control) begin
    if (!rst_n) begin
      iter_write <= 1'b0;
      eig_write <= 1'b0;
    end else begin
      iter_write <= write_next;
      eig_write <= write_u;
    end
  end

  always_ff @(posedge clk_write) begin
    if (write_seed) begin
      iter_waddr <= {half, seed_word};
      eig_addr <= '0;
      write_data <= (seed_word == 5'd0 || seed_word == 5'd24) ? 48'd2047 : 48'd0;
    end else begin
      iter_waddr <= {!half, tag[5] == OP_U1, index[5]};
      eig_addr <= {matrix, tag[5] == OP_U1, index[5]};
      write_data <= {u_im[1], u_re[1], u_im[0], u_re[0]};
    end
  end

  assign iter_wen = iter_write && !stall;
  assign eig_we = eig_write && !stall;
  assign iter_wdata = {16'd0, write_data};
  assign eig_wdata = {16'd0, write_data};

  function automatic logic signed [15:0] saturate16(input logic signed [34:0] value);
    if (value > 35'sd32767) begin
      return 16'sd32767;
    end
    if (value < -35'sd32768) begin
      return -16'sd32768;
    end
    return 16'(value);
  endfunction

  function automatic logic signed [11:0] saturate12(input logic signed [35:0] value);
    if (value > 36'sd2047) begin
      return 12'sd2047;
    end
    if (value < -36'sd2048) begin
      return -12'sd2048;
    end
    return 12'(value);
  endfunction

  function automatic logic [11:0] distance(input logic signed [11:0] a, input logic signed [11:0] b);
    logic signed [12:0] difference;
    difference = 13'(a) - 13'(b);
    return difference[12] ? 12'(-difference) : 12'(difference);
  endfunction

  // sequencing checks
  assert property (@(posedge clk) disable iff (!rst_n) (!stall && op == OP_Z0 && issue) |-> !res_valid);
  assert property (@(posedge clk) disable iff (!rst_n) (!stall && op == OP_U0) |-> !capture);
  assert property (@(posedge clk) disable iff (!rst_n) (!stall && last_result) |-> (op == OP_IDLE));
  assert property (@(posedge clk) disable iff (!rst_n) (!stall && step_end) |-> (state == WAIT));
  assert property (@(posedge clk) disable iff (!rst_n) (!stall && op == OP_U1 && op_count == 5'd0) |-> rsqrt_valid);
  assert property (@(posedge clk) disable iff (!rst_n) (!stall && op == OP_U0 && op_count == 5'd0) |-> rsqrt_valid);

endmodule
