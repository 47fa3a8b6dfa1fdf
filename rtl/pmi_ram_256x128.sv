// Single-port wrapper of fakeram_256x128 with stall replay
module pmi_ram_256x128 (
  input  logic         clk,
  input  logic         stall,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [7:0] last_addr;

  // last address seen while running
  always_ff @(posedge clk) begin
    if (!stall && ce) begin
      last_addr <= addr;
    end
  end

  // Under the stall the macro rereads the last address, so its output keeps
  // the word of the cycle before, and a write presented meanwhile waits.
  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .wd_in   (wdata),
    .addr_in (stall ? last_addr : addr),
    .we_in   (we & ~stall),
    .ce_in   (ce | stall),
    .clk     (clk)
  );

endmodule
