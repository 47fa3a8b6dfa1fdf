diff --git a/rtl/pmi_engine.sv b/rtl/pmi_engine.sv
index 7a04c4c..f8582d2 100644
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
@@ -366,6 +367,7 @@ module pmi_engine #(
   pmi_ram_64x64 u_iter (
     .clk(core_clk),
     .read_stall(stall),
+    .scan_en(scan_en),
     .ren(iter_ren),
     .raddr(iter_raddr),
     .rdata(iter_rdata),
@@ -567,6 +569,7 @@ module pmi_engine #(
   pmi_ram_256x128 u_cov_sb0 (
     .clk(core_clk),
     .stall(stall),
+    .scan_en(scan_en),
     .ce(sb_ce[0]),
     .we(sb_we[0]),
     .addr(sb_addr[0]),
@@ -577,6 +580,7 @@ module pmi_engine #(
   pmi_ram_256x128 u_cov_sb1 (
     .clk(core_clk),
     .stall(stall),
+    .scan_en(scan_en),
     .ce(sb_ce[1]),
     .we(sb_we[1]),
     .addr(sb_addr[1]),
@@ -587,6 +591,7 @@ module pmi_engine #(
   pmi_ram_256x128 u_cov_wb0 (
     .clk(core_clk),
     .stall(stall),
+    .scan_en(scan_en),
     .ce(wb_ce[0]),
     .we(wb_we[0]),
     .addr(wb_addr[0]),
@@ -597,6 +602,7 @@ module pmi_engine #(
   pmi_ram_256x128 u_cov_wb1 (
     .clk(core_clk),
     .stall(stall),
+    .scan_en(scan_en),
     .ce(wb_ce[1]),
     .we(wb_we[1]),
     .addr(wb_addr[1]),
@@ -608,6 +614,7 @@ module pmi_engine #(
   pmi_ram_256x64 u_eig0 (
     .clk(core_clk),
     .stall(stall),
+    .scan_en(scan_en),
     .ce(eig_ce[0]),
     .we(eig_we[0]),
     .addr(eig_addr),
@@ -618,6 +625,7 @@ module pmi_engine #(
   pmi_ram_256x64 u_eig1 (
     .clk(core_clk),
     .stall(stall),
+    .scan_en(scan_en),
     .ce(eig_ce[1]),
     .we(eig_we[1]),
     .addr(eig_addr),
@@ -628,6 +636,7 @@ module pmi_engine #(
   pmi_ram_256x64 u_eig2 (
     .clk(core_clk),
     .stall(stall),
+    .scan_en(scan_en),
     .ce(eig_ce[2]),
     .we(eig_we[2]),
     .addr(eig_addr),
diff --git a/rtl/pmi_ram_128x64.sv b/rtl/pmi_ram_128x64.sv
index c207170..769661e 100644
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
index 2792b30..12f01bc 100644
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
index 6a05793..6b1a75d 100644
--- a/rtl/pmi_ram_256x64.sv
+++ b/rtl/pmi_ram_256x64.sv
@@ -2,6 +2,7 @@
 module pmi_ram_256x64 (
   input  logic         clk,
   input  logic         stall,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -10,6 +11,7 @@ module pmi_ram_256x64 (
 );
 
   logic [7:0] last_addr;
+  logic       macro_clk;
 
   // last address seen while running
   always_ff @(posedge clk) begin
@@ -18,6 +20,15 @@ module pmi_ram_256x64 (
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
   fakeram_256x64 u_macro (
@@ -26,7 +37,7 @@ module pmi_ram_256x64 (
     .addr_in (stall ? last_addr : addr),
     .we_in   (we & ~stall),
     .ce_in   (ce | stall),
-    .clk     (clk)
+    .clk     (macro_clk)
   );
 
 endmodule
diff --git a/rtl/pmi_ram_64x64.sv b/rtl/pmi_ram_64x64.sv
index 3b9f573..fbdbfe2 100644
--- a/rtl/pmi_ram_64x64.sv
+++ b/rtl/pmi_ram_64x64.sv
@@ -2,6 +2,7 @@
 module pmi_ram_64x64 (
   input  logic        clk,
   input  logic        read_stall,
+  input  logic        scan_en,
   input  logic        ren,
   input  logic [5:0]  raddr,
   output logic [63:0] rdata,
@@ -16,6 +17,8 @@ module pmi_ram_64x64 (
 
   logic [5:0]  last_raddr;
   logic [63:0] macro_rdata;
+  logic        read_clk;
+  logic        write_clk;
 
   // last read address seen while running
   always_ff @(posedge clk) begin
@@ -24,6 +27,22 @@ module pmi_ram_64x64 (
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
   fakeregfile_64x64 u_macro (
     .rdata_out (macro_rdata),
     .wdata_in  (wdata & WRITE_MASK),
@@ -32,8 +51,8 @@ module pmi_ram_64x64 (
     .wmask_in  (WRITE_MASK),
     .wen_in    (wen),
     .ren_in    (ren | read_stall),
-    .wclk      (clk),
-    .rclk      (clk)
+    .wclk      (write_clk),
+    .rclk      (read_clk)
   );
 
   assign rdata = macro_rdata & WRITE_MASK;
