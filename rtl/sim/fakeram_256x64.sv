// Simulation model of the fakeram_256x64 macro (256 words of 64 bits)
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [63:0] wd_in,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic        clk
);

  logic [63:0] mem [256];

  // An unknown enable or address on a possible write corrupts the whole
  // array, because the model cannot tell which word was hit.
  always_ff @(posedge clk) begin
    if (ce_in == 1'b1 && we_in == 1'b0) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end

    if (ce_in == 1'b1 && we_in == 1'b1 && (^addr_in) !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
    end
  end

endmodule
