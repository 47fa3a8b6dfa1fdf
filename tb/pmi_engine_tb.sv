// Self-checking top-level testbench of pmi_engine
module pmi_engine_tb;
  import pmi_tb_pkg::*;

  // Clocks
  real core_period_ns = 0.889;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    int period_ps;
    real first_half;
    real second_half;
    void'($value$plusargs("period_ns=%f", core_period_ns));

    // Split the period into two halves that are whole picoseconds, so that it does not drift.
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    first_half = (period_ps / 2) / 1000.0;
    second_half = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(first_half) core_clk = 1'b1;
      #(second_half) core_clk = 1'b0;
    end
  end

  initial begin
    #1.7;
    forever #2.5 apb_clk = ~apb_clk;
  end

  int core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Ports
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic [191:0] s_axis_tdata = '0;
  logic [1:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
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
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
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

  int checker_errors;
  int core_edges_out_of_reset;
  int apb_edges_out_of_reset;

  pmi_tb_checker port_checker (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .apb_clk                 (apb_clk),
    .apb_rst_n               (apb_rst_n),
    .hold_in                 (hold_in),
    .s_axis_tdata            (s_axis_tdata),
    .s_axis_tuser            (s_axis_tuser),
    .s_axis_tlast            (s_axis_tlast),
    .s_axis_tvalid           (s_axis_tvalid),
    .s_axis_tready           (s_axis_tready),
    .m_axis_tdata            (m_axis_tdata),
    .m_axis_tlast            (m_axis_tlast),
    .m_axis_tvalid           (m_axis_tvalid),
    .m_axis_tready           (m_axis_tready),
    .apb_psel                (apb_psel),
    .apb_penable             (apb_penable),
    .apb_pwrite              (apb_pwrite),
    .apb_paddr               (apb_paddr),
    .apb_pwdata              (apb_pwdata),
    .apb_prdata              (apb_prdata),
    .apb_pready              (apb_pready),
    .apb_pslverr             (apb_pslverr),
    .errors                  (checker_errors),
    .core_edges_out_of_reset (core_edges_out_of_reset),
    .apb_edges_out_of_reset  (apb_edges_out_of_reset)
  );

  // Errors
  int errors = 0;
  string first_error = "";

  task automatic fail(input string message);
    errors = errors + 1;
    if (first_error == "")
      first_error = message;
    if (errors <= 20)
      $display("ERROR %0t cycle %0d: %s", $realtime, core_cycle, message);
  endtask

  task automatic finish_run();
    int total;
    total = errors + checker_errors;
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      if (first_error == "")
        first_error = "stream or reset rule broken (see the checker's errors above)";
      $display("BENCH FAIL %0d errors, first: %s", total, first_error);
      $fatal(1, "testbench found errors");
    end
    // the simulator may run on to the next event before it stops
    forever @(posedge core_clk);
  endtask

  // Case files
  logic [199:0] case_beats [BEATS_MAX];
  logic [67:0]  case_words [WORDS_MAX];
  logic [199:0] file_beats [BEATS_MAX];
  logic [67:0]  file_words [WORDS_MAX];
  logic [31:0]  file_cfgs  [REPORTS_MAX];
  logic [31:0]  file_len   [1];
  int beats_loaded = 0;
  int words_loaded = 0;
  int case_first [string];
  int case_reports [string];

  int report_total = 0;
  string       report_name        [REPORTS_MAX];
  int          report_position    [REPORTS_MAX];
  int          report_first_beat  [REPORTS_MAX];
  int          report_beat_count  [REPORTS_MAX];
  int          report_first_word  [REPORTS_MAX];
  int          report_word_count  [REPORTS_MAX];
  int          report_subbands    [REPORTS_MAX];
  int          report_vectors     [REPORTS_MAX];
  logic        report_bad_framing [REPORTS_MAX];
  logic [31:0] report_cfg         [REPORTS_MAX];

  // Loads one case and splits it into reports; returns the index of its first report.
  task automatic load_case(input string name, output int first_report);
    string path;
    int beat_total;
    int word_total;
    int reports_in_file;
    int beat;
    int word;
    int start;
    int subbands;
    int vectors;
    logic framing;
    logic [199:0] line;

    path = {"tests/cases/", name};
    file_len[0] = 'x;
    $readmemh({path, ".len.hex"}, file_len);
    if ($isunknown(file_len[0]) || file_len[0][15:0] == 0) begin
      fail({"cannot read case ", name});
      first_report = -1;
      return;
    end
    beat_total = int'(file_len[0][15:0]);
    word_total = int'(file_len[0][31:16]);
    if (beats_loaded + beat_total > BEATS_MAX || words_loaded + word_total > WORDS_MAX) begin
      fail({"case ", name, " does not fit the testbench's arrays"});
      first_report = -1;
      return;
    end
    for (int i = 0; i < REPORTS_MAX; i++)
      file_cfgs[i] = 'x;
    $readmemh({path, ".in.hex"}, file_beats, 0, beat_total - 1);
    $readmemh({path, ".out.hex"}, file_words, 0, word_total - 1);
    $readmemh({path, ".cfg.hex"}, file_cfgs);
    for (int i = 0; i < beat_total; i++)
      case_beats[beats_loaded + i] = file_beats[i];
    for (int i = 0; i < word_total; i++)
      case_words[words_loaded + i] = file_words[i];

    // split into reports at the vector carrying s_axis_tuser[1]
    first_report = report_total;
    reports_in_file = 0;
    word = 0;
    start = 0;
    subbands = 0;
    vectors = 0;
    framing = 1'b0;
    for (beat = 0; beat < beat_total; beat++) begin
      line = file_beats[beat];
      if (line[194] !== ((beat - start) % 16 == 15))
        framing = 1'b1;
      if ((beat - start) % 16 == 15) begin
        vectors++;
        if (line[193] || line[192])
          subbands++;
        if (line[193]) begin
          if (report_total >= REPORTS_MAX || $isunknown(file_cfgs[reports_in_file])) begin
            fail({"case ", name, " has more reports than configuration lines"});
            first_report = -1;
            return;
          end
          report_name[report_total] = name;
          report_position[report_total] = reports_in_file;
          report_first_beat[report_total] = beats_loaded + start;
          report_beat_count[report_total] = beat - start + 1;
          report_first_word[report_total] = words_loaded + word;
          report_cfg[report_total] = file_cfgs[reports_in_file];
          report_word_count[report_total] = 2 + cfg_subbands(file_cfgs[reports_in_file]);
          report_subbands[report_total] = subbands;
          report_vectors[report_total] = vectors;
          report_bad_framing[report_total] = framing;

          // consistency of the case files themselves
          if ((subbands > MAX_SUBBANDS ? MAX_SUBBANDS : subbands) != cfg_subbands(file_cfgs[reports_in_file]))
            fail($sformatf("case %s report %0d: %0d subbands sent, configuration says %0d", name,
                           reports_in_file, subbands, cfg_subbands(file_cfgs[reports_in_file])));
          for (int w = 0; w < report_word_count[report_total]; w++)
            if (word + w >= word_total || file_words[word + w][64] !== (w == report_word_count[report_total] - 1))
              fail($sformatf("case %s report %0d: word %0d has the wrong tlast in the case file",
                             name, reports_in_file, w));
          word = word + report_word_count[report_total];
          report_total++;
          reports_in_file++;
          start = beat + 1;
          subbands = 0;
          vectors = 0;
          framing = 1'b0;
        end
      end
    end
    if (start != beat_total || word != word_total)
      fail({"case ", name, " has beats or words after its last report"});
    beats_loaded = beats_loaded + beat_total;
    words_loaded = words_loaded + word_total;
    $display("case %s: %0d reports, %0d beats, %0d words", name, reports_in_file, beat_total, word_total);
  endtask

  // Traffic state
  typedef enum { GAPS_NONE, GAPS_RANDOM } gap_mode_t;
  typedef enum { READY_ON, READY_OFF, READY_RANDOM } ready_mode_t;
  typedef enum { HOLD_OFF, HOLD_RANDOM, HOLD_PERIODIC } hold_mode_t;

  gap_mode_t   gap_mode = GAPS_NONE;
  ready_mode_t ready_mode = READY_ON;
  hold_mode_t  hold_mode = HOLD_OFF;
  int          hold_period = 7;
  logic [31:0] seed = 32'd1;

  // beat queue entries: {first beat of a report, tlast, tuser, tdata}
  logic [195:0] beat_queue [$];
  // word queue entries: {first word of a report, tlast, tdata}
  logic [65:0]  word_queue [$];
  int           word_origin [$];
  int           first_beat_cycles [$];

  int reset_epoch = 0;
  int beats_queued = 0;
  int beats_accepted = 0;
  int reports_queued = 0;
  int reports_done = 0;
  int words_taken = 0;
  int last_report_cycles = 0;
  logic framing_sent = 1'b0;
  logic overflow_sent = 1'b0;

  // reports handed to the traffic processes, kept in a ring
  localparam int SENT_MAX = 256;
  int          sent_total = 0;
  int          sent_report        [SENT_MAX];
  int          sent_done_target   [SENT_MAX];
  int          sent_vector_target [SENT_MAX];
  int          sent_epoch         [SENT_MAX];
  logic [1:0]  sent_flags         [SENT_MAX];

  // The switch resets its ports with core_rst_n, so the testbench drops everything in flight.
  always @(negedge core_rst_n) begin
    s_axis_tvalid = 1'b0;
    beat_queue.delete();
    word_queue.delete();
    word_origin.delete();
    first_beat_cycles.delete();
    beats_queued = 0;
    beats_accepted = 0;
    reports_queued = 0;
    reports_done = 0;
    framing_sent = 1'b0;
    overflow_sent = 1'b0;
    reset_epoch++;
  end

  // Ingress master
  initial begin : ingress_master
    logic [195:0] entry;
    logic [31:0]  state;
    int epoch;
    int gap;
    state = 32'h0bad_5eed;
    gap = -1;
    forever begin
      @(negedge core_clk);
      state = next_random(state ^ seed);
      if (core_rst_n !== 1'b1 || beat_queue.size() == 0) begin
        s_axis_tvalid = 1'b0;
        if (gap_mode == GAPS_RANDOM)
          s_axis_tdata = {6{state}};
        continue;
      end

      // random pause before the beat
      if (gap < 0) begin
        gap = 0;
        if (gap_mode == GAPS_RANDOM) begin
          if (state[7:0] < 8'd13)
            gap = 20 + int'(state[16:8]);
          else if (state[7:0] < 8'd90)
            gap = 1 + int'(state[11:8]);

          // The source pauses after the tenth beat of every third vector, for longer than the
          // engine takes to process a vector, so that the sequencer waits on a half-filled slot.
          if (beats_accepted % 48 == 26)
            gap = 4000;
        end
      end
      if (gap > 0) begin
        gap--;
        s_axis_tvalid = 1'b0;
        if (gap_mode == GAPS_RANDOM) begin
          s_axis_tdata = {6{state}};
          s_axis_tuser = state[21:20];
          s_axis_tlast = state[22];
        end
        continue;
      end

      entry = beat_queue[0];
      epoch = reset_epoch;
      {s_axis_tlast, s_axis_tuser, s_axis_tdata} = entry[194:0];
      s_axis_tvalid = 1'b1;
      forever begin
        @(posedge core_clk);
        if (reset_epoch != epoch)
          break;
        if (s_axis_tready === 1'b1) begin
          void'(beat_queue.pop_front());
          beats_accepted++;
          if (entry[195])
            first_beat_cycles.push_back(core_cycle);
          break;
        end
      end
      gap = -1;
    end
  end

  // Egress sink
  initial begin : egress_ready
    logic [31:0] state;
    logic        valid_before;
    int run;
    state = 32'h5eed_0e9e;
    run = 0;
    valid_before = 1'b0;
    forever begin
      @(negedge core_clk);
      state = next_random(state ^ seed);
      case (ready_mode)
        READY_ON: m_axis_tready = 1'b1;
        READY_OFF: m_axis_tready = 1'b0;
        default: begin
          // a long stretch at half the reports, as their first word is offered
          if (m_axis_tvalid === 1'b1 && !valid_before && word_queue.size() > 0 &&
              word_queue[0][65] && state[31]) begin
            m_axis_tready = 1'b0;
            run = 500 + int'(state[11:0]) % 2500;
          end else if (run > 0) begin
            run--;
          end else if (m_axis_tready) begin
            m_axis_tready = 1'b0;
            run = (state[7:0] < 8'd38) ? 100 + int'(state[18:8]) % 1400 : int'(state[10:8]);
          end else begin
            m_axis_tready = 1'b1;
            run = int'(state[11:8]);
          end
        end
      endcase
      valid_before = (m_axis_tvalid === 1'b1);
    end
  end

  // Hold source
  initial begin : hold_source
    logic [31:0] state;
    state = 32'h40d1_0001;
    forever begin
      @(negedge core_clk);
      state = next_random(state ^ seed);
      case (hold_mode)
        HOLD_RANDOM: hold_in = (state[1:0] == 2'd0);
        HOLD_PERIODIC: hold_in = (core_cycle % hold_period == 0);
        default: hold_in = 1'b0;
      endcase
    end
  end

  // Scoreboard
  always @(posedge core_clk) begin
    logic [65:0] expected;
    int origin;
    if (core_rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (word_queue.size() == 0) begin
        fail($sformatf("unexpected egress word %h (tlast %b)", m_axis_tdata, m_axis_tlast));
      end else begin
        expected = word_queue.pop_front();
        origin = word_origin.pop_front();
        words_taken++;
        if ({m_axis_tlast, m_axis_tdata} !== expected[64:0])
          fail($sformatf("case %s report %0d word %0d: expected %h tlast %b, got %h tlast %b",
                         report_name[origin / 256], report_position[origin / 256], origin % 256,
                         expected[63:0], expected[64], m_axis_tdata, m_axis_tlast));
        if (expected[64]) begin
          reports_done++;
          if (first_beat_cycles.size() > 0)
            last_report_cycles = core_cycle - first_beat_cycles.pop_front();
        end
      end
    end
  end

  // Report queueing

  // Heavy tasks run once, in their own process, and the call sites post requests to them.
  // This keeps the simulator from copying their bodies into every caller.
  int queue_requests = 0;
  int queue_served = 0;
  int queue_request_report;
  int queue_request_variant;
  int queue_handle;

  task automatic queue_report(input int r, input int variant, output int handle);
    queue_request_report = r;
    queue_request_variant = variant;
    queue_requests++;
    wait (queue_served == queue_requests);
    handle = queue_handle;
  endtask

  // Hands report r to the ingress and the scoreboard. Variants: 1 flips s_axis_tlast on two
  // beats of the first vector, 2 appends two subbands after the nineteenth.
  initial begin : report_queue
    logic [194:0] beat;
    logic [67:0]  word;
    logic [15:0]  number;
    int count;
    int extra;
    int handle;
    int r;
    int variant;
    forever begin
      wait (queue_requests != queue_served);
      r = queue_request_report;
      variant = queue_request_variant;
      handle = sent_total % SENT_MAX;
      sent_total++;
      sent_report[handle] = r;
      sent_epoch[handle] = reset_epoch;
      sent_vector_target[handle] = beats_queued + 16;

      count = report_beat_count[r];
      for (int b = 0; b < count; b++) begin
        beat = case_beats[report_first_beat[r] + b][194:0];
        if (variant == 1 && b == 3)
          beat[194] = 1'b1;
        if (variant == 1 && b == 15)
          beat[194] = 1'b0;
        if (variant == 2 && b == count - 1)
          beat[193:192] = 2'b01;
        beat_queue.push_back({(b == 0), beat});
      end
      extra = (variant == 2) ? 32 : 0;
      if (variant == 2) begin
        for (int b = 0; b < extra; b++) begin
          beat = case_beats[report_first_beat[r] + b][194:0];
          if (b % 16 == 15)
            beat[193:192] = (b == 31) ? 2'b11 : 2'b01;
          beat_queue.push_back({1'b0, beat});
        end
      end
      beats_queued = beats_queued + count + extra;

      // the report number counts the reports finished since the core reset
      for (int w = 0; w < report_word_count[r]; w++) begin
        word = case_words[report_first_word[r] + w];
        if (w == 0) begin
          number = word[47:32] - 16'(report_position[r]) + 16'(reports_queued);
          word[47:32] = number;
        end
        word_queue.push_back({(w == 0), word[64:0]});
        word_origin.push_back(r * 256 + w);
      end
      reports_queued++;
      sent_done_target[handle] = reports_queued;

      framing_sent = framing_sent | report_bad_framing[r] | (variant == 1);
      overflow_sent = overflow_sent | (report_subbands[r] > MAX_SUBBANDS) | (variant == 2);
      sent_flags[handle] = {overflow_sent, framing_sent};
      queue_handle = handle;
      queue_served++;
    end
  end

  // Cycle budget of one report, generous against the throughput table at four lanes
  int lanes = 4;

  function automatic int report_budget(input int r);
    int cycles;
    cycles = 20000 + 1500 * report_vectors[r] + 6000 * (report_subbands[r] + 1);
    cycles = cycles * 4 / (lanes > 0 ? lanes : 1);
    if (hold_mode != HOLD_OFF || ready_mode != READY_ON || gap_mode != GAPS_NONE)
      cycles = cycles * 3;
    return cycles;
  endfunction

  task automatic wait_done(input int handle);
    int start;
    int budget;
    start = core_cycle;
    budget = report_budget(sent_report[handle]);
    while (reports_done < sent_done_target[handle] && sent_epoch[handle] == reset_epoch) begin
      @(posedge core_clk);
      if (core_cycle - start > budget) begin
        fail($sformatf("case %s report %0d not finished after %0d cycles (%0d beats taken, %0d words)",
                       report_name[sent_report[handle]], report_position[sent_report[handle]],
                       budget, beats_accepted, words_taken));
        finish_run();
      end
    end
    if (sent_epoch[handle] != reset_epoch)
      fail("a core reset cut a report that should have finished");
  endtask

  task automatic wait_first_vector(input int handle);
    int start;
    start = core_cycle;
    while (beats_accepted < sent_vector_target[handle] && sent_epoch[handle] == reset_epoch) begin
      @(posedge core_clk);
      if (core_cycle - start > 200000) begin
        fail("first vector of a report not taken");
        finish_run();
      end
    end
  endtask

  task automatic wait_beats(input int count);
    int start;
    start = core_cycle;
    while (beats_accepted < count) begin
      @(posedge core_clk);
      if (core_cycle - start > 200000) begin
        fail("ingress stopped");
        finish_run();
      end
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_apb(input int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  // APB master
  int          apb_requests = 0;
  int          apb_served = 0;
  logic        apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_response_data;
  logic        apb_response_error;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int ticket;
    while (apb_requests != apb_served)
      @(negedge apb_clk);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_requests++;
    ticket = apb_requests;
    while (apb_served < ticket)
      @(apb_served);
    read_data = apb_response_data;
    error = apb_response_error;
  endtask

  initial begin : apb_master
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    int waits;
    forever begin
      wait (apb_requests != apb_served);
      write = apb_request_write;
      address = apb_request_address;
      data = apb_request_data;
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write ? data : 32'hdead_beef;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge apb_clk);
        if (apb_pready === 1'b1)
          break;
        waits++;
        if (waits > 64) begin
          fail($sformatf("APB access to %h never completed", address));
          break;
        end
      end
      apb_response_data = apb_prdata;
      apb_response_error = apb_pslverr;
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_served++;
    end
  end

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %h completed with apb_pslverr", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h completed with apb_pslverr", data, address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic error;
    apb_transfer(write, address, value, data, error);
    if (error !== 1'b1)
      fail($sformatf("%s of %h did not complete with apb_pslverr", write ? "write" : "read", address));
    if (!write && data !== 32'h0)
      fail($sformatf("failed read of %h returned %h, not zero", address, data));
  endtask

  logic        programmed_rank2 = RESET_CTRL[0];
  logic [19:0] programmed_thresh = RESET_THRESH[19:0];

  task automatic program_config(input logic rank2, input logic [19:0] thresh);
    reg_write(ADDR_CTRL, {31'h0, rank2});
    reg_write(ADDR_THRESH, {12'h0, thresh});
    reg_expect(ADDR_CTRL, {31'h0, rank2}, "CTRL after write");
    reg_expect(ADDR_THRESH, {12'h0, thresh}, "THRESH after write");
    programmed_rank2 = rank2;
    programmed_thresh = thresh;
  endtask

  task automatic program_report(input int r);
    program_config(cfg_rank2(report_cfg[r]), cfg_thresh(report_cfg[r]));
  endtask

  // STATUS and PERF once a report's last word is taken; idle says that no other report is open.
  int   status_requests = 0;
  int   status_served = 0;
  int   status_request_handle;
  logic status_request_idle;

  task automatic check_status(input int handle, input logic idle);
    status_request_handle = handle;
    status_request_idle = idle;
    status_requests++;
    wait (status_served == status_requests);
  endtask

  initial begin : status_check
    logic [31:0] status;
    logic [31:0] perf;
    int handle;
    logic idle;
    int r;
    int turn;
    int steps;
    forever begin
      wait (status_requests != status_served);
      handle = status_request_handle;
      idle = status_request_idle;
      r = sent_report[handle];
      wait_apb(STATUS_SETTLE_APB + 4);
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_PERF, perf);
      if (status[15:0] !== 16'(reports_done))
        fail($sformatf("STATUS.REPORTS is %0d after %0d reports", status[15:0], reports_done));
      if (idle && status[16] !== 1'b0)
        fail("STATUS.BUSY high with no report open");
      if (status[17] !== sent_flags[handle][0])
        fail($sformatf("STATUS.FRAMING_ERR is %b, expected %b", status[17], sent_flags[handle][0]));
      if (status[18] !== sent_flags[handle][1])
        fail($sformatf("STATUS.SB_OVERFLOW is %b, expected %b", status[18], sent_flags[handle][1]));
      if (status[31:19] !== 13'h0)
        fail($sformatf("STATUS unused bits set: %h", status));
      turn = int'(perf[7:0]);
      steps = int'(perf[11:8]);
      $display("case %s report %0d: %0d cycles, TURN_MAX %0d, STEPS_MAX %0d", report_name[r],
               report_position[r], last_report_cycles, turn, steps);
      // a solve of one step has no turnaround to count
      if ($isunknown(perf) || turn > TURN_LIMIT || (turn == 0 && cfg_steps(report_cfg[r]) > 1))
        fail($sformatf("case %s report %0d: TURN_MAX %0d outside 1 to %0d", report_name[r],
                       report_position[r], turn, TURN_LIMIT));
      if (steps != cfg_steps(report_cfg[r]))
        fail($sformatf("case %s report %0d: STEPS_MAX %0d, expected %0d", report_name[r],
                       report_position[r], steps, cfg_steps(report_cfg[r])));
      if (perf[31:12] !== 20'h0)
        fail($sformatf("PERF unused bits set: %h", perf));
      status_served++;
    end
  end

  // Sends reports back to back. The configuration of the next report is written only
  // after the report before it has taken its snapshot, and after the one before that
  // has finished, because the interface does not say how early a queued report asks.
  task automatic run_reports(input int first, input int count, input int variant);
    int handles [REPORTS_MAX];
    for (int i = 0; i < count; i++) begin
      if (i > 0) begin
        wait_first_vector(handles[i - 1]);
        wait_apb(STATUS_SETTLE_APB + 4);
      end
      if (i > 1) begin
        wait_done(handles[i - 2]);
        check_status(handles[i - 2], 1'b0);
      end
      program_report(first + i);
      queue_report(first + i, variant, handles[i]);
    end
    for (int i = (count > 1 ? count - 2 : 0); i < count; i++) begin
      wait_done(handles[i]);
      check_status(handles[i], i == count - 1);
    end
  endtask

  task automatic run_case(input string name);
    run_reports(case_first[name], case_reports[name], 0);
  endtask

  // Resets. Each edge of a reset lands a quarter period after a clock edge.
  task automatic core_reset_start();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_end();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_reset_start();
    #(cycles * core_period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset_start();
    @(posedge apb_clk);
    #1.25;
    apb_rst_n = 1'b0;
  endtask

  task automatic apb_reset_end();
    @(posedge apb_clk);
    #1.25;
    apb_rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input int cycles);
    apb_reset_start();
    #(cycles * 5.0);
    apb_rst_n = 1'b1;
  endtask

  // Both resets fall together and each is held for its own minimum.
  task automatic both_resets_pulse();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_MIN_CYCLES * core_period_ns);
    core_rst_n = 1'b1;
    #(RESET_MIN_CYCLES * 5.0 - RESET_MIN_CYCLES * core_period_ns);
    apb_rst_n = 1'b1;
    programmed_rank2 = RESET_CTRL[0];
    programmed_thresh = RESET_THRESH[19:0];
  endtask

  // The first access after a reset may start at the third edge of the released clock, so
  // this returns just after the second edge and the next setup phase meets the third.
  task automatic wait_apb_out_of_reset();
    while (apb_rst_n !== 1'b1 || apb_edges_out_of_reset < 2) begin
      @(posedge apb_clk);
      #0.1;
    end
  endtask

  task automatic expect_no_words(input int cycles);
    int taken_before;
    taken_before = words_taken;
    repeat (cycles) @(posedge core_clk);
    if (words_taken != taken_before || m_axis_tvalid === 1'b1)
      fail("egress word after its report was dropped by the core reset");
  endtask

  task automatic expect_reset_registers(input string what);
    reg_expect(ADDR_ID, RESET_ID, what);
    reg_expect(ADDR_CTRL, RESET_CTRL, what);
    reg_expect(ADDR_THRESH, RESET_THRESH, what);
    reg_expect(ADDR_PARAMS, RESET_PARAMS, what);
    programmed_rank2 = RESET_CTRL[0];
    programmed_thresh = RESET_THRESH[19:0];
  endtask

  // Tests

  task automatic test_workload();
    int first;
    int handle;
    first = case_first["workload"];
    program_report(first);
    queue_report(first, 0, handle);
    wait_done(handle);
    check_status(handle, 1'b1);
    $display("FIGURE report_cycles %0d", last_report_cycles);
    $display("FIGURE lanes %0d", lanes);
    if (last_report_cycles * lanes > CYCLES_AT_FOUR_LANES * 4)
      fail($sformatf("workload took %0d cycles at %0d lanes, over %0d", last_report_cycles, lanes,
                     CYCLES_AT_FOUR_LANES * 4 / (lanes > 0 ? lanes : 1)));
  endtask

  task automatic test_hold();
    int first;
    int handle;
    first = case_first["workload"];
    program_report(first);

    // seeded hold on a quarter of the cycles
    hold_mode = HOLD_RANDOM;
    queue_report(first, 0, handle);
    wait_done(handle);
    check_status(handle, 1'b1);

    // single-cycle holds at periods prime to the schedule's, so every phase is hit
    hold_mode = HOLD_PERIODIC;
    hold_period = 7;
    queue_report(first, 0, handle);
    wait_done(handle);
    check_status(handle, 1'b1);
    hold_period = 11;
    queue_report(first, 0, handle);
    wait_done(handle);
    check_status(handle, 1'b1);
    hold_mode = HOLD_OFF;
  endtask

  task automatic test_sb19();
    int first;
    int handle;
    first = case_first["sb19"];
    program_report(first);

    // back-pressure on the longest report
    ready_mode = READY_RANDOM;
    queue_report(first, 0, handle);
    wait_done(handle);
    check_status(handle, 1'b1);

    // subbands after the nineteenth are discarded, so the words stay the same
    ready_mode = READY_ON;
    queue_report(first, 2, handle);
    wait_done(handle);
    check_status(handle, 1'b1);
  endtask

  task automatic test_directed();
    int first;
    int handle;
    run_case("directed");

    // tlast against the beat count: the words stay the same and FRAMING_ERR is set
    first = case_first["resets"];
    program_report(first);
    queue_report(first, 1, handle);
    wait_done(handle);
    check_status(handle, 1'b1);
  endtask

  task automatic test_flow();
    int first;
    gap_mode = GAPS_RANDOM;
    ready_mode = READY_RANDOM;
    first = case_first["flow"];
    if (case_reports["flow"] < 3)
      fail("case flow has fewer than three reports");
    run_reports(first, case_reports["flow"], 0);
    gap_mode = GAPS_NONE;
    ready_mode = READY_ON;
  endtask

  // A report with the settings of r, after which nothing of an earlier report may show.
  task automatic clean_report(input int r);
    int handle;
    if (programmed_rank2 !== cfg_rank2(report_cfg[r]) || programmed_thresh !== cfg_thresh(report_cfg[r]))
      program_report(r);
    queue_report(r, 0, handle);
    wait_done(handle);
    check_status(handle, 1'b1);
  endtask

  task automatic test_resets();
    int reset_case;
    int apb_case;
    int handle;
    int accepted_at;
    int edges;
    reset_case = case_first["resets"];
    apb_case = case_first["apb"];
    if (cfg_rank2(report_cfg[reset_case]) !== RESET_CTRL[0] || cfg_thresh(report_cfg[reset_case]) !== RESET_THRESH[19:0])
      fail("case resets does not run on the reset values of CTRL and THRESH");

    // core reset alone in mid-ingress, then a beat offered in the first cycle after it
    $display("phase: core reset during ingress");
    program_report(reset_case);
    queue_report(reset_case, 0, handle);
    wait_beats(8);
    core_reset_start();
    wait_core(10);
    core_reset_end();
    queue_report(reset_case, 0, handle);
    edges = 0;
    accepted_at = 0;
    while (beats_accepted == 0 && edges < 20) begin
      @(posedge core_clk);
      edges++;
      if (s_axis_tready === 1'b1 && s_axis_tvalid === 1'b1)
        accepted_at = edges;
    end
    if (accepted_at != 3)
      fail($sformatf("first beat after the core reset taken at edge %0d, expected the third", accepted_at));
    wait_done(handle);
    check_status(handle, 1'b1);

    // core reset alone at its minimum length while the report is computing
    $display("phase: core reset of minimum length during the solve");
    queue_report(reset_case, 0, handle);
    wait_beats(report_beat_count[reset_case]);
    wait_core(1500);
    core_reset_pulse(RESET_MIN_CYCLES);
    expect_no_words(600);
    reg_expect(ADDR_CTRL, {31'h0, programmed_rank2}, "CTRL after a core reset alone");
    reg_expect(ADDR_THRESH, {12'h0, programmed_thresh}, "THRESH after a core reset alone");
    clean_report(reset_case);

    // core reset alone while the egress offers a word
    $display("phase: core reset with a word offered");
    ready_mode = READY_OFF;
    queue_report(reset_case, 0, handle);
    accepted_at = core_cycle;
    while (m_axis_tvalid !== 1'b1) begin
      @(posedge core_clk);
      if (core_cycle - accepted_at > report_budget(reset_case)) begin
        fail("no egress word offered");
        finish_run();
      end
    end
    wait_core(20);
    core_reset_pulse(RESET_MIN_CYCLES);
    ready_mode = READY_ON;
    expect_no_words(600);
    clean_report(reset_case);

    // APB reset alone mid-report: the report keeps its snapshot, the registers go back
    $display("phase: APB reset during a report");
    program_report(apb_case);
    queue_report(apb_case, 0, handle);
    wait_beats(report_beat_count[apb_case]);
    wait_core(500);
    // the reset falls in the access phase of a read, and the master drops it
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_ID;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    #0.6;
    apb_rst_n = 1'b0;
    #1.9;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(RESET_MIN_CYCLES * 5.0 - 1.9);
    apb_rst_n = 1'b1;
    wait_apb_out_of_reset();
    reg_expect(ADDR_CTRL, RESET_CTRL, "first access after the APB reset");
    expect_reset_registers("registers after an APB reset");
    wait_done(handle);
    check_status(handle, 1'b1);

    // APB reset held while the core waits for its snapshot: it gets the reset values
    $display("phase: core waits for a snapshot in an APB reset");
    program_config(~cfg_rank2(report_cfg[reset_case]), 20'd5);
    apb_reset_start();
    queue_report(reset_case, 0, handle);
    wait_first_vector(handle);
    wait_core(200);

    // a write attempted in the reset must not complete nor land
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_THRESH;
    apb_pwdata = 32'h7;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    wait_apb(3);
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_reset_end();
    wait_apb_out_of_reset();
    expect_reset_registers("registers after a long APB reset");
    wait_done(handle);
    check_status(handle, 1'b1);

    // both resets together at their minimum lengths, in mid-report
    $display("phase: both resets together");
    program_config(~cfg_rank2(report_cfg[reset_case]), 20'd5);
    queue_report(reset_case, 0, handle);
    wait_beats(report_beat_count[reset_case]);
    wait_core(3000);
    both_resets_pulse();
    wait_apb_out_of_reset();
    expect_reset_registers("registers after both resets");
    expect_no_words(400);
    clean_report(reset_case);
  endtask

  // Core reset started in each cycle of a window around the report's start, where the
  // snapshot handshake crosses and the status handshake runs through all its phases.
  task automatic test_sweep();
    int reset_case;
    int handle;
    int first_offset;
    int last_offset;
    int stride;
    int started;
    reset_case = case_first["resets"];
    first_offset = 52;
    last_offset = 123;
    stride = 1;
    void'($value$plusargs("sweep_first=%d", first_offset));
    void'($value$plusargs("sweep_last=%d", last_offset));
    void'($value$plusargs("sweep_stride=%d", stride));
    for (int offset = first_offset; offset <= last_offset; offset += stride) begin
      // the cut report runs on other settings, so a stale snapshot would show
      program_config(~cfg_rank2(report_cfg[reset_case]), cfg_thresh(report_cfg[reset_case]) ^ 20'h3);
      queue_report(reset_case, 0, handle);
      wait_beats(1);
      started = core_cycle;
      while (core_cycle - started < offset - 1)
        @(posedge core_clk);
      core_reset_pulse(RESET_MIN_CYCLES);
      expect_no_words(8);
      clean_report(reset_case);
    end
  endtask

  // unlisted addresses, among them the listed ones with a high or a low address bit set
  localparam int ERROR_ADDRESS_COUNT = 10;
  localparam logic [11:0] ERROR_ADDRESSES [ERROR_ADDRESS_COUNT] = '{12'h018, 12'h01C, 12'h020, 12'h002,
                                                                   12'h005, 12'h104, 12'h408, 12'h804,
                                                                   12'h108, 12'hFFC};

  task automatic test_apb();
    logic [31:0] data;
    int apb_case;
    int next_case;
    int handle;
    apb_case = case_first["apb"];
    next_case = case_first["resets"];

    // reset values
    expect_reset_registers("reset value");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS reset value");
    reg_expect(ADDR_PERF, 32'h0, "PERF reset value");

    // read and write
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL written 0");
    reg_write(ADDR_CTRL, 32'hffff_ffff);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL written all ones");
    reg_write(ADDR_THRESH, 32'hffff_ffff);
    reg_expect(ADDR_THRESH, 32'h000f_ffff, "THRESH written all ones");
    reg_write(ADDR_THRESH, 32'h0001_2345);
    reg_expect(ADDR_THRESH, 32'h0001_2345, "THRESH written");
    reg_write(ADDR_THRESH, 32'h0);
    reg_expect(ADDR_THRESH, 32'h0, "THRESH written 0");

    // errors: unlisted addresses and read-only registers
    for (int i = 0; i < ERROR_ADDRESS_COUNT; i++)
      expect_error(1'b0, ERROR_ADDRESSES[i], 32'h0);
    for (int i = 0; i < ERROR_ADDRESS_COUNT; i++)
      expect_error(1'b1, ERROR_ADDRESSES[i], 32'hffff_fffe);
    expect_error(1'b1, ADDR_ID, 32'h0);
    expect_error(1'b1, ADDR_STATUS, 32'hffff_ffff);
    expect_error(1'b1, ADDR_PERF, 32'hffff_ffff);
    expect_error(1'b1, ADDR_PARAMS, 32'h0);
    reg_expect(ADDR_ID, RESET_ID, "ID after a refused write");
    reg_expect(ADDR_PARAMS, RESET_PARAMS, "PARAMS after a refused write");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a refused write");
    reg_expect(ADDR_PERF, 32'h0, "PERF after a refused write");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after refused writes");
    reg_expect(ADDR_THRESH, 32'h0, "THRESH after refused writes");

    // status reads fail during a core reset, the registers do not
    program_config(1'b0, 20'd5);
    core_reset_start();
    wait_apb(4);
    expect_error(1'b0, ADDR_STATUS, 32'h0);
    expect_error(1'b0, ADDR_PERF, 32'h0);
    reg_expect(ADDR_ID, RESET_ID, "ID during a core reset");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL during a core reset");
    reg_expect(ADDR_THRESH, 32'h5, "THRESH during a core reset");
    core_reset_end();
    wait_apb(STATUS_SETTLE_APB + 4);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a core reset");

    // core reset alone mid-report, then the report under the programmed threshold
    program_report(apb_case);
    queue_report(apb_case, 0, handle);
    wait_beats(report_beat_count[apb_case]);
    wait_core(2000);
    core_reset_pulse(RESET_MIN_CYCLES);
    expect_no_words(200);
    reg_expect(ADDR_CTRL, {31'h0, cfg_rank2(report_cfg[apb_case])}, "CTRL kept over a core reset");
    reg_expect(ADDR_THRESH, {12'h0, cfg_thresh(report_cfg[apb_case])}, "THRESH kept over a core reset");
    queue_report(apb_case, 0, handle);

    // a write during the report waits for the next report
    wait_first_vector(handle);
    wait_core(600);
    reg_read(ADDR_STATUS, data);
    if (data[16] !== 1'b1)
      fail("STATUS.BUSY low during a report");
    program_report(next_case);
    wait_done(handle);
    check_status(handle, 1'b1);
    queue_report(next_case, 0, handle);
    wait_done(handle);
    check_status(handle, 1'b1);
  endtask

  // Main sequence
  initial begin : main
    string test;
    string cases [$];
    logic [31:0] params;
    int first;
    int watchdog_cycles;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("seed=%d", seed));
    watchdog_cycles = 3000000;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));

    fork
      begin
        while (core_cycle < watchdog_cycles)
          @(posedge core_clk);
        fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
        finish_run();
      end
    join_none

    // power-up: both resets, longer than either minimum
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(8 * 5.0);
    core_reset_end();
    apb_reset_end();
    wait_apb_out_of_reset();
    wait_core(4);

    // cases of the test
    case (test)
      "hold", "workload": cases.push_back("workload");
      "sweep": cases.push_back("resets");
      default: cases.push_back(test);
    endcase
    if (test == "directed" || test == "apb")
      cases.push_back("resets");
    if (test == "resets")
      cases.push_back("apb");
    foreach (cases[i]) begin
      load_case(cases[i], first);
      if (first < 0)
        finish_run();
      case_first[cases[i]] = first;
      case_reports[cases[i]] = report_total - first;
    end

    // the lane count scales every cycle budget
    reg_read(ADDR_PARAMS, params);
    lanes = int'(params[3:0]);
    if (params[31:4] !== 28'h0 || !(lanes == 2 || lanes == 4)) begin
      fail($sformatf("PARAMS reads %h, LANES must be 2 or 4", params));
      lanes = 2;
    end

    $display("test %s, core_clk %0.3f ns, %0d lanes", test, core_period_ns, lanes);
    case (test)
      "workload": test_workload();
      "hold": test_hold();
      "rank1": run_case("rank1");
      "sb19": test_sb19();
      "saturation": run_case("saturation");
      "threshold": run_case("threshold");
      "directed": test_directed();
      "flow": test_flow();
      "resets": test_resets();
      "sweep": test_sweep();
      "apb": test_apb();
      default: fail({"unknown test ", test});
    endcase
    wait_core(50);
    if (word_queue.size() != 0 || beat_queue.size() != 0)
      fail("words or beats still outstanding at the end");
    finish_run();
  end

endmodule
