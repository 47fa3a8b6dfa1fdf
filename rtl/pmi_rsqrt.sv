// Reciprocal square root of a norm: table seed and one Newton step.
// The norm is normalized to m in [2^30, 2^32), the top six bits of m pick the
// seed R0 and its square from a table, and R follows from the integer recipe of
// the specification. The result appears eight cycles after in_valid and is held
// until the next one.
module pmi_rsqrt (
  input  logic clk,
  input  logic rst_n,
  input  logic stall,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [49:0] n,
  output logic out_valid,
  output logic [15:0] r,
  output logic signed [4:0] j
);

  localparam logic [15:0] SEED [16:63] = '{
    16'd64535, 16'd62664, 16'd60947, 16'd59363, 16'd57897, 16'd56535, 16'd55264, 16'd54076,
    16'd52961, 16'd51912, 16'd50923, 16'd49988, 16'd49104, 16'd48264, 16'd47466, 16'd46707,
    16'd45983, 16'd45291, 16'd44630, 16'd43997, 16'd43390, 16'd42807, 16'd42248, 16'd41710,
    16'd41191, 16'd40692, 16'd40211, 16'd39746, 16'd39297, 16'd38862, 16'd38442, 16'd38035,
    16'd37641, 16'd37259, 16'd36888, 16'd36528, 16'd36179, 16'd35839, 16'd35509, 16'd35187,
    16'd34875, 16'd34570, 16'd34273, 16'd33984, 16'd33702, 16'd33427, 16'd33158, 16'd32896
  };

  logic clk_control;
  logic clk_pipe;
  logic clk_out;
  logic [8:1] valid;

  pmi_clock_gate u_gate_control (
    .clk(clk),
    .enable(!stall || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_control)
  );

  pmi_clock_gate u_gate_pipe (
    .clk(clk),
    .enable(!stall && (in_valid || |valid[6:1])),
    .test_enable(scan_en),
    .gated_clk(clk_pipe)
  );

  pmi_clock_gate u_gate_out (
    .clk(clk),
    .enable(!stall && valid[7]),
    .test_enable(scan_en),
    .gated_clk(clk_out)
  );

  always_ff @(posedge clk_control) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:1], in_valid};
    end
  end

  assign out_valid = valid[8];

  // stage 1: bit length
  logic [5:0] length;
  logic [5:0] length_less;
  logic signed [6:0] exponent_twice;
  logic [49:0] n_s1;
  logic [5:0] shift_s1;
  logic signed [4:0] j_s1;

  always_comb begin
    length = '0;
    for (int i = 0; i < 50; i++) begin
      if (n[i]) begin
        length = 6'(i + 1);
      end
    end
  end

  assign length_less = length - 6'd1;
  assign exponent_twice = 7'sd32 - $signed({1'b0, length});

  // The right shift of {n, 30'b0} is 30 - 2j, which is k - 2 for even k and k - 1 for odd k.
  always_ff @(posedge clk_pipe) begin
    n_s1 <= n;
    shift_s1 <= {length_less[5:1], 1'b0};
    j_s1 <= 5'(exponent_twice >>> 1);
  end

  // stage 2: normalize, keeping m >> 16
  logic [79:0] window;
  logic [15:0] m_s2;
  logic signed [4:0] j_s2;

  assign window = {n_s1, 30'b0} >> shift_s1;

  always_ff @(posedge clk_pipe) begin
    m_s2 <= window[31:16];
    j_s2 <= j_s1;
  end

  // stage 3: seed and its square
  logic [15:0] seed_value;
  logic [31:0] seed_square;
  logic [15:0] seed_s3;
  logic [31:0] square_s3;
  logic [15:0] high_s3;
  logic signed [4:0] j_s3;

  always_comb begin
    seed_value = '0;
    seed_square = '0;
    for (int i = 16; i < 64; i++) begin
      if (m_s2[15:10] == 6'(i)) begin
        seed_value = SEED[i];
        seed_square = 32'(SEED[i]) * 32'(SEED[i]);
      end
    end
  end

  always_ff @(posedge clk_pipe) begin
    seed_s3 <= seed_value;
    square_s3 <= seed_square;
    high_s3 <= m_s2;
    j_s3 <= j_s2;
  end

  // stages 4 and 5: (m >> 16) * R0^2
  logic signed [49:0] scaled;
  logic [15:0] seed_s4;
  logic [15:0] seed_s5;
  logic signed [4:0] j_s4;
  logic signed [4:0] j_s5;

  pmi_solver_multiply #(
    .WA(33),
    .WB(17),
    .SLICE(9)
  ) u_scale (
    .clk_partial(clk_pipe),
    .clk_product(clk_pipe),
    .a({1'b0, square_s3}),
    .b({1'b0, high_s3}),
    .p(scaled)
  );

  always_ff @(posedge clk_pipe) begin
    seed_s4 <= seed_s3;
    seed_s5 <= seed_s4;
    j_s4 <= j_s3;
    j_s5 <= j_s4;
  end

  // stage 6: 3 * 2^32 - b, floored at zero
  logic signed [35:0] correction;
  logic [17:0] correction_s6;
  logic [15:0] seed_s6;
  logic signed [4:0] j_s6;

  assign correction = 36'sh3_0000_0000 - $signed({2'b0, scaled[47:14]});

  always_ff @(posedge clk_pipe) begin
    correction_s6 <= correction[35] ? '0 : correction[33:16];
    seed_s6 <= seed_s5;
    j_s6 <= j_s5;
  end

  // stages 7 and 8: R0 * (c >> 16)
  logic signed [35:0] product;
  logic signed [4:0] j_s7;

  pmi_solver_multiply #(
    .WA(19),
    .WB(17),
    .SLICE(9)
  ) u_newton (
    .clk_partial(clk_pipe),
    .clk_product(clk_out),
    .a({1'b0, correction_s6}),
    .b({1'b0, seed_s6}),
    .p(product)
  );

  always_ff @(posedge clk_pipe) begin
    j_s7 <= j_s6;
  end

  always_ff @(posedge clk_out) begin
    j <= j_s7;
  end

  // R stays at or below 65512 for every m, so the clamp at 65535 never acts
  // and is left out.
  assign r = product[32:17];

endmodule
