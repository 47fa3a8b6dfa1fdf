// Two-port wrapper of fakeregfile_128x64 with read replay
module pmi_ram_128x64 (
  input  logic        clk,
  input  logic        read_stall,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  // Only bits 47:0 carry data. The upper bits are masked off and never
  // written, so they read as zero here instead of the macro's content.
  localparam logic [63:0] WRITE_MASK = 64'h0000_FFFF_FFFF_FFFF;

  logic [6:0]  last_raddr;
  logic [63:0] macro_rdata;

  // last read address seen while running
  always_ff @(posedge clk) begin
    if (!read_stall && ren) begin
      last_raddr <= raddr;
    end
  end

  fakeregfile_128x64 u_macro (
    .rdata_out (macro_rdata),
    .wdata_in  (wdata & WRITE_MASK),
    .raddr_in  (read_stall ? last_raddr : raddr),
    .waddr_in  (waddr),
    .wmask_in  (WRITE_MASK),
    .wen_in    (wen),
    .ren_in    (ren | read_stall),
    .wclk      (clk),
    .rclk      (clk)
  );

  assign rdata = macro_rdata & WRITE_MASK;

endmodule
