// Simulation model of the fakeregfile_64x64 macro (64 words of 64 bits, one read and one write port)
module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] mem [64];

  // write port
  always_ff @(posedge wclk) begin
    if (wen_in == 1'b1 && (^waddr_in) !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int i = 0; i < 64; i++) begin
        mem[i] <= 'x;
      end
    end
  end

  // read port
  // A read of the word being written at the same edge returns unknown.
  // The check assumes both ports run on one clock, as they do in the engine.
  always_ff @(posedge rclk) begin
    if (ren_in == 1'b1 && !(wen_in !== 1'b0 && waddr_in == raddr_in)) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
