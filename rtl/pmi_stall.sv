// Hold register and the stall of the compute pipeline
module pmi_stall (
  input  logic clk,
  input  logic rst_n,
  input  logic hold_in,
  input  logic in_need,
  input  logic out_need,
  output logic hold_q,
  output logic stall
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= hold_in;
    end
  end

  // The stall reaches every clock gate and wrapper in one cycle with no
  // timing exception, so nothing may be added to this OR of three flops.
  assign stall = hold_q | in_need | out_need;

endmodule
