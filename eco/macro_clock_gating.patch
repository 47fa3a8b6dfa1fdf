diff --git a/rtl/pmi_engine.sv b/rtl/pmi_engine.sv
index 7a04c4c..394ceba 100644
--- a/rtl/pmi_engine.sv
+++ b/rtl/pmi_engine.sv
@@ -116,6 +116,7 @@ module pmi_engine #(
   pmi_ram_128x64 u_est_buf (
     .clk(core_clk),
     .read_stall(stall),
+    .scan_en(scan_en),
     .ren(est_ren),
     .raddr(est_raddr),
     .rdata(est_rdata),
@@ -317,9 +318,11 @@ module pmi_engine #(
   logic [5:0]  iter_raddr;
   logic [63:0] iter_rdata;
   logic        iter_wen;
+  logic        iter_request;
   logic [5:0]  iter_waddr;
   logic [63:0] iter_wdata;
   logic        sol_eig_we;
+  logic        sol_eig_request;
   logic [9:0]  sol_eig_addr;
   logic [63:0] sol_eig_wdata;
   logic        sol_cmd_valid;
@@ -346,9 +349,11 @@ module pmi_engine #(
     .iter_raddr(iter_raddr),
     .iter_rdata(iter_rdata),
     .iter_wen(iter_wen),
+    .iter_request(iter_request),
     .iter_waddr(iter_waddr),
     .iter_wdata(iter_wdata),
     .eig_we(sol_eig_we),
+    .eig_request(sol_eig_request),
     .eig_addr(sol_eig_addr),
     .eig_wdata(sol_eig_wdata),
     .cmd_valid(sol_cmd_valid),
@@ -366,10 +371,12 @@ module pmi_engine #(
   pmi_ram_64x64 u_iter (
     .clk(core_clk),
     .read_stall(stall),
+    .scan_en(scan_en),
     .ren(iter_ren),
     .raddr(iter_raddr),
     .rdata(iter_rdata),
     .wen(iter_wen),
+    .write_clock_enable(iter_request),
     .waddr(iter_waddr),
     .wdata(iter_wdata)
   );
@@ -444,6 +451,7 @@ module pmi_engine #(
   logic [1:0][7:0]        wb_addr;
   logic [2:0]             eig_ce;
   logic [2:0]             eig_we;
+  logic [2:0]             eig_clock_enable;
   logic [7:0]             eig_addr;
   logic [2:0][63:0]       eig_rdata;
   logic                   lane_valid;
@@ -497,6 +505,7 @@ module pmi_engine #(
     .sol_cmd_last(sol_cmd_last),
     .sol_cmd_half(sol_cmd_half),
     .sol_eig_we(sol_eig_we),
+    .sol_eig_request(sol_eig_request),
     .sol_eig_addr(sol_eig_addr),
     .bf_eig_ce(bf_eig_ce),
     .bf_eig_addr(bf_eig_addr),
@@ -516,6 +525,7 @@ module pmi_engine #(
     .wb_rdata(wb_rdata),
     .eig_ce(eig_ce),
     .eig_we(eig_we),
+    .eig_clock_enable(eig_clock_enable),
     .eig_addr(eig_addr),
     .eig_rdata(eig_rdata),
     .est_rdata(est_rdata),
@@ -567,6 +577,7 @@ module pmi_engine #(
   pmi_ram_256x128 u_cov_sb0 (
     .clk(core_clk),
     .stall(stall),
+    .scan_en(scan_en),
     .ce(sb_ce[0]),
     .we(sb_we[0]),
     .addr(sb_addr[0]),
@@ -577,6 +588,7 @@ module pmi_engine #(
   pmi_ram_256x128 u_cov_sb1 (
     .clk(core_clk),
     .stall(stall),
+    .scan_en(scan_en),
     .ce(sb_ce[1]),
     .we(sb_we[1]),
     .addr(sb_addr[1]),
@@ -587,6 +599,7 @@ module pmi_engine #(
   pmi_ram_256x128 u_cov_wb0 (
     .clk(core_clk),
     .stall(stall),
+    .scan_en(scan_en),
     .ce(wb_ce[0]),
     .we(wb_we[0]),
     .addr(wb_addr[0]),
@@ -597,6 +610,7 @@ module pmi_engine #(
   pmi_ram_256x128 u_cov_wb1 (
     .clk(core_clk),
     .stall(stall),
+    .scan_en(scan_en),
     .ce(wb_ce[1]),
     .we(wb_we[1]),
     .addr(wb_addr[1]),
@@ -608,8 +622,10 @@ module pmi_engine #(
   pmi_ram_256x64 u_eig0 (
     .clk(core_clk),
     .stall(stall),
+    .scan_en(scan_en),
     .ce(eig_ce[0]),
     .we(eig_we[0]),
+    .clock_enable(eig_clock_enable[0]),
     .addr(eig_addr),
     .wdata(sol_eig_wdata),
     .rdata(eig_rdata[0])
@@ -618,8 +634,10 @@ module pmi_engine #(
   pmi_ram_256x64 u_eig1 (
     .clk(core_clk),
     .stall(stall),
+    .scan_en(scan_en),
     .ce(eig_ce[1]),
     .we(eig_we[1]),
+    .clock_enable(eig_clock_enable[1]),
     .addr(eig_addr),
     .wdata(sol_eig_wdata),
     .rdata(eig_rdata[1])
@@ -628,8 +646,10 @@ module pmi_engine #(
   pmi_ram_256x64 u_eig2 (
     .clk(core_clk),
     .stall(stall),
+    .scan_en(scan_en),
     .ce(eig_ce[2]),
     .we(eig_we[2]),
+    .clock_enable(eig_clock_enable[2]),
     .addr(eig_addr),
     .wdata(sol_eig_wdata),
     .rdata(eig_rdata[2])
diff --git a/rtl/pmi_operand.sv b/rtl/pmi_operand.sv
index 3faa150..318dfef 100644
--- a/rtl/pmi_operand.sv
+++ b/rtl/pmi_operand.sv
@@ -46,6 +46,7 @@ module pmi_operand #(
   input  logic                      sol_cmd_last,
   input  logic                      sol_cmd_half,
   input  logic                      sol_eig_we,
+  input  logic                      sol_eig_request,
   input  logic [9:0]                sol_eig_addr,
 
   // Beam fit
@@ -69,6 +70,7 @@ module pmi_operand #(
   input  logic [1:0][127:0]         wb_rdata,
   output logic [2:0]                eig_ce,
   output logic [2:0]                eig_we,
+  output logic [2:0]                eig_clock_enable,
   output logic [7:0]                eig_addr,
   input  logic [2:0][63:0]          eig_rdata,
   input  logic [63:0]               est_rdata,
@@ -118,10 +120,12 @@ module pmi_operand #(
 
   // Eigenvector store
   logic       eig_access;
+  logic       eig_request;
   logic       eig_write;
   logic [9:0] eig_line;
 
   assign eig_access = phase_beam ? bf_eig_ce : sol_eig_we;
+  assign eig_request = phase_beam ? bf_eig_ce : sol_eig_request;
   assign eig_write = phase_beam ? 1'b0 : sol_eig_we;
   assign eig_line = phase_beam ? bf_eig_addr : sol_eig_addr;
   assign eig_addr = eig_line[7:0];
@@ -130,6 +134,7 @@ module pmi_operand #(
     for (int m = 0; m < 3; m++) begin
       eig_ce[m] = eig_access && (eig_line[9:8] == 2'(m));
       eig_we[m] = eig_write && (eig_line[9:8] == 2'(m));
+      eig_clock_enable[m] = eig_request && (eig_line[9:8] == 2'(m));
     end
   end
 
diff --git a/rtl/pmi_ram_128x64.sv b/rtl/pmi_ram_128x64.sv
index c207170..d7e41a8 100644
--- a/rtl/pmi_ram_128x64.sv
+++ b/rtl/pmi_ram_128x64.sv
@@ -2,6 +2,7 @@
 module pmi_ram_128x64 (
   input  logic        clk,
   input  logic        read_stall,
+  input  logic        scan_en,
   input  logic        ren,
   input  logic [6:0]  raddr,
   output logic [63:0] rdata,
@@ -16,6 +17,8 @@ module pmi_ram_128x64 (
 
   logic [6:0]  last_raddr;
   logic [63:0] macro_rdata;
+  logic        read_clk;
+  logic        write_clk;
 
   // last read address seen while running
   always_ff @(posedge clk) begin
@@ -24,6 +27,22 @@ module pmi_ram_128x64 (
     end
   end
 
+  // Each port is clocked only when its own access is enabled, so an idle
+  // read port keeps its word. A stalled read that is enabled still replays.
+  pmi_clock_gate u_rclk_gate (
+    .clk(clk),
+    .enable(ren),
+    .test_enable(scan_en),
+    .gated_clk(read_clk)
+  );
+
+  pmi_clock_gate u_wclk_gate (
+    .clk(clk),
+    .enable(wen),
+    .test_enable(scan_en),
+    .gated_clk(write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
     .rdata_out (macro_rdata),
     .wdata_in  (wdata & WRITE_MASK),
@@ -32,8 +51,8 @@ module pmi_ram_128x64 (
     .wmask_in  (WRITE_MASK),
     .wen_in    (wen),
     .ren_in    (ren | read_stall),
-    .wclk      (clk),
-    .rclk      (clk)
+    .wclk      (write_clk),
+    .rclk      (read_clk)
   );
 
   assign rdata = macro_rdata & WRITE_MASK;
diff --git a/rtl/pmi_ram_256x128.sv b/rtl/pmi_ram_256x128.sv
index 2792b30..4790205 100644
--- a/rtl/pmi_ram_256x128.sv
+++ b/rtl/pmi_ram_256x128.sv
@@ -2,6 +2,7 @@
 module pmi_ram_256x128 (
   input  logic         clk,
   input  logic         stall,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -10,6 +11,7 @@ module pmi_ram_256x128 (
 );
 
   logic [7:0] last_addr;
+  logic       macro_clk;
 
   // last address seen while running
   always_ff @(posedge clk) begin
@@ -18,6 +20,15 @@ module pmi_ram_256x128 (
     end
   end
 
+  // The macro is clocked only when its access is enabled, so an idle macro
+  // keeps its read word. A stalled access that is enabled still replays.
+  pmi_clock_gate u_clk_gate (
+    .clk(clk),
+    .enable(ce),
+    .test_enable(scan_en),
+    .gated_clk(macro_clk)
+  );
+
   // Under the stall the macro rereads the last address, so its output keeps
   // the word of the cycle before, and a write presented meanwhile waits.
   fakeram_256x128 u_macro (
@@ -26,7 +37,7 @@ module pmi_ram_256x128 (
     .addr_in (stall ? last_addr : addr),
     .we_in   (we & ~stall),
     .ce_in   (ce | stall),
-    .clk     (clk)
+    .clk     (macro_clk)
   );
 
 endmodule
diff --git a/rtl/pmi_ram_256x64.sv b/rtl/pmi_ram_256x64.sv
index 6a05793..51721c0 100644
--- a/rtl/pmi_ram_256x64.sv
+++ b/rtl/pmi_ram_256x64.sv
@@ -2,7 +2,9 @@
 module pmi_ram_256x64 (
   input  logic         clk,
   input  logic         stall,
+  input  logic         scan_en,
   input  logic         ce,
+  input  logic         clock_enable,
   input  logic         we,
   input  logic [7:0]   addr,
   input  logic [63:0]  wdata,
@@ -10,6 +12,7 @@ module pmi_ram_256x64 (
 );
 
   logic [7:0] last_addr;
+  logic       macro_clk;
 
   // last address seen while running
   always_ff @(posedge clk) begin
@@ -18,6 +21,16 @@ module pmi_ram_256x64 (
     end
   end
 
+  // The macro is clocked only when its access is enabled, so an idle macro
+  // keeps its read word. The enable is taken before the stall masks the
+  // solver's write, so a stalled access that is enabled still replays.
+  pmi_clock_gate u_clk_gate (
+    .clk(clk),
+    .enable(clock_enable),
+    .test_enable(scan_en),
+    .gated_clk(macro_clk)
+  );
+
   // Under the stall the macro rereads the last address, so its output keeps
   // the word of the cycle before, and a write presented meanwhile waits.
   fakeram_256x64 u_macro (
@@ -26,7 +39,7 @@ module pmi_ram_256x64 (
     .addr_in (stall ? last_addr : addr),
     .we_in   (we & ~stall),
     .ce_in   (ce | stall),
-    .clk     (clk)
+    .clk     (macro_clk)
   );
 
 endmodule
diff --git a/rtl/pmi_ram_64x64.sv b/rtl/pmi_ram_64x64.sv
index 3b9f573..d622214 100644
--- a/rtl/pmi_ram_64x64.sv
+++ b/rtl/pmi_ram_64x64.sv
@@ -2,10 +2,12 @@
 module pmi_ram_64x64 (
   input  logic        clk,
   input  logic        read_stall,
+  input  logic        scan_en,
   input  logic        ren,
   input  logic [5:0]  raddr,
   output logic [63:0] rdata,
   input  logic        wen,
+  input  logic        write_clock_enable,
   input  logic [5:0]  waddr,
   input  logic [63:0] wdata
 );
@@ -16,6 +18,8 @@ module pmi_ram_64x64 (
 
   logic [5:0]  last_raddr;
   logic [63:0] macro_rdata;
+  logic        read_clk;
+  logic        write_clk;
 
   // last read address seen while running
   always_ff @(posedge clk) begin
@@ -24,6 +28,24 @@ module pmi_ram_64x64 (
     end
   end
 
+  // Each port is clocked only when its own access is enabled, so an idle
+  // read port keeps its word. A stalled read that is enabled still replays.
+  pmi_clock_gate u_rclk_gate (
+    .clk(clk),
+    .enable(ren),
+    .test_enable(scan_en),
+    .gated_clk(read_clk)
+  );
+
+  // The write gate takes the write before the solver masks it with the
+  // stall, so the stall reaches no gate enable.
+  pmi_clock_gate u_wclk_gate (
+    .clk(clk),
+    .enable(write_clock_enable),
+    .test_enable(scan_en),
+    .gated_clk(write_clk)
+  );
+
   fakeregfile_64x64 u_macro (
     .rdata_out (macro_rdata),
     .wdata_in  (wdata & WRITE_MASK),
@@ -32,8 +54,8 @@ module pmi_ram_64x64 (
     .wmask_in  (WRITE_MASK),
     .wen_in    (wen),
     .ren_in    (ren | read_stall),
-    .wclk      (clk),
-    .rclk      (clk)
+    .wclk      (write_clk),
+    .rclk      (read_clk)
   );
 
   assign rdata = macro_rdata & WRITE_MASK;
diff --git a/rtl/pmi_solver.sv b/rtl/pmi_solver.sv
index 0e43517..2bb6b25 100644
--- a/rtl/pmi_solver.sv
+++ b/rtl/pmi_solver.sv
@@ -23,9 +23,11 @@ module pmi_solver #(
   output logic [5:0] iter_raddr,
   input  logic [63:0] iter_rdata,
   output logic iter_wen,
+  output logic iter_request,
   output logic [5:0] iter_waddr,
   output logic [63:0] iter_wdata,
   output logic eig_we,
+  output logic eig_request,
   output logic [9:0] eig_addr,
   output logic [63:0] eig_wdata,
   output logic cmd_valid,
@@ -835,6 +837,8 @@ module pmi_solver #(
 
   assign iter_wen = iter_write && !stall;
   assign eig_we = eig_write && !stall;
+  assign iter_request = iter_write;
+  assign eig_request = eig_write;
   assign iter_wdata = {16'd0, write_data};
   assign eig_wdata = {16'd0, write_data};
 
