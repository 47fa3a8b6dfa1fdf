// Four-state check that no control output of pmi_engine is unknown after reset
module pmi_xcheck_tb;
  import pmi_tb_pkg::*;

  localparam real CORE_PERIOD_NS = 0.889;
  localparam real APB_PERIOD_NS = 5.0;
  localparam int  TRAFFIC_CYCLES = 400;
  localparam int  REPORT_BUDGET = 200000;

  // Clocks
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    forever begin
      #0.444 core_clk = 1'b1;
      #0.445 core_clk = 1'b0;
    end
  end

  initial begin
    #1.7;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  int core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Ports
  logic         core_rst_n;
  logic         apb_rst_n;
  logic [8:0]   scan_out;
  logic [191:0] s_axis_tdata;
  logic [1:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         hold_in = 1'b0;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  pmi_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .hold_in       (hold_in),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Errors
  int errors = 0;
  string first_error = "";

  task automatic fail(input string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= 20)
      $display("ERROR %0t cycle %0d: %s", $realtime, core_cycle, message);
  endtask

  // Known outputs from the release of each reset on
  logic core_checking = 1'b0;
  logic apb_checking = 1'b0;
  int   core_checks = 0;

  always @(posedge core_clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown(s_axis_tready))
        fail($sformatf("s_axis_tready is %b", s_axis_tready));
      if ($isunknown(m_axis_tvalid))
        fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast))
        fail($sformatf("m_axis_tlast is %b", m_axis_tlast));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
        fail($sformatf("m_axis_tdata is %h with m_axis_tvalid high", m_axis_tdata));
    end
  end

  always @(posedge apb_clk) begin
    if (apb_checking) begin
      if ($isunknown(apb_pready))
        fail($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr))
        fail($sformatf("apb_pslverr is %b", apb_pslverr));
      if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown(apb_prdata))
        fail($sformatf("apb_prdata is %h in a completed access", apb_prdata));
    end
  end

  // Ingress: the beats of one report, with gaps and an unknown bus between beats
  logic [199:0] beats [16];
  logic [31:0]  ingress_state = 32'h1357_9bdf;
  int           beats_taken = 0;
  logic         sending = 1'b0;

  initial begin
    s_axis_tdata = 'x;
    s_axis_tuser = 'x;
    s_axis_tlast = 1'bx;
  end

  logic taken = 1'b0;

  always @(posedge core_clk) begin
    taken = core_rst_n === 1'b1 && s_axis_tvalid && s_axis_tready === 1'b1;
    if (taken)
      beats_taken++;
  end

  always @(negedge core_clk) begin
    ingress_state = next_random(ingress_state);
    if (!sending || beats_taken == 16 || core_rst_n !== 1'b1) begin
      s_axis_tvalid = 1'b0;
    end else if (!s_axis_tvalid || taken) begin
      s_axis_tvalid = ingress_state[1:0] != 2'd0;
      if (s_axis_tvalid)
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} = beats[beats_taken][194:0];
    end
    if (!s_axis_tvalid) begin
      s_axis_tdata = 'x;
      s_axis_tuser = 'x;
      s_axis_tlast = 1'bx;
    end
  end

  // Hold and egress ready, random
  logic [31:0] sink_state = 32'h2468_ace0;
  logic        traffic = 1'b0;

  always @(negedge core_clk) begin
    sink_state = next_random(sink_state);
    hold_in = traffic && (sink_state[2:0] == 3'd0);
    m_axis_tready = !traffic || sink_state[4:3] != 2'd0;
  end

  // Egress words
  int words_taken = 0;
  int reports_taken = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      words_taken++;
      if (m_axis_tlast === 1'b1)
        reports_taken++;
    end
  end

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 16);
    if (apb_pready !== 1'b1)
      fail($sformatf("APB access to %h did not complete", address));
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic register_traffic();
    apb_access(1'b0, ADDR_ID, 32'h0);
    apb_access(1'b0, ADDR_CTRL, 32'h0);
    apb_access(1'b1, ADDR_THRESH, RESET_THRESH);
    apb_access(1'b0, ADDR_THRESH, 32'h0);
    apb_access(1'b0, ADDR_STATUS, 32'h0);
    apb_access(1'b0, ADDR_PERF, 32'h0);
    apb_access(1'b0, ADDR_PARAMS, 32'h0);
    apb_access(1'b0, 12'h018, 32'h0);
    apb_access(1'b1, ADDR_ID, 32'h0);
  endtask

  task automatic wait_report(input int count);
    int start;
    start = core_cycle;
    while (reports_taken < count && errors == 0 && core_cycle - start < REPORT_BUDGET)
      @(posedge core_clk);
    if (reports_taken < count && errors == 0)
      fail($sformatf("report %0d not finished after %0d cycles", count, REPORT_BUDGET));
  endtask

  // Both resets, then traffic
  initial begin : main
    logic [31:0] length [1];
    $timeformat(-9, 3, " ns", 0);
    $readmemh("tests/cases/resets.len.hex", length);
    $readmemh("tests/cases/resets.in.hex", beats);
    if ($isunknown(length[0]) || length[0][15:0] != 16)
      fail("case resets is not one vector of 16 beats");

    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    #(CORE_PERIOD_NS / 4.0);
    core_rst_n = 1'b1;
    core_checking = 1'b1;
    repeat (8) @(posedge apb_clk);
    #(APB_PERIOD_NS / 4.0);
    apb_rst_n = 1'b1;
    apb_checking = 1'b1;
    repeat (2) @(posedge apb_clk);

    // a report under hold and back-pressure, registers read alongside
    traffic = 1'b1;
    sending = 1'b1;
    register_traffic();
    while (core_checks < TRAFFIC_CYCLES)
      @(posedge core_clk);
    wait_report(1);
    if (words_taken != 3)
      fail($sformatf("%0d words taken, expected 3", words_taken));

    // both resets again in the middle of the next report
    if (errors == 0) begin
      beats_taken = 0;
      wait (beats_taken == 16);
      repeat (300) @(posedge core_clk);
      #(CORE_PERIOD_NS / 4.0);
      core_rst_n = 1'b0;
      apb_rst_n = 1'b0;
      sending = 1'b0;
      #(RESET_MIN_CYCLES * APB_PERIOD_NS);
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
      repeat (2) @(posedge apb_clk);
      register_traffic();
      beats_taken = 0;
      sending = 1'b1;
      repeat (TRAFFIC_CYCLES) @(posedge core_clk);
      wait_report(2);
    end
    finish_run();
  end

  task automatic finish_run();
    if (errors == 0) begin
      $display("XCHECK PASS %0d core cycles checked, %0d words", core_checks, words_taken);
      $finish;
    end
    $display("XCHECK FAIL %0d errors, first: %s", errors, first_error);
    $fatal(1, "unknown outputs after reset");
  endtask

  initial begin : watchdog
    wait (core_cycle == 3 * REPORT_BUDGET);
    fail("watchdog: run not finished");
    finish_run();
  end

endmodule
