// One lane of the engine: complex multiply-accumulate with its operand registers.
// The own operand (16-bit) is multiplied by the broadcast (12-bit) in two stages, split
// at bit 8 of the own operand, and summed on top of zero or an init value into a 34-bit
// accumulator. The lane also keeps the conjugated row estimate for the covariance update.
module pmi_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stall,
  input  logic               scan_en,

  input  logic               cmd_valid,
  input  logic               cmd_first,
  input  logic               cmd_last,
  input  logic signed [15:0] own_re,
  input  logic signed [15:0] own_im,
  input  logic signed [11:0] bc_re,
  input  logic signed [11:0] bc_im,
  input  logic signed [31:0] init_re,
  input  logic signed [31:0] init_im,

  input  logic               row_load,
  input  logic               row_pair,
  input  logic [47:0]        row_word,
  output logic [3:0][11:0]   row_re,
  output logic [3:0][12:0]   row_im,

  output logic               res_valid,
  output logic signed [33:0] res_re,
  output logic signed [33:0] res_im
);

  logic run_clk;
  logic op_clk;
  logic part_clk;
  logic prod_clk;
  logic acc_clk;
  logic row_clk;

  logic op_valid;
  logic op_first;
  logic op_last;
  logic part_valid;
  logic part_first;
  logic part_last;
  logic prod_valid;
  logic prod_first;
  logic prod_last;

  // Clock gates
  pmi_clock_gate u_run_gate (
    .clk(clk),
    .enable(!stall),
    .test_enable(scan_en),
    .gated_clk(run_clk)
  );

  pmi_clock_gate u_op_gate (
    .clk(clk),
    .enable(!stall && cmd_valid),
    .test_enable(scan_en),
    .gated_clk(op_clk)
  );

  pmi_clock_gate u_part_gate (
    .clk(clk),
    .enable(!stall && op_valid),
    .test_enable(scan_en),
    .gated_clk(part_clk)
  );

  pmi_clock_gate u_prod_gate (
    .clk(clk),
    .enable(!stall && part_valid),
    .test_enable(scan_en),
    .gated_clk(prod_clk)
  );

  pmi_clock_gate u_acc_gate (
    .clk(clk),
    .enable(!stall && prod_valid),
    .test_enable(scan_en),
    .gated_clk(acc_clk)
  );

  pmi_clock_gate u_row_gate (
    .clk(clk),
    .enable(!stall && row_load),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  // Stage valids
  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      part_valid <= 1'b0;
      prod_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      op_valid <= cmd_valid;
      part_valid <= op_valid;
      prod_valid <= part_valid;
      res_valid <= prod_valid && prod_last;
    end
  end

  // Row estimate, conjugated
  always_ff @(posedge row_clk) begin
    for (int half = 0; half < 2; half++) begin
      if (row_pair == half[0]) begin
        row_re[2 * half] <= row_word[11:0];
        row_im[2 * half] <= -{row_word[23], row_word[23:12]};
        row_re[2 * half + 1] <= row_word[35:24];
        row_im[2 * half + 1] <= -{row_word[47], row_word[47:36]};
      end
    end
  end

  // Operand registers
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [11:0] b_re;
  logic signed [11:0] b_im;

  always_ff @(posedge op_clk) begin
    a_re <= own_re;
    a_im <= own_im;
    b_re <= bc_re;
    b_im <= bc_im;
    op_first <= cmd_first;
    op_last <= cmd_last;
  end

  // Multiplier stage 1: byte partial products of the own operand
  logic signed [7:0] a_re_high;
  logic signed [7:0] a_im_high;
  logic signed [8:0] a_re_low;
  logic signed [8:0] a_im_low;

  assign a_re_high = a_re[15:8];
  assign a_im_high = a_im[15:8];
  assign a_re_low = {1'b0, a_re[7:0]};
  assign a_im_low = {1'b0, a_im[7:0]};

  logic signed [19:0] rr_high;
  logic signed [20:0] rr_low;
  logic signed [19:0] ii_high;
  logic signed [20:0] ii_low;
  logic signed [19:0] ri_high;
  logic signed [20:0] ri_low;
  logic signed [19:0] ir_high;
  logic signed [20:0] ir_low;

  always_ff @(posedge part_clk) begin
    rr_high <= a_re_high * b_re;
    rr_low <= a_re_low * b_re;
    ii_high <= a_im_high * b_im;
    ii_low <= a_im_low * b_im;
    ri_high <= a_re_high * b_im;
    ri_low <= a_re_low * b_im;
    ir_high <= a_im_high * b_re;
    ir_low <= a_im_low * b_re;
    part_first <= op_first;
    part_last <= op_last;
  end

  // Multiplier stage 2: complex product
  logic signed [28:0] prod_re_d;
  logic signed [28:0] prod_im_d;
  logic signed [28:0] prod_re;
  logic signed [28:0] prod_im;

  assign prod_re_d = (29'(rr_high) <<< 8) + 29'(rr_low) - (29'(ii_high) <<< 8) - 29'(ii_low);
  assign prod_im_d = (29'(ri_high) <<< 8) + 29'(ri_low) + (29'(ir_high) <<< 8) + 29'(ir_low);

  always_ff @(posedge prod_clk) begin
    prod_re <= prod_re_d;
    prod_im <= prod_im_d;
    prod_first <= part_first;
    prod_last <= part_last;
  end

  // Accumulator
  logic signed [33:0] base_re;
  logic signed [33:0] base_im;

  assign base_re = prod_first ? 34'(init_re) : res_re;
  assign base_im = prod_first ? 34'(init_im) : res_im;

  always_ff @(posedge acc_clk) begin
    res_re <= base_re + 34'(prod_re);
    res_im <= base_im + 34'(prod_im);
  end

endmodule
