diff --git a/rtl/crozon_fep.sv b/rtl/crozon_fep.sv
index 887ddda..ce725f4 100644
--- a/rtl/crozon_fep.sv
+++ b/rtl/crozon_fep.sv
@@ -1,7 +1,7 @@
 // Crozon-FEP top level: capture into a ping-pong symbol buffer, FFT, common phase error, output pass and frequency
 // deinterleaver on clk, configured over AHB-Lite on hclk. The FFT engine and the pilot unit run on gated clocks that
 // are open only while they have work, including the output pass that borrows their multipliers. Both resets are
-// released through synchronizers that scan mode bypasses.
+// released through synchronizers that scan mode bypasses. Every clock gate is open while scan_en is high.
 module crozon_fep #(
   parameter int OPERAND_ENTRIES = 16
 ) (
@@ -68,7 +68,7 @@ module crozon_fep #(
     .rst_n_out (fabric_rst_n)
   );
 
-  // Scan chains are stitched after placement; the burst, protection and scan shift inputs have no function here
+  // Scan chains are stitched after placement; the burst, protection and scan_in inputs have no function here
   assign scan_out = 8'd0;
 
   // Bus handshake
@@ -139,7 +139,7 @@ module crozon_fep #(
   fep_regs u_regs (
     .clk           (clk),
     .rst_n         (core_rst_n),
-    .scan_mode     (scan_mode),
+    .scan_en       (scan_en),
     .req           (bus_req),
     .hold_addr     (bus_addr),
     .hold_write    (bus_write),
@@ -199,7 +199,7 @@ module crozon_fep #(
   fep_capture u_capture (
     .clk           (clk),
     .rst_n         (core_rst_n),
-    .scan_mode     (scan_mode),
+    .scan_en       (scan_en),
     .smp_valid     (smp_valid),
     .smp_i         (smp_i),
     .smp_q         (smp_q),
@@ -266,7 +266,7 @@ module crozon_fep #(
   fep_symbuf u_symbuf (
     .clk          (clk),
     .rst_n        (core_rst_n),
-    .scan_mode    (scan_mode),
+    .scan_en      (scan_en),
     .cap_valid    (cap_valid),
     .cap_half     (cap_half),
     .cap_addr     (cap_addr),
@@ -315,7 +315,7 @@ module crozon_fep #(
   fep_twiddle u_twiddle (
     .clk          (clk),
     .rst_n        (core_rst_n),
-    .scan_mode    (scan_mode),
+    .scan_en      (scan_en),
     .fft_lk_valid (fft_lk_valid),
     .fft_lk_angle (fft_lk_angle),
     .cpe_lk_valid (cpe_lk_valid),
@@ -403,14 +403,14 @@ module crozon_fep #(
   fep_clock_gate u_cg_fft (
     .clk       (clk),
     .enable    (fft_gate_en),
-    .scan_mode (scan_mode),
+    .scan_en   (scan_en),
     .gclk      (gclk_fft)
   );
 
   fep_clock_gate u_cg_pilot (
     .clk       (clk),
     .enable    (pilot_gate_en),
-    .scan_mode (scan_mode),
+    .scan_en   (scan_en),
     .gclk      (gclk_pilot)
   );
 
@@ -428,7 +428,7 @@ module crozon_fep #(
   ) u_fft (
     .clk             (gclk_fft),
     .rst_n           (core_rst_n),
-    .scan_mode       (scan_mode),
+    .scan_en         (scan_en),
     .sym_valid       (sym_valid),
     .sym_half        (sym_half),
     .sym_desc        (sym_desc),
@@ -489,7 +489,7 @@ module crozon_fep #(
     .clk             (gclk_pilot),
     .mem_clk         (clk),
     .rst_n           (core_rst_n),
-    .scan_mode       (scan_mode),
+    .scan_en         (scan_en),
     .cpe_start       (fft_done),
     .cpe_start_half  (fft_done_half),
     .cpe_start_desc  (fft_done_desc),
@@ -563,7 +563,7 @@ module crozon_fep #(
   fep_outpass u_outpass (
     .clk             (clk),
     .rst_n           (core_rst_n),
-    .scan_mode       (scan_mode),
+    .scan_en         (scan_en),
     .fft_start       (fft_start),
     .fft_desc        (fft_desc),
     .cpe_done        (cpe_done),
@@ -632,7 +632,7 @@ module crozon_fep #(
   fep_deint u_deint (
     .clk         (clk),
     .rst_n       (core_rst_n),
-    .scan_mode   (scan_mode),
+    .scan_en     (scan_en),
     .dw_start    (dw_start),
     .dw_desc     (dw_desc),
     .dw_count    (dw_count),
@@ -660,7 +660,7 @@ module crozon_fep #(
   fep_cellout u_cellout (
     .clk           (clk),
     .rst_n         (core_rst_n),
-    .scan_mode     (scan_mode),
+    .scan_en       (scan_en),
     .rd_issue      (rd_issue),
     .credit_ok     (credit_ok),
     .cell_wvalid   (cell_wvalid),
@@ -681,7 +681,7 @@ module crozon_fep #(
   fep_mbist u_mbist (
     .clk            (clk),
     .rst_n          (core_rst_n),
-    .scan_mode      (scan_mode),
+    .scan_en        (scan_en),
     .bist_start     (bist_start),
     .engine_idle    (~enable & ~busy),
     .bist_accept    (bist_accept),
diff --git a/rtl/fep_capture.sv b/rtl/fep_capture.sv
index 0e18f8e..03e33c9 100644
--- a/rtl/fep_capture.sv
+++ b/rtl/fep_capture.sv
@@ -5,7 +5,7 @@
 module fep_capture (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        scan_mode,
+  input  logic        scan_en,
 
   input  logic        smp_valid,
   input  logic [11:0] smp_i,
@@ -221,7 +221,7 @@ module fep_capture (
   fep_clock_gate u_cg_sample (
     .clk       (clk),
     .enable    (sample_gate_en),
-    .scan_mode (scan_mode),
+    .scan_en   (scan_en),
     .gclk      (gclk_sample)
   );
 
diff --git a/rtl/fep_cellout.sv b/rtl/fep_cellout.sv
index f0b5c97..46ed644 100644
--- a/rtl/fep_cellout.sv
+++ b/rtl/fep_cellout.sv
@@ -4,7 +4,7 @@
 module fep_cellout (
     input  logic        clk,
     input  logic        rst_n,
-    input  logic        scan_mode,
+    input  logic        scan_en,
 
     input  logic        rd_issue,
     output logic        credit_ok,
@@ -56,7 +56,7 @@ module fep_cellout (
         fep_clock_gate u_cg_entry (
             .clk       (clk),
             .enable    (entry_gate_en),
-            .scan_mode (scan_mode),
+            .scan_en   (scan_en),
             .gclk      (gclk_entry)
         );
 
@@ -75,7 +75,7 @@ module fep_cellout (
     fep_clock_gate u_cg_port (
         .clk       (clk),
         .enable    (port_gate_en),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .gclk      (gclk_port)
     );
 
diff --git a/rtl/fep_clock_gate.sv b/rtl/fep_clock_gate.sv
index 4e1dd8f..8689892 100644
--- a/rtl/fep_clock_gate.sv
+++ b/rtl/fep_clock_gate.sv
@@ -1,8 +1,9 @@
-// Clock gate on the kit's latch-based gating cell
+// Clock gate on the kit's latch-based gating cell. Its test pin takes scan_en: the gate is open while the scan
+// chains shift and follows its enable in capture, so that a capture cycle observes the enable logic.
 module fep_clock_gate (
   input  logic clk,
   input  logic enable,
-  input  logic scan_mode,
+  input  logic scan_en,
   output logic gclk
 );
 
@@ -10,7 +11,7 @@ module fep_clock_gate (
     .GCLK (gclk),
     .GATE (enable),
     .CLK  (clk),
-    .SCE  (scan_mode)
+    .SCE  (scan_en)
   );
 
 endmodule
diff --git a/rtl/fep_deint.sv b/rtl/fep_deint.sv
index 9d672ad..36ff1cb 100644
--- a/rtl/fep_deint.sv
+++ b/rtl/fep_deint.sv
@@ -5,7 +5,7 @@
 module fep_deint (
     input  logic        clk,
     input  logic        rst_n,
-    input  logic        scan_mode,
+    input  logic        scan_en,
 
     input  logic        dw_start,
     input  logic [34:0] dw_desc,
@@ -312,7 +312,7 @@ module fep_deint (
 
     fep_sram_2048x64 u_dint_lo (
         .clk       (clk),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .men       (men_q[0]),
         .wen       (wen_q[0]),
         .ren       (ren_q[0]),
@@ -331,7 +331,7 @@ module fep_deint (
 
     fep_sram_2048x64 u_dint_hi (
         .clk       (clk),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .men       (men_q[1]),
         .wen       (wen_q[1]),
         .ren       (ren_q[1]),
@@ -402,35 +402,35 @@ module fep_deint (
     fep_clock_gate u_cg_symbol (
         .clk       (clk),
         .enable    (symbol_enable),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .gclk      (clk_symbol)
     );
 
     fep_clock_gate u_cg_queue (
         .clk       (clk),
         .enable    (queue_enable),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .gclk      (clk_queue)
     );
 
     fep_clock_gate u_cg_count (
         .clk       (clk),
         .enable    (count_enable),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .gclk      (clk_count)
     );
 
     fep_clock_gate u_cg_macro (
         .clk       (clk),
         .enable    (macro_enable),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .gclk      (clk_macro)
     );
 
     fep_clock_gate u_cg_read_pipe (
         .clk       (clk),
         .enable    (read_pipe_enable),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .gclk      (clk_read_pipe)
     );
 
diff --git a/rtl/fep_fft_seq.sv b/rtl/fep_fft_seq.sv
index 713975f..b5327ac 100644
--- a/rtl/fep_fft_seq.sv
+++ b/rtl/fep_fft_seq.sv
@@ -8,7 +8,7 @@ module fep_fft_seq #(
 ) (
     input  logic        clk,
     input  logic        rst_n,
-    input  logic        scan_mode,
+    input  logic        scan_en,
 
     input  logic        sym_valid,
     input  logic        sym_half,
@@ -669,7 +669,7 @@ module fep_fft_seq #(
     fep_clock_gate u_cg_desc (
         .clk       (clk),
         .enable    (start_go),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .gclk      (desc_clk)
     );
 
@@ -698,7 +698,7 @@ module fep_fft_seq #(
     fep_clock_gate u_cg_pass (
         .clk       (clk),
         .enable    (state_q == STATE_SETUP),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .gclk      (pass_clk)
     );
 
@@ -1057,7 +1057,7 @@ module fep_fft_seq #(
             fep_clock_gate u_cg_item (
                 .clk       (clk),
                 .enable    (write),
-                .scan_mode (scan_mode),
+                .scan_en   (scan_en),
                 .gclk      (item_clk)
             );
 
@@ -1084,7 +1084,7 @@ module fep_fft_seq #(
             fep_clock_gate u_cg_item (
                 .clk       (clk),
                 .enable    (write),
-                .scan_mode (scan_mode),
+                .scan_en   (scan_en),
                 .gclk      (item_clk)
             );
 
@@ -1300,7 +1300,7 @@ module fep_fft_seq #(
         .ENTRIES (ENTRIES)
     ) u_opfile (
         .clk      (clk),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .wr_gate  (entry_write_q),
         .wr_en    (write_enable),
         .wr_index (write_index),
diff --git a/rtl/fep_mbist.sv b/rtl/fep_mbist.sv
index 4a70ca6..08c4e7d 100644
--- a/rtl/fep_mbist.sv
+++ b/rtl/fep_mbist.sv
@@ -4,7 +4,7 @@
 module fep_mbist (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        scan_mode,
+  input  logic        scan_en,
 
   input  logic        bist_start,
   input  logic        engine_idle,
@@ -86,7 +86,7 @@ module fep_mbist (
   fep_clock_gate u_cg_test (
     .clk       (clk),
     .enable    (test_gate_en),
-    .scan_mode (scan_mode),
+    .scan_en   (scan_en),
     .gclk      (gclk_test)
   );
 
diff --git a/rtl/fep_opfile.sv b/rtl/fep_opfile.sv
index 2130415..8629adf 100644
--- a/rtl/fep_opfile.sv
+++ b/rtl/fep_opfile.sv
@@ -7,7 +7,7 @@ module fep_opfile #(
     parameter int ENTRIES = 16
 ) (
     input  logic                               clk,
-    input  logic                               scan_mode,
+    input  logic                               scan_en,
     input  logic [ENTRIES-1:0]                 wr_gate,
     input  logic [3:0]                         wr_en,
     input  logic [3:0][$clog2(ENTRIES)-1:0]    wr_index,
@@ -41,7 +41,7 @@ module fep_opfile #(
         fep_clock_gate u_cg_entry (
             .clk       (clk),
             .enable    (wr_gate[entry]),
-            .scan_mode (scan_mode),
+            .scan_en   (scan_en),
             .gclk      (entry_clk)
         );
 
diff --git a/rtl/fep_outpass.sv b/rtl/fep_outpass.sv
index 1038b34..c1f2464 100644
--- a/rtl/fep_outpass.sv
+++ b/rtl/fep_outpass.sv
@@ -7,7 +7,7 @@
 module fep_outpass (
     input  logic               clk,
     input  logic               rst_n,
-    input  logic               scan_mode,
+    input  logic               scan_en,
 
     input  logic               fft_start,
     input  logic [34:0]        fft_desc,
@@ -587,42 +587,42 @@ module fep_outpass (
     fep_clock_gate u_cg_setup (
         .clk       (clk),
         .enable    (setup_enable),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .gclk      (clk_setup)
     );
 
     fep_clock_gate u_cg_walk (
         .clk       (clk),
         .enable    (walk_enable),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .gclk      (clk_walk)
     );
 
     fep_clock_gate u_cg_stage (
         .clk       (clk),
         .enable    (stage_enable),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .gclk      (clk_stage)
     );
 
     fep_clock_gate u_cg_dispatch (
         .clk       (clk),
         .enable    (dispatch_enable),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .gclk      (clk_dispatch)
     );
 
     fep_clock_gate u_cg_slope_sum (
         .clk       (clk),
         .enable    (slope_sum_enable),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .gclk      (clk_slope_sum)
     );
 
     fep_clock_gate u_cg_descriptor (
         .clk       (clk),
         .enable    (descriptor_enable),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .gclk      (clk_descriptor)
     );
 
diff --git a/rtl/fep_pilot.sv b/rtl/fep_pilot.sv
index 5d33309..febc08d 100644
--- a/rtl/fep_pilot.sv
+++ b/rtl/fep_pilot.sv
@@ -8,7 +8,7 @@ module fep_pilot (
     input  logic               clk,
     input  logic               mem_clk,
     input  logic               rst_n,
-    input  logic               scan_mode,
+    input  logic               scan_en,
 
     input  logic               cpe_start,
     input  logic               cpe_start_half,
@@ -166,7 +166,7 @@ module fep_pilot (
 
     fep_sram_256x48 u_cpilot (
         .clk       (mem_clk),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .men       (table_men_q),
         .wen       (table_wen_q),
         .ren       (table_ren_q),
diff --git a/rtl/fep_regs.sv b/rtl/fep_regs.sv
index dd7c2d3..010db18 100644
--- a/rtl/fep_regs.sv
+++ b/rtl/fep_regs.sv
@@ -4,7 +4,7 @@
 module fep_regs (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        scan_mode,
+  input  logic        scan_en,
 
   input  logic        req,
   input  logic [13:2] hold_addr,
@@ -185,7 +185,7 @@ module fep_regs (
   fep_clock_gate u_cg_load (
     .clk       (clk),
     .enable    (load_gate_en),
-    .scan_mode (scan_mode),
+    .scan_en   (scan_en),
     .gclk      (gclk_load)
   );
 
diff --git a/rtl/fep_sram_1024x32.sv b/rtl/fep_sram_1024x32.sv
index 0d8be16..4efd1fb 100644
--- a/rtl/fep_sram_1024x32.sv
+++ b/rtl/fep_sram_1024x32.sv
@@ -1,7 +1,7 @@
 // Wrapper of the 1024x32 single-port SRAM macro with its read data register
 module fep_sram_1024x32 (
     input  logic        clk,
-    input  logic        scan_mode,
+    input  logic        scan_en,
     input  logic        men,
     input  logic        wen,
     input  logic        ren,
@@ -52,7 +52,7 @@ module fep_sram_1024x32 (
     fep_clock_gate u_cg_read (
         .clk       (clk),
         .enable    (access_q),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .gclk      (read_clk)
     );
 
diff --git a/rtl/fep_sram_2048x64.sv b/rtl/fep_sram_2048x64.sv
index 0686aaa..e8291fb 100644
--- a/rtl/fep_sram_2048x64.sv
+++ b/rtl/fep_sram_2048x64.sv
@@ -1,7 +1,7 @@
 // Wrapper of the 2048x64 single-port SRAM macro with its read data register
 module fep_sram_2048x64 (
     input  logic        clk,
-    input  logic        scan_mode,
+    input  logic        scan_en,
     input  logic        men,
     input  logic        wen,
     input  logic        ren,
@@ -52,7 +52,7 @@ module fep_sram_2048x64 (
     fep_clock_gate u_cg_read (
         .clk       (clk),
         .enable    (access_q),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .gclk      (read_clk)
     );
 
diff --git a/rtl/fep_sram_256x48.sv b/rtl/fep_sram_256x48.sv
index 1ac499a..512175f 100644
--- a/rtl/fep_sram_256x48.sv
+++ b/rtl/fep_sram_256x48.sv
@@ -1,7 +1,7 @@
 // Wrapper of the 256x48 single-port SRAM macro with its read data register
 module fep_sram_256x48 (
     input  logic        clk,
-    input  logic        scan_mode,
+    input  logic        scan_en,
     input  logic        men,
     input  logic        wen,
     input  logic        ren,
@@ -52,7 +52,7 @@ module fep_sram_256x48 (
     fep_clock_gate u_cg_read (
         .clk       (clk),
         .enable    (access_q),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .gclk      (read_clk)
     );
 
diff --git a/rtl/fep_symbuf.sv b/rtl/fep_symbuf.sv
index d8f2725..ed10239 100644
--- a/rtl/fep_symbuf.sv
+++ b/rtl/fep_symbuf.sv
@@ -5,7 +5,7 @@
 module fep_symbuf (
     input  logic        clk,
     input  logic        rst_n,
-    input  logic        scan_mode,
+    input  logic        scan_en,
 
     input  logic        cap_valid,
     input  logic        cap_half,
@@ -118,7 +118,7 @@ module fep_symbuf (
         fep_clock_gate u_cg_port (
             .clk       (clk),
             .enable    (port_gate_en),
-            .scan_mode (scan_mode),
+            .scan_en   (scan_en),
             .gclk      (gclk_port)
         );
 
@@ -158,7 +158,7 @@ module fep_symbuf (
     // Macros
     fep_sram_2048x64 u_sbuf0_lo (
         .clk       (clk),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .men       (macro_men_q[0]),
         .wen       (macro_wen_q[0]),
         .ren       (macro_ren_q[0]),
@@ -177,7 +177,7 @@ module fep_symbuf (
 
     fep_sram_2048x64 u_sbuf0_hi (
         .clk       (clk),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .men       (macro_men_q[1]),
         .wen       (macro_wen_q[1]),
         .ren       (macro_ren_q[1]),
@@ -196,7 +196,7 @@ module fep_symbuf (
 
     fep_sram_2048x64 u_sbuf1_lo (
         .clk       (clk),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .men       (macro_men_q[2]),
         .wen       (macro_wen_q[2]),
         .ren       (macro_ren_q[2]),
@@ -215,7 +215,7 @@ module fep_symbuf (
 
     fep_sram_2048x64 u_sbuf1_hi (
         .clk       (clk),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .men       (macro_men_q[3]),
         .wen       (macro_wen_q[3]),
         .ren       (macro_ren_q[3]),
diff --git a/rtl/fep_twiddle.sv b/rtl/fep_twiddle.sv
index cfd0b9c..69b48a1 100644
--- a/rtl/fep_twiddle.sv
+++ b/rtl/fep_twiddle.sv
@@ -5,7 +5,7 @@
 module fep_twiddle (
     input  logic        clk,
     input  logic        rst_n,
-    input  logic        scan_mode,
+    input  logic        scan_en,
 
     input  logic        fft_lk_valid,
     input  logic [12:0] fft_lk_angle,
@@ -98,7 +98,7 @@ module fep_twiddle (
     fep_clock_gate u_cg_lookup (
         .clk       (clk),
         .enable    (lookup_gate_en),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .gclk      (gclk_lookup)
     );
 
@@ -142,7 +142,7 @@ module fep_twiddle (
 
     fep_sram_1024x32 u_table (
         .clk       (clk),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .men       (macro_men_q),
         .wen       (macro_wen_q),
         .ren       (macro_ren_q),
