// Reset synchronizer: asynchronous assertion, release after two edges of clk
module pmi_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  // These are the only flops left off the scan chains.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // In scan mode the reset comes straight from the pin
  assign rst_out_n = scan_mode ? rst_in_n : stages[1];

endmodule
