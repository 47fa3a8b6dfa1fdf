// Enable and stall cycles at every macro clock pin over the workload
module pmi_macro_clock_count #(
  parameter string PIN = "clk"
) (
  input logic clk,
  input logic stall,
  input logic enable
);

  longint unsigned total = 0;
  longint unsigned enabled = 0;
  longint unsigned stalled = 0;
  longint unsigned both = 0;
  longint unsigned unknown = 0;

  // The power check counts from time zero to the end of the run, so every
  // edge after time zero is taken. An unknown enable or stall is counted apart
  // and not as high.
  always @(posedge clk) begin
    if ($realtime > 0.0) begin
      total++;
      if (enable === 1'b1)
        enabled++;
      if (stall === 1'b1)
        stalled++;
      if (enable === 1'b1 && stall === 1'b1)
        both++;
      if ($isunknown(enable) || $isunknown(stall))
        unknown++;
    end
  end

  final begin
    $display("MACRO_CLOCK %m %s total %0d enabled %0d stall %0d both %0d unknown %0d end_ns %0.3f",
             PIN, total, enabled, stalled, both, unknown, $realtime);
  end

endmodule

bind pmi_ram_256x128 pmi_macro_clock_count #(.PIN("clk")) u_count_clk (.clk(clk), .stall(stall), .enable(ce));
bind pmi_ram_256x64 pmi_macro_clock_count #(.PIN("clk")) u_count_clk (.clk(clk), .stall(stall), .enable(ce));
bind pmi_ram_128x64 pmi_macro_clock_count #(.PIN("rclk")) u_count_rclk (.clk(clk), .stall(read_stall), .enable(ren));
bind pmi_ram_128x64 pmi_macro_clock_count #(.PIN("wclk")) u_count_wclk (.clk(clk), .stall(read_stall), .enable(wen));
bind pmi_ram_64x64 pmi_macro_clock_count #(.PIN("rclk")) u_count_rclk (.clk(clk), .stall(read_stall), .enable(ren));
bind pmi_ram_64x64 pmi_macro_clock_count #(.PIN("wclk")) u_count_wclk (.clk(clk), .stall(read_stall), .enable(wen));
