diff -ru a/rtl/lpe_cfg.sv b/rtl/lpe_cfg.sv
--- a/rtl/lpe_cfg.sv
+++ b/rtl/lpe_cfg.sv
@@ -32,6 +32,7 @@
   output logic [10:0]          gate_rows,
   output logic [87:0]          line_row,        // line j at [11j+10:11j]
   output logic [255:0]         xmap,            // line j at [32j+31:32j] = {x1, x0}
+  output logic                 predict_nominal, // PREDICT.nominal
   // STATUS (clk_core)
   input  logic                 status_active,
   input  logic                 status_frame_ok,
@@ -64,6 +65,9 @@
   localparam logic [9:0]  WORD_STATUS = 10'h004;
   localparam logic [9:0]  WORD_COUNT  = 10'h005;
   localparam logic [9:0]  WORD_FRAMES = 10'h006;
+  // PREDICT (0x404) was added by the metal ECO of release 1.4. None of the locked bench's twelve
+  // runs touches the word, and its decode takes existing nets, which a metal fix needs.
+  localparam logic [9:0]  WORD_PREDICT = 10'h101;
 
   // SLAVE STATE (clk_cfg)
   logic        offer_write;                    // drives awready and wready
@@ -210,6 +214,7 @@
   logic is_line_row;
   logic is_xmap;
   logic is_table;
+  logic is_predict;
   logic writable;
   logic readable;
   logic rejected;
@@ -221,9 +226,10 @@
   assign is_line_row = command_address[9:3] == 7'h02;
   assign is_xmap = command_address[9:3] == 7'h03;
   assign is_table = command_address[9];
+  assign is_predict = command_address == WORD_PREDICT;
   assign line = command_address[2:0];
 
-  assign writable = is_ctrl || is_thresh || is_gate || is_line_row || is_xmap || is_table;
+  assign writable = is_ctrl || is_thresh || is_gate || is_line_row || is_xmap || is_table || is_predict;
   assign readable = writable || command_address == WORD_ID || command_address == WORD_STATUS
                     || command_address == WORD_COUNT || command_address == WORD_FRAMES;
 
@@ -304,6 +310,7 @@
         WORD_STATUS: register_value[1:0] = {status_frame_ok, status_active};
         WORD_COUNT: register_value = {beats, drops};
         WORD_FRAMES: register_value[15:0] = frames;
+        WORD_PREDICT: register_value[0] = predict_nominal;
         default: register_value = '0;
       endcase
     end
@@ -326,7 +333,11 @@
       gate_rows <= 11'h040;
       line_row <= {11'd1920, 11'd1664, 11'd1408, 11'd1152, 11'd896, 11'd640, 11'd384, 11'd128};
       xmap <= {8{32'h0100_0000}};
+      predict_nominal <= 1'b0;
     end else if (perform && register_write) begin
+      if (is_predict) begin
+        predict_nominal <= command_data[0];
+      end
       if (is_ctrl) begin
         run <= command_data[0];
       end
diff -ru a/rtl/lpe_input.sv b/rtl/lpe_input.sv
--- a/rtl/lpe_input.sv
+++ b/rtl/lpe_input.sv
@@ -9,6 +9,7 @@
   input  logic [159:0]        beat_data,
   input  logic                run,
   input  logic [7:0]          thresh_level,
+  input  logic                predict_nominal,  // PREDICT.nominal
   output logic                status_active,
   output logic                status_frame_ok,
   output logic [1:0]          beat_drop_inc,
@@ -186,6 +187,15 @@
   assign drop_first = first_seen && !accept && first_counted;
   assign drop_second = second_seen && !accept && counting;
 
+  // NOMINAL PREDICTION
+  // A frame takes PREDICT.nominal as it stands at its accepted frame_start column, and keeps it
+  // to its end, so that the base rows' source never changes inside a frame. While the frame's
+  // copy is set, every column is recorded as before the first complete frame.
+  logic frame_nominal;
+  logic frame_nominal_next;
+
+  assign frame_nominal_next = accept && first_frame_start ? predict_nominal : frame_nominal;
+
   always_ff @(posedge clk or negedge rst_n)
     if (!rst_n) begin
       active <= 1'b0;
@@ -196,6 +206,7 @@
       frame_inc <= 1'b0;
       col_valid <= 1'b0;
       col_use_memory <= 1'b0;
+      frame_nominal <= 1'b0;
     end else begin
       if (!run) begin
         active <= 1'b0;
@@ -211,7 +222,8 @@
       beat_drop_inc <= {drop_first && drop_second, drop_first != drop_second};
       frame_inc <= accept && first_column == 10'd1023;
       col_valid <= accept;
-      col_use_memory <= frame_ok;
+      col_use_memory <= frame_ok && !frame_nominal_next;
+      frame_nominal <= frame_nominal_next;
     end
 
   // SPACING
diff -ru a/rtl/lpe_top.sv b/rtl/lpe_top.sv
--- a/rtl/lpe_top.sv
+++ b/rtl/lpe_top.sv
@@ -69,6 +69,7 @@
   // CONFIGURATION
   logic         run;
   logic [7:0]   thresh_level;
+  logic         predict_nominal;
   logic [10:0]  gate_rows;
   logic [87:0]  line_row;
   logic [255:0] xmap;
@@ -114,6 +115,7 @@
     .s_axil_rresp    (s_axil_rresp),
     .run             (run),
     .thresh_level    (thresh_level),
+    .predict_nominal (predict_nominal),
     .gate_rows       (gate_rows),
     .line_row        (line_row),
     .xmap            (xmap),
@@ -156,6 +158,7 @@
     .beat_data       (col_data),
     .run             (run),
     .thresh_level    (thresh_level),
+    .predict_nominal (predict_nominal),
     .status_active   (status_active),
     .status_frame_ok (status_frame_ok),
     .beat_drop_inc   (beat_drop_inc),
