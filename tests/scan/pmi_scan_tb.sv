// Scan shift through every chain of a pmi_engine netlist
`timescale 1ns/1ps

module pmi_scan_tb;

  localparam int Chains = 9;
  localparam int ApbChain = 8;
  localparam realtime Period = 10ns;
  // Every chain takes this many bits past the longest one. A chain is measured when at least Compared
  // bits come out after it, so one up to 192 flops too long still shows its length.
  localparam int Pattern = 256;
  localparam int Compared = 64;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;
  wire  [31:0] apb_prdata;
  wire  apb_pready;
  wire  apb_pslverr;
  wire  s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire  m_axis_tlast;
  wire  m_axis_tvalid;

  pmi_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .apb_clk       (apb_clk),
    .apb_rst_n     (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .s_axis_tdata  (192'd0),
    .s_axis_tuser  (2'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .hold_in       (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1)
  );

  // Clocks
  // apb_clk runs 3 ns behind core_clk, so that the two have no common edge.
  always #(Period / 2) core_clk = ~core_clk;

  initial begin
    #3ns;
    forever #(Period / 2) apb_clk = ~apb_clk;
  end

  // Expected chains
  int expected_length [Chains];
  int expected_inverted [Chains];
  int cycles;
  bit started;
  bit sent [Chains][$];
  logic received [Chains][$];

  initial begin
    int value;
    int chains;
    if (!$value$plusargs("scan_chains=%d", chains) || chains != Chains) begin
      $fatal(1, "SCAN FAIL: +scan_chains=%0d missing or wrong", Chains);
    end
    cycles = 0;
    for (int k = 0; k < Chains; k++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", k), expected_length[k])
          || !$value$plusargs($sformatf("scan_inverted%0d=%%d", k), expected_inverted[k])) begin
        $fatal(1, "SCAN FAIL: no expected length or polarity for chain %0d", k);
      end
      if (expected_length[k] > cycles) cycles = expected_length[k];
    end
    cycles += Pattern;
    started = 1'b1;
  end

  // Shift
  // Each chain gets its own pseudo-random sequence, so that two chains joined or swapped are told apart.
  // The bit is driven at the falling edge and scan_out is read just before the next rising edge, so a
  // chain of N flops returns bit t at sample t + N.
  bit [Chains-1:0] done;

  for (genvar k = 0; k < Chains; k++) begin : g_chain
    wire clock = (k == ApbChain) ? apb_clk : core_clk;

    initial begin
      bit [31:0] state;
      state = 32'hACE1_5EED ^ (32'h9E37_79B9 * (k + 1));
      wait (started);
      repeat (cycles) begin
        @(negedge clock);
        scan_in[k] = state[0];
        sent[k].push_back(state[0]);
        state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
        #(Period * 0.4);
        received[k].push_back(scan_out[k]);
      end
      done[k] = 1'b1;
    end
  end

  // Length and polarity at which the chain's output equals its input
  function automatic void measure(int k, output int length, output int inverted);
    length = -1;
    inverted = -1;
    for (int delay = 0; delay <= cycles - Compared; delay++) begin
      bit flip;
      bit matched = 1'b1;
      if ($isunknown(received[k][delay])) continue;
      flip = received[k][delay] != sent[k][0];
      for (int t = delay; t < cycles; t++) begin
        if (received[k][t] !== (sent[k][t - delay] ^ flip)) begin
          matched = 1'b0;
          break;
        end
      end
      if (matched) begin
        length = delay;
        inverted = int'(flip);
        return;
      end
    end
  endfunction

  function automatic string polarity(int inverted);
    return inverted < 0 ? "-" : inverted != 0 ? "inverted" : "true";
  endfunction

  // Check
  initial begin
    int failed;
    failed = 0;
    wait (started);
    wait (&done);
    $display("%5s %8s %8s %9s %8s %9s %7s  %s", "chain", "clock", "expected", "polarity", "measured",
             "polarity", "unknown", "result");
    for (int k = 0; k < Chains; k++) begin
      int length;
      int inverted;
      int unknown;
      string result;
      measure(k, length, inverted);
      unknown = 0;
      for (int t = (expected_length[k] < cycles ? expected_length[k] : 0); t < cycles; t++) begin
        if ($isunknown(received[k][t])) unknown++;
      end
      if (length < 0) result = "broken: no shifted pattern";
      else if (length != expected_length[k]) result = "wrong length";
      else if (expected_inverted[k] < 0) result = "no expected polarity";
      else if (inverted != expected_inverted[k]) result = "wrong polarity";
      else result = "pass";
      if (result != "pass") failed++;
      $display("%5d %8s %8d %9s %8d %9s %7d  %s", k, k == ApbChain ? "apb_clk" : "core_clk", expected_length[k],
               polarity(expected_inverted[k]), length, polarity(inverted), unknown, result);
    end
    $display("%0d shift cycles a chain, %0d bits past the longest", cycles, Pattern);
    if (failed > 0) $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, Chains);
    $display("SCAN PASS: %0d chains", Chains);
    $finish;
  end

endmodule
