diff --git a/rtl/pmi_ctrl.sv b/rtl/pmi_ctrl.sv
index db59d95..f3442d5 100644
--- a/rtl/pmi_ctrl.sv
+++ b/rtl/pmi_ctrl.sv
@@ -1,6 +1,7 @@
-// Report control. A report starts once its first vector is buffered: we take a snapshot of
-// the registers, then run each subband through its covariance updates, its solve and the
-// wideband add, solve the wideband matrix and hand over to the beam fit. The phase flops
+// Report control. Each report asks for its snapshot of the registers as soon as its first
+// vector is buffered, even while an earlier report computes, and keeps it in a queue until it
+// starts. A report then runs each subband through its covariance updates, its solve and the
+// wideband add, solves the wideband matrix and hands over to the beam fit. The phase flops
 // tell the operand network which unit owns the memories. Status counts on the free clock,
 // because its events come from the ingress and the egress output, which never freeze.
 module pmi_ctrl (
@@ -19,6 +20,7 @@ module pmi_ctrl (
 
   // Covariance sequencer
   input  logic        vec_ready,
+  input  logic        first_vector_in,
   output logic        sb_start,
   output logic        discard,
   input  logic        sb_done,
@@ -87,11 +89,53 @@ module pmi_ctrl (
 
   assign num_subbands = subband;
 
+  // Snapshot queue
+  // The two estimate slots hold at most two reports that have not started, so two entries do.
+  // A setting acknowledged while the report waits in SNAP with the queue empty goes straight in.
+  logic [1:0]       snap_due;
+  logic             cfg_req_seen;
+  logic [1:0]       queue_count;
+  logic [1:0][20:0] queue;
+  logic             queue_push;
+  logic             queue_pop;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      snap_due <= '0;
+      cfg_req_seen <= 1'b0;
+    end else begin
+      cfg_req_seen <= cfg_req;
+      snap_due <= snap_due + 2'(first_vector_in) - 2'(cfg_req & ~cfg_req_seen);
+    end
+  end
+
+  assign queue_pop = (state == SNAP) && (queue_count != 2'd0);
+  assign queue_push = cfg_req && cfg_ack && !((state == SNAP) && (queue_count == 2'd0));
+
+  always_ff @(posedge run_clk) begin
+    if (!rst_n) begin
+      cfg_req <= 1'b0;
+      queue_count <= '0;
+    end else begin
+      if (cfg_req && cfg_ack) begin
+        cfg_req <= 1'b0;
+      end else if (!cfg_req && !cfg_ack && (snap_due != 2'd0)) begin
+        cfg_req <= 1'b1;
+      end
+      if (queue_pop) begin
+        queue[0] <= queue[1];
+      end
+      if (queue_push) begin
+        queue[1'(queue_count - 2'(queue_pop))] <= {cfg_rank2, cfg_thresh};
+      end
+      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
+    end
+  end
+
   // Phases
   always_ff @(posedge run_clk) begin
     if (!rst_n) begin
       state <= IDLE;
-      cfg_req <= 1'b0;
       sb_start <= 1'b0;
       add_start <= 1'b0;
       solve_start <= 1'b0;
@@ -111,17 +155,14 @@ module pmi_ctrl (
       case (state)
         // IDLE and the unused code
         default: begin
-          if (vec_ready && !cfg_ack) begin
-            cfg_req <= 1'b1;
+          if (vec_ready) begin
             state <= SNAP;
           end
         end
 
         SNAP: begin
-          if (cfg_ack) begin
-            cfg_req <= 1'b0;
-            rank2 <= cfg_rank2;
-            thresh <= cfg_thresh;
+          if (queue_pop || (cfg_req && cfg_ack)) begin
+            {rank2, thresh} <= queue_pop ? queue[0] : {cfg_rank2, cfg_thresh};
             subband <= '0;
             turn_run <= '0;
             steps_run <= '0;
@@ -205,21 +246,28 @@ module pmi_ctrl (
   end
 
   // Status on the free clock
-  logic [1:0] open_reports;
+  // Five reports can be in flight: a last word in the output register, a whole report in the
+  // FIFO, one in the beam fit and two in the slots.
+  logic [15:0] reports_sent;
+  logic [2:0]  open_reports;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       report_number <= '0;
+      reports_sent <= '0;
       open_reports <= '0;
     end else begin
       if (beam_done && !stall) begin
         report_number <= report_number + 1'b1;
       end
-      open_reports <= open_reports + 2'(first_beat) - 2'(word_taken_last);
+      if (word_taken_last) begin
+        reports_sent <= reports_sent + 1'b1;
+      end
+      open_reports <= open_reports + 3'(first_beat) - 3'(word_taken_last);
     end
   end
 
-  assign status_word = {13'd0, sb_overflow, framing_err, (open_reports != 2'd0), report_number};
+  assign status_word = {13'd0, sb_overflow, framing_err, (open_reports != 3'd0), reports_sent};
   assign perf_word = {steps_last, turn_last};
 
 endmodule
diff --git a/rtl/pmi_engine.sv b/rtl/pmi_engine.sv
index 394ceba..ae78f8f 100644
--- a/rtl/pmi_engine.sv
+++ b/rtl/pmi_engine.sv
@@ -87,6 +87,7 @@ module pmi_engine #(
   logic [1:0]  slot_rep_last;
   logic        slot_release;
   logic        first_beat;
+  logic        first_vector_in;
   logic        framing_err;
   logic        est_ren;
   logic [6:0]  est_raddr;
@@ -110,6 +111,7 @@ module pmi_engine #(
     .slot_rep_last(slot_rep_last),
     .slot_release(slot_release),
     .first_beat(first_beat),
+    .first_vector_in(first_vector_in),
     .framing_err(framing_err)
   );
 
@@ -196,6 +198,7 @@ module pmi_engine #(
     .rank2(rank2),
     .thresh(thresh),
     .vec_ready(vec_ready),
+    .first_vector_in(first_vector_in),
     .sb_start(sb_start),
     .discard(discard),
     .sb_done(sb_done),
diff --git a/rtl/pmi_ingress.sv b/rtl/pmi_ingress.sv
index c8576a9..b915491 100644
--- a/rtl/pmi_ingress.sv
+++ b/rtl/pmi_ingress.sv
@@ -24,6 +24,7 @@ module pmi_ingress (
   input  logic         slot_release,
 
   output logic         first_beat,
+  output logic         first_vector_in,
   output logic         framing_err
 );
 
@@ -47,6 +48,7 @@ module pmi_ingress (
   logic         write_slot_next;
   logic         read_slot;
   logic [1:0]   slot_full_next;
+  logic [1:0]   slot_first;
   logic         report_open;
 
   // Only the AND with the reset and the hold follows the flop, because the
@@ -118,6 +120,7 @@ module pmi_ingress (
       slot_full     <= 2'b00;
       slot_sb_last  <= 2'b00;
       slot_rep_last <= 2'b00;
+      slot_first    <= 2'b00;
     end else begin
       beat_count <= accept ? beat_count + 4'd1 : beat_count;
       write_slot <= write_slot_next;
@@ -127,9 +130,15 @@ module pmi_ingress (
         slot_sb_last[write_slot]  <= s_axis_tuser[0] | s_axis_tuser[1];
         slot_rep_last[write_slot] <= s_axis_tuser[1];
       end
+      if (accept && beat_count == 4'd0) begin
+        slot_first[write_slot] <= ~report_open;
+      end
     end
   end
 
+  // A report's first vector is in its slot, so the core can ask for its snapshot
+  assign first_vector_in = fill_done & slot_first[beat_slot];
+
   // ready for the next cycle
   // The beat register is free again at the edge that writes its last word.
   always_ff @(posedge clk) begin
diff --git a/rtl/pmi_regs.sv b/rtl/pmi_regs.sv
index a1679de..930f06a 100644
--- a/rtl/pmi_regs.sv
+++ b/rtl/pmi_regs.sv
@@ -59,6 +59,7 @@ module pmi_regs #(
   logic        snap_ack_q;
   logic        stat_req_sync;
   logic        stat_ack_q;
+  logic        stat_armed;
 
   // core_clk side
   logic        snap_req_q;
@@ -194,16 +195,23 @@ module pmi_regs #(
     .q     (stat_req_sync)
   );
 
+  // The first request after an APB reset is acknowledged without a copy. Its word may have
+  // been frozen before or during the reset, since nothing in core_clk sees that reset, and
+  // the next request carries a word frozen after this acknowledge.
   always_ff @(posedge apb_clk) begin
     if (!apb_rst_n) begin
       stat_ack_q  <= 1'b0;
+      stat_armed  <= 1'b0;
       status_copy <= 19'd0;
       perf_copy   <= 12'd0;
     end else begin
       if (!stat_ack_q && stat_req_sync) begin
-        stat_ack_q  <= 1'b1;
-        status_copy <= stat_hold;
-        perf_copy   <= perf_hold;
+        stat_ack_q <= 1'b1;
+        stat_armed <= 1'b1;
+        if (stat_armed) begin
+          status_copy <= stat_hold;
+          perf_copy   <= perf_hold;
+        end
       end else if (stat_ack_q && !stat_req_sync) begin
         stat_ack_q <= 1'b0;
       end
diff --git a/tb/pmi_engine_tb.sv b/tb/pmi_engine_tb.sv
index 077a23b..30607bc 100644
--- a/tb/pmi_engine_tb.sv
+++ b/tb/pmi_engine_tb.sv
@@ -269,13 +269,14 @@ module pmi_engine_tb;
 
   // Traffic state
   typedef enum { GAPS_NONE, GAPS_RANDOM } gap_mode_t;
-  typedef enum { READY_ON, READY_OFF, READY_RANDOM } ready_mode_t;
+  typedef enum { READY_ON, READY_OFF, READY_RANDOM, READY_LIMIT } ready_mode_t;
   typedef enum { HOLD_OFF, HOLD_RANDOM, HOLD_PERIODIC } hold_mode_t;
 
   gap_mode_t   gap_mode = GAPS_NONE;
   ready_mode_t ready_mode = READY_ON;
   hold_mode_t  hold_mode = HOLD_OFF;
   int          hold_period = 7;
+  int          ready_limit = 0;
   logic [31:0] seed = 32'd1;
 
   // beat queue entries: {first beat of a report, tlast, tuser, tdata}
@@ -398,6 +399,7 @@ module pmi_engine_tb;
       case (ready_mode)
         READY_ON: m_axis_tready = 1'b1;
         READY_OFF: m_axis_tready = 1'b0;
+        READY_LIMIT: m_axis_tready = (words_taken < ready_limit);
         default: begin
           // a long stretch at half the reports, as their first word is offered
           if (m_axis_tvalid === 1'b1 && !valid_before && word_queue.size() > 0 &&
@@ -1214,6 +1216,265 @@ module pmi_engine_tb;
     check_status(handle, 1'b1);
   endtask
 
+  // Register interface
+
+  task automatic expect_reports(input int count, input string what);
+    logic [31:0] status;
+    reg_read(ADDR_STATUS, status);
+    if (status[15:0] !== 16'(count))
+      fail($sformatf("STATUS.REPORTS counts a report whose last word is not taken: reads %0d, expected %0d (%s)",
+                     status[15:0], count, what));
+  endtask
+
+  task automatic expect_busy(input int open, input string what);
+    logic [31:0] status;
+    reg_read(ADDR_STATUS, status);
+    if (status[16] !== 1'b1)
+      fail($sformatf("STATUS.BUSY low with %0d reports in flight: STATUS reads %h (%s)", open, status, what));
+  endtask
+
+  // The reset falls a quarter period after the offset-th core edge, and is released a
+  // quarter apb_clk period after an edge, at least length_ns later.
+  task automatic apb_reset_after(input int offset, input real length_ns);
+    repeat (offset) @(posedge core_clk);
+    #(core_period_ns / 4.0);
+    apb_rst_n = 1'b0;
+    #(length_ns);
+    @(posedge apb_clk);
+    #1.25;
+    apb_rst_n = 1'b1;
+    programmed_rank2 = RESET_CTRL[0];
+    programmed_thresh = RESET_THRESH[19:0];
+  endtask
+
+  // A report queued behind a long one runs on the registers of the moment its first vector
+  // is in, so a write made while it waits goes to the report after it.
+  task automatic test_queued_snapshot();
+    int long_case;
+    int short_case;
+    int long_handle;
+    int short_handle;
+    int errors_before;
+    int words_before;
+    logic [63:0] first_word;
+    words_before = words_taken;
+    long_case = case_first["workload"];
+    short_case = case_first["resets"];
+    if (cfg_rank2(report_cfg[long_case]) !== 1'b1 || cfg_thresh(report_cfg[long_case]) !== 20'h40 ||
+        cfg_rank2(report_cfg[short_case]) !== 1'b1 || cfg_thresh(report_cfg[short_case]) !== 20'h40)
+      fail("cases workload and resets must both run at rank 2 with THRESH 00040");
+
+    program_config(1'b1, 20'h40);
+    queue_report(long_case, 0, long_handle);
+    queue_report(short_case, 0, short_handle);
+
+    // new setting while the long report still computes
+    wait_first_vector(short_handle);
+    wait_core(2000);
+    if (words_taken != words_before)
+      fail("the long report ended before the write, so the short one was not queued behind it");
+    program_config(1'b0, 20'hFFFFF);
+
+    wait_done(long_handle);
+    check_status(long_handle, 1'b0);
+    errors_before = errors;
+    @(negedge core_clk);
+    wait (m_axis_tvalid === 1'b1);
+    first_word = m_axis_tdata;
+    wait_done(short_handle);
+    check_status(short_handle, 1'b1);
+    if (first_word[20] !== 1'b1 || errors != errors_before)
+      fail($sformatf({"queued report took the CTRL and THRESH written after its first vector was in: ",
+                      "word 0 %h says rank %0d, expected rank 2 at THRESH 00040"},
+                     first_word, int'(first_word[20]) + 1));
+  endtask
+
+  // REPORTS counts a report once its last word is taken, not once its words are ready.
+  task automatic test_reports_count();
+    int r;
+    int handle;
+    int start;
+    r = case_first["resets"];
+    program_report(r);
+    ready_limit = words_taken;
+    ready_mode = READY_LIMIT;
+    queue_report(r, 0, handle);
+    start = core_cycle;
+    while (m_axis_tvalid !== 1'b1) begin
+      @(posedge core_clk);
+      if (core_cycle - start > report_budget(r)) begin
+        fail("no egress word offered");
+        finish_run();
+      end
+    end
+
+    // whole report in the output register and the FIFO
+    wait_core(3000);
+    expect_reports(0, "report finished, no word taken");
+    expect_busy(1, "report finished, no word taken");
+
+    // every word but the last taken
+    ready_limit = words_taken + report_word_count[r] - 1;
+    wait (words_taken == ready_limit);
+    wait_apb(STATUS_SETTLE_APB + 4);
+    expect_reports(0, "every word but the last taken");
+    expect_busy(1, "every word but the last taken");
+
+    ready_limit = words_taken + 1;
+    wait_done(handle);
+    ready_mode = READY_ON;
+    check_status(handle, 1'b1);
+  endtask
+
+  // BUSY up to five reports in flight: the last word of the first in the output register,
+  // the second whole in the FIFO, the third computing and two in the estimate slots.
+  task automatic test_busy_five();
+    int r;
+    int handles [5];
+    int beats_before;
+    int words_before;
+    r = case_first["resets"];
+    program_report(r);
+    words_before = words_taken;
+    ready_limit = words_taken;
+    ready_mode = READY_LIMIT;
+    beats_before = beats_accepted;
+    for (int i = 0; i < 5; i++)
+      queue_report(r, 0, handles[i]);
+
+    // four taken in, no word taken
+    wait_beats(beats_before + 4 * report_beat_count[r]);
+    wait_core(200);
+    expect_busy(4, "four reports in, no word taken");
+    for (int i = 0; i < 10; i++) begin
+      wait_core(2500);
+      expect_busy(4, "four reports in, no word taken");
+    end
+
+    // two words of the first taken, so the third starts and the fifth comes in
+    ready_limit = words_taken + 2;
+    wait_beats(beats_before + 5 * report_beat_count[r]);
+    wait_core(200);
+    if (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b1 || words_taken != words_before + 2)
+      fail("the first report's last word is not waiting in the output register with the fifth report in");
+    expect_busy(5, "five reports in");
+    for (int i = 0; i < 10; i++) begin
+      wait_core(2500);
+      expect_busy(5, "five reports in");
+    end
+
+    // first report out, four left
+    ready_limit = words_taken + 1;
+    wait_done(handles[0]);
+    wait_apb(STATUS_SETTLE_APB + 4);
+    expect_busy(4, "first report out");
+
+    ready_mode = READY_ON;
+    wait_done(handles[4]);
+    check_status(handles[4], 1'b1);
+  endtask
+
+  // APB reset alone just after a report's first beat, swept over the phases of the status
+  // handshake and over three lengths. The first reads after the release may return zero or
+  // the running report's status, never the idle status from before the report.
+  localparam int APB_RESET_LENGTHS = 3;
+  localparam real APB_RESET_NS [APB_RESET_LENGTHS] = '{20.0, 200.0, 2000.0};
+  localparam int STATUS_READS = 8;
+
+  task automatic test_apb_reset_status();
+    int r;
+    int handle;
+    int first_handles [7];
+    int beats_before;
+    int stale;
+    int placements;
+    logic [31:0] idle_status;
+    logic [31:0] busy_status;
+    logic [31:0] perf_before;
+    logic [31:0] perf;
+    logic [31:0] status [STATUS_READS];
+    string where;
+    r = case_first["resets"];
+    if (cfg_rank2(report_cfg[r]) !== RESET_CTRL[0] || cfg_thresh(report_cfg[r]) !== RESET_THRESH[19:0])
+      fail("case resets does not run on the reset values of CTRL and THRESH");
+    program_report(r);
+
+    // seven reports sent, so the idle status is not the reset copy
+    for (int i = 0; i < 7; i++)
+      queue_report(r, 0, first_handles[i]);
+    for (int i = 0; i < 7; i++)
+      wait_done(first_handles[i]);
+    check_status(first_handles[6], 1'b1);
+
+    stale = 0;
+    placements = 0;
+    for (int length = 0; length < APB_RESET_LENGTHS; length++) begin
+      for (int offset = 0; offset < 24; offset++) begin
+        where = $sformatf("%0.0f ns APB reset %0d cycles after the first beat", APB_RESET_NS[length], offset);
+        idle_status = status_value(reports_done, 1'b0);
+        busy_status = status_value(reports_done, 1'b1);
+        reg_expect(ADDR_STATUS, idle_status, "STATUS before the report");
+        reg_read(ADDR_PERF, perf_before);
+
+        // The status loop takes about 34 core cycles and would otherwise meet every report
+        // start in the same phase, so the start is moved by a step prime to it.
+        wait_core((offset * 7 + length * 11) % 34);
+        beats_before = beats_accepted;
+        queue_report(r, 0, handle);
+        wait_beats(beats_before + 1);
+        apb_reset_after(offset, APB_RESET_NS[length]);
+        wait_apb_out_of_reset();
+        for (int k = 0; k < STATUS_READS; k++)
+          reg_read(ADDR_STATUS, status[k]);
+        reg_read(ADDR_PERF, perf);
+        placements++;
+
+        if (status[0] === idle_status || status[1] === idle_status)
+          stale++;
+        for (int k = 0; k < STATUS_READS; k++) begin
+          if (status[k] === idle_status)
+            fail($sformatf("STATUS read %0d after an APB reset returns %h, the idle copy from before the reset (%s)",
+                           k, status[k], where));
+          else if (status[k] !== 32'h0 && status[k] !== busy_status)
+            fail($sformatf("STATUS read %0d after an APB reset returns %h, expected 0 or %h (%s)",
+                           k, status[k], busy_status, where));
+        end
+        if (status[STATUS_READS - 1] !== busy_status)
+          fail($sformatf("STATUS reads %h %0d reads after an APB reset, expected %h (%s)",
+                         status[STATUS_READS - 1], STATUS_READS, busy_status, where));
+        if (perf !== 32'h0 && perf !== perf_before)
+          fail($sformatf("PERF after an APB reset reads %h, expected 0 or %h (%s)", perf, perf_before, where));
+
+        wait_done(handle);
+        check_status(handle, 1'b1);
+      end
+    end
+    $display("APB reset placements %0d, idle copy in the first two reads at %0d", placements, stale);
+  endtask
+
+  // The four register interface tests in one run, each from both resets as at power-up, with
+  // a count of errors each, since only the first 20 errors are printed.
+  // The APB reset sweep goes first, since the phases it meets depend on the cycles before it.
+  task automatic test_registers();
+    int errors_before;
+    for (int part = 0; part < 4; part++) begin
+      if (part > 0) begin
+        both_resets_pulse();
+        wait_apb_out_of_reset();
+        wait_core(4);
+      end
+      errors_before = errors;
+      case (part)
+        0: test_apb_reset_status();
+        1: test_queued_snapshot();
+        2: test_reports_count();
+        default: test_busy_five();
+      endcase
+      $display("register test %0s: %0d errors", part == 0 ? "apb_reset_status" : part == 1 ? "queued_snapshot" :
+               part == 2 ? "reports_count" : "busy_five", errors - errors_before);
+    end
+  endtask
+
   // Main sequence
   initial begin : main
     string test;
@@ -1250,6 +1511,11 @@ module pmi_engine_tb;
     case (test)
       "hold", "workload": cases.push_back("workload");
       "sweep": cases.push_back("resets");
+      "queued_snapshot", "registers": begin
+        cases.push_back("workload");
+        cases.push_back("resets");
+      end
+      "reports_count", "busy_five", "apb_reset_status": cases.push_back("resets");
       default: cases.push_back(test);
     endcase
     if (test == "directed" || test == "apb")
@@ -1285,6 +1551,11 @@ module pmi_engine_tb;
       "resets": test_resets();
       "sweep": test_sweep();
       "apb": test_apb();
+      "queued_snapshot": test_queued_snapshot();
+      "reports_count": test_reports_count();
+      "busy_five": test_busy_five();
+      "apb_reset_status": test_apb_reset_status();
+      "registers": test_registers();
       default: fail({"unknown test ", test});
     endcase
     wait_core(50);
diff --git a/tb/pmi_tb_pkg.sv b/tb/pmi_tb_pkg.sv
index dc42cf2..043decd 100644
--- a/tb/pmi_tb_pkg.sv
+++ b/tb/pmi_tb_pkg.sv
@@ -43,6 +43,11 @@ package pmi_tb_pkg;
     return int'(cfg[29:25]);
   endfunction
 
+  // STATUS with both flags clear
+  function automatic logic [31:0] status_value(int reports, logic busy);
+    return {15'h0, busy, 16'(reports)};
+  endfunction
+
   // Seeded generator, the same in every simulator (xorshift32)
   function automatic logic [31:0] next_random(logic [31:0] state);
     logic [31:0] x;
