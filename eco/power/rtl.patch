--- a/rtl/lpe_reset_sync.sv
+++ b/rtl/lpe_reset_sync.sv
@@ -3,7 +3,8 @@
   input  logic clk,
   input  logic rst_in_n,
   input  logic test_mode,
-  output logic rst_out_n
+  output logic rst_out_n,
+  output logic sync_out_n                       // the synchronizer alone, with no test bypass
 );
 
   logic [1:0] stages;
@@ -16,5 +17,6 @@
 
   // Scan tests drive every reset straight from the pin.
   assign rst_out_n = test_mode ? rst_in_n : stages[1];
+  assign sync_out_n = stages[1];
 
 endmodule
--- a/rtl/lpe_sram.sv
+++ b/rtl/lpe_sram.sv
@@ -4,6 +4,9 @@
   parameter bit READ_BACK = 1'b1                // port 0 read data in use
 ) (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        sync_n,                   // core reset from its synchronizer, no test bypass
+  input  logic        scan_en,
   input  logic        read_clk,                 // clock of the port-1 read register
   input  logic        csb0,
   input  logic        web0,
@@ -16,6 +19,10 @@
 );
 
   logic       macro_csb1;
+  logic       port0_enable;
+  logic       port1_enable;
+  logic       port0_clk;
+  logic       port1_clk;
   logic [8:0] macro_addr0;
   logic [8:0] macro_addr1;
   logic [8:0] addr0_n;
@@ -72,16 +79,60 @@
     assign dout0 = '0;
   end
 
+  // PORT CLOCKS
+  // A port gets a clock edge in each cycle in which it reads or writes, and
+  // in every cycle of a core reset. The reset term comes from the
+  // synchronizer itself, so that in test mode no path runs from the reset pin
+  // to the gates. The macro keeps the last access that it
+  // sampled while its clock is stopped, so where the other port is in use,
+  // a port also gets the edge after each write (port 0) or read (port 1) and
+  // samples its chip select high there. The reset edges end whatever access
+  // a port held from power-up or scan.
+  if (READ_PORT) begin : g_close
+    logic port0_closing;
+    logic port1_closing;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        port0_closing <= 1'b0;
+        port1_closing <= 1'b0;
+      end else begin
+        port0_closing <= !csb0 && !web0;
+        port1_closing <= !csb1;
+      end
+    end
+
+    assign port0_enable = !csb0 || port0_closing || !sync_n;
+    assign port1_enable = !csb1 || port1_closing || !sync_n;
+  end else begin : g_open
+    assign port0_enable = !csb0 || !sync_n;
+    assign port1_enable = !sync_n;
+  end
+
+  lpe_clock_gate u_port0_clock (
+    .clk     (clk),
+    .enable  (port0_enable),
+    .scan_en (scan_en),
+    .gclk    (port0_clk)
+  );
+
+  lpe_clock_gate u_port1_clock (
+    .clk     (clk),
+    .enable  (port1_enable),
+    .scan_en (scan_en),
+    .gclk    (port1_clk)
+  );
+
   // MACRO
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0   (clk),
+    .clk0   (port0_clk),
     .csb0   (csb0),
     .web0   (web0),
     .wmask0 (4'b1111),
     .addr0  (macro_addr0),
     .din0   (din0),
     .dout0  (macro_dout0),
-    .clk1   (clk),
+    .clk1   (port1_clk),
     .csb1   (macro_csb1),
     .addr1  (macro_addr1),
     .dout1  (macro_dout1)
--- a/rtl/lpe_top.sv
+++ b/rtl/lpe_top.sv
@@ -38,28 +38,32 @@
 
   // RESETS
   logic core_rst_n;
+  logic core_sync_n;
   logic cfg_rst_n;
   logic link_rst_n;
 
   lpe_reset_sync u_core_reset (
-    .clk       (clk_core),
-    .rst_in_n  (rst_core_n),
-    .test_mode (test_mode),
-    .rst_out_n (core_rst_n)
+    .clk        (clk_core),
+    .rst_in_n   (rst_core_n),
+    .test_mode  (test_mode),
+    .rst_out_n  (core_rst_n),
+    .sync_out_n (core_sync_n)
   );
 
   lpe_reset_sync u_cfg_reset (
-    .clk       (clk_cfg),
-    .rst_in_n  (rst_cfg_n),
-    .test_mode (test_mode),
-    .rst_out_n (cfg_rst_n)
+    .clk        (clk_cfg),
+    .rst_in_n   (rst_cfg_n),
+    .test_mode  (test_mode),
+    .rst_out_n  (cfg_rst_n),
+    .sync_out_n ()
   );
 
   lpe_reset_sync u_link_reset (
-    .clk       (clk_core),
-    .rst_in_n  (rst_cfg_n),
-    .test_mode (test_mode),
-    .rst_out_n (link_rst_n)
+    .clk        (clk_core),
+    .rst_in_n   (rst_cfg_n),
+    .test_mode  (test_mode),
+    .rst_out_n  (link_rst_n),
+    .sync_out_n ()
   );
 
   // CONFIGURATION
@@ -214,6 +218,9 @@
     .READ_PORT (1'b0)
   ) u_pmem0 (
     .clk      (clk_core),
+    .rst_n    (core_rst_n),
+    .sync_n   (core_sync_n),
+    .scan_en  (scan_en),
     .read_clk (1'b0),
     .csb0     (pm_csb[0]),
     .web0     (pm_web[0]),
@@ -229,6 +236,9 @@
     .READ_PORT (1'b0)
   ) u_pmem1 (
     .clk      (clk_core),
+    .rst_n    (core_rst_n),
+    .sync_n   (core_sync_n),
+    .scan_en  (scan_en),
     .read_clk (1'b0),
     .csb0     (pm_csb[1]),
     .web0     (pm_web[1]),
@@ -244,6 +254,9 @@
     .READ_PORT (1'b0)
   ) u_pmem2 (
     .clk      (clk_core),
+    .rst_n    (core_rst_n),
+    .sync_n   (core_sync_n),
+    .scan_en  (scan_en),
     .read_clk (1'b0),
     .csb0     (pm_csb[2]),
     .web0     (pm_web[2]),
@@ -259,6 +272,9 @@
     .READ_PORT (1'b0)
   ) u_pmem3 (
     .clk      (clk_core),
+    .rst_n    (core_rst_n),
+    .sync_n   (core_sync_n),
+    .scan_en  (scan_en),
     .read_clk (1'b0),
     .csb0     (pm_csb[3]),
     .web0     (pm_web[3]),
@@ -370,6 +386,9 @@
   // the lane of the same number.
   lpe_sram u_cmem0 (
     .clk      (clk_core),
+    .rst_n    (core_rst_n),
+    .sync_n   (core_sync_n),
+    .scan_en  (scan_en),
     .read_clk (cal_clk[0]),
     .csb0     (cm_csb),
     .web0     (cm_web),
@@ -385,6 +404,9 @@
     .READ_BACK (1'b0)
   ) u_cmem1 (
     .clk      (clk_core),
+    .rst_n    (core_rst_n),
+    .sync_n   (core_sync_n),
+    .scan_en  (scan_en),
     .read_clk (cal_clk[1]),
     .csb0     (cm_csb),
     .web0     (cm_web),
@@ -400,6 +422,9 @@
     .READ_BACK (1'b0)
   ) u_cmem2 (
     .clk      (clk_core),
+    .rst_n    (core_rst_n),
+    .sync_n   (core_sync_n),
+    .scan_en  (scan_en),
     .read_clk (cal_clk[2]),
     .csb0     (cm_csb),
     .web0     (cm_web),
@@ -416,6 +441,9 @@
       .READ_BACK (1'b0)
     ) u_cmem3 (
       .clk      (clk_core),
+      .rst_n    (core_rst_n),
+      .sync_n   (core_sync_n),
+      .scan_en  (scan_en),
       .read_clk (cal_clk[3]),
       .csb0     (cm_csb),
       .web0     (cm_web),
