// Sum or difference of two 18 x 18 products, in two stages
module pmi_beam_product (
  input  logic               clk,
  input  logic signed [17:0] a1,
  input  logic signed [17:0] b1,
  input  logic signed [17:0] a2,
  input  logic signed [17:0] b2,
  input  logic               subtract,
  output logic signed [36:0] result
);

  logic signed [27:0] low1;
  logic signed [26:0] high1;
  logic signed [27:0] low2;
  logic signed [26:0] high2;
  logic               subtract_q;

  logic signed [36:0] product1;
  logic signed [36:0] product2;

  // Partial products on the halves of b
  always_ff @(posedge clk) begin
    low1 <= a1 * $signed({1'b0, b1[8:0]});
    high1 <= a1 * $signed(b1[17:9]);
    low2 <= a2 * $signed({1'b0, b2[8:0]});
    high2 <= a2 * $signed(b2[17:9]);
    subtract_q <= subtract;
  end

  // Final sums
  assign product1 = (37'(high1) <<< 9) + 37'(low1);
  assign product2 = (37'(high2) <<< 9) + 37'(low2);

  always_ff @(posedge clk) begin
    if (subtract_q) begin
      result <= product1 - product2;
    end else begin
      result <= product1 + product2;
    end
  end

endmodule
