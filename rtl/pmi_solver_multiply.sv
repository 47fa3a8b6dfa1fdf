// Two-stage signed product with operand b cut into slices
module pmi_solver_multiply #(
  parameter int WA = 23,
  parameter int WB = 17,
  parameter int SLICE = 9
) (
  input  logic clk_partial,
  input  logic clk_product,
  input  logic signed [WA-1:0] a,
  input  logic signed [WB-1:0] b,
  output logic signed [WA+WB-1:0] p
);

  localparam int COUNT = (WB + SLICE - 1) / SLICE;
  localparam int WP = WA + SLICE + 1;

  logic signed [SLICE:0] slices [COUNT];
  logic signed [WP-1:0] partial [COUNT];
  logic signed [WA+WB-1:0] sum;

  // low slices unsigned, top slice signed
  always_comb begin
    for (int i = 0; i < COUNT - 1; i++) begin
      slices[i] = {1'b0, b[SLICE*i +: SLICE]};
    end
    slices[COUNT-1] = (SLICE+1)'(b >>> (SLICE * (COUNT - 1)));
  end

  always_ff @(posedge clk_partial) begin
    for (int i = 0; i < COUNT; i++) begin
      partial[i] <= a * slices[i];
    end
  end

  always_comb begin
    sum = '0;
    for (int i = 0; i < COUNT; i++) begin
      sum = sum + ((WA+WB)'(partial[i]) <<< (SLICE * i));
    end
  end

  always_ff @(posedge clk_product) begin
    p <= sum;
  end

endmodule
