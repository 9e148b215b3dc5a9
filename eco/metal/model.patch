diff -ru a/model/lpe_model.sv b/model/lpe_model.sv
--- a/model/lpe_model.sv
+++ b/model/lpe_model.sv
@@ -26,6 +26,7 @@
   localparam bit [11:0] ADDR_FRAMES = 12'h018;
   localparam bit [11:0] ADDR_LINE_ROW = 12'h040;
   localparam bit [11:0] ADDR_XMAP = 12'h060;
+  localparam bit [11:0] ADDR_PREDICT = 12'h404;
   localparam bit [11:0] ADDR_COEF = 12'h800;
   localparam bit [31:0] ID_VALUE = 32'h4C50_4531;
   localparam bit [1:0] RESP_OKAY = 2'd0;
@@ -151,6 +152,7 @@
     bit [10:0] gate;
     bit [10:0] line_row [LINES];
     bit [31:0] xmap [LINES];
+    bit        predict;
     bit [31:0] coef [LANES][TABLE_WORDS];   // one copy a calibration lane
     bit        coef_loaded [TABLE_WORDS];
     int        begin_stamp;
@@ -172,6 +174,7 @@
       run = 1'b0;
       thresh = 8'h10;
       gate = 11'h40;
+      predict = 1'b0;
       for (int j = 0; j < LINES; j++) begin
         line_row[j] = 11'(128 + 256 * j);
         xmap[j] = 32'h0100_0000;
@@ -184,6 +187,7 @@
       other.run = run;
       other.thresh = thresh;
       other.gate = gate;
+      other.predict = predict;
       for (int j = 0; j < LINES; j++) begin
         other.line_row[j] = line_row[j];
         other.xmap[j] = xmap[j];
@@ -374,8 +378,10 @@
     int            map_count [LINES];
     bit            due [2];
     int            seen_cycle [2];
+    lpe_expect     other;           // the same column under the other PREDICT choice
 
     function new();
+      other = null;
       optional = 1'b0;
       due[0] = 1'b1;
       due[1] = 1'b1;
@@ -422,6 +428,7 @@
           end
         end
       end
+      if (other != null && !other.add_output(cfg)) loaded = 1'b0;
       return loaded;
     endfunction
 
@@ -447,6 +454,7 @@
     // Checks one beat; returns an empty string on a match.
     function string compare(int beat, profile_beat_t actual);
       profile_beat_t wanted;
+      if (other != null && other.compare(beat, actual) == "") return "";
       wanted = first_choice(beat);
       if (actual.frame_start != wanted.frame_start || actual.beat != wanted.beat || actual.column != wanted.column)
         return "header";
@@ -546,6 +554,14 @@
     int           correction [LINES];
     bit [7:0]     memory [COLUMNS][LINES];
     bit           memory_written [COLUMNS];
+    bit           frame_nominal;          // PREDICT.nominal as the running frame took it
+
+    // A PREDICT write in flight at a frame start leaves the frame free to take either value. The
+    // model then follows both until their rows and corrections agree again.
+    bit           split;
+    bit           other_nominal;
+    int           other_correction [LINES];
+    bit [7:0]     other_memory [COLUMNS][LINES];
 
     // counters
     int           drops;
@@ -564,6 +580,7 @@
     // statistics for the bench
     int           accepted_columns;
     int           dropped_columns;
+    int           split_frames;           // frame starts that met a PREDICT write
 
     function new();
       lpe_config first;
@@ -575,12 +592,14 @@
         memory_written[c] = 1'b0;
         for (int j = 0; j < LINES; j++) memory[c][j] = '0;
       end
+      split = 1'b0;
       core_held = 1'b1;
       release_stamp = -1000000;
       release_edges = RELEASE_EDGES;
       clear_core();
       accepted_columns = 0;
       dropped_columns = 0;
+      split_frames = 0;
       record_history();
     endfunction
 
@@ -600,7 +619,12 @@
       active = 1'b0;
       frame_ok = 1'b0;
       last_column = -1;
-      for (int j = 0; j < LINES; j++) correction[j] = 0;
+      frame_nominal = 1'b0;
+      other_nominal = 1'b0;
+      for (int j = 0; j < LINES; j++) begin
+        correction[j] = 0;
+        other_correction[j] = 0;
+      end
       drops = 0;
       drops_extra = 0;
       beats = 0;
@@ -800,6 +824,7 @@
       else if (word == ADDR_GATE) next.gate = data[10:0];
       else if (word >= ADDR_LINE_ROW && word < ADDR_LINE_ROW + 32) next.line_row[(word - ADDR_LINE_ROW) >> 2] = data[10:0];
       else if (word >= ADDR_XMAP && word < ADDR_XMAP + 32) next.xmap[(word - ADDR_XMAP) >> 2] = data;
+      else if (word == ADDR_PREDICT) next.predict = data[0];
       else if (word >= ADDR_COEF) begin
         for (int k = 0; k < LANES; k++) next.coef[k][(word - ADDR_COEF) >> 2] = data;
         next.coef_loaded[(word - ADDR_COEF) >> 2] = 1'b1;
@@ -846,6 +871,7 @@
       else if (word == ADDR_GATE) data = {21'b0, cfg.gate};
       else if (word >= ADDR_LINE_ROW && word < ADDR_LINE_ROW + 32) data = {21'b0, cfg.line_row[(word - ADDR_LINE_ROW) >> 2]};
       else if (word >= ADDR_XMAP && word < ADDR_XMAP + 32) data = cfg.xmap[(word - ADDR_XMAP) >> 2];
+      else if (word == ADDR_PREDICT) data = {31'b0, cfg.predict};
       else if (word >= ADDR_COEF) begin
         data = cfg.coef[0][(word - ADDR_COEF) >> 2];
         if (!cfg.coef_loaded[(word - ADDR_COEF) >> 2]) fault($sformatf("read of coefficient word %0d before it was loaded", (word - ADDR_COEF) >> 2));
@@ -1152,8 +1178,103 @@
       end
     endfunction
 
+    // PREDICT.nominal at a frame start, from the last write answered before the column and any
+    // write already taken by then.
+    function void choose_nominal(int stamp);
+      int k;
+      bit settled;
+      bit either;
+      k = first_version(stamp);
+      settled = versions[k].predict;
+      either = 1'b0;
+      for (int n = k + 1; n < versions.size(); n++) begin
+        if (versions[n].begin_stamp <= stamp && versions[n].predict != settled) either = 1'b1;
+      end
+      frame_nominal = settled;
+      other_nominal = settled;
+
+      // Without a complete frame both choices read LINE_ROW.
+      if (!either || !frame_ok) return;
+      if (split) begin
+        fault("a PREDICT write meets a frame start while an earlier one is still unresolved");
+      end else begin
+        split = 1'b1;
+        split_frames++;
+        for (int c = 0; c < COLUMNS; c++) begin
+          for (int j = 0; j < LINES; j++) other_memory[c][j] = memory[c][j];
+        end
+        for (int j = 0; j < LINES; j++) other_correction[j] = correction[j];
+      end
+      other_nominal = !settled;
+    endfunction
+
+    function bit sides_agree();
+      if (frame_nominal != other_nominal) return 1'b0;
+      for (int j = 0; j < LINES; j++) begin
+        if (correction[j] != other_correction[j]) return 1'b0;
+      end
+      for (int c = 0; c < COLUMNS; c++) begin
+        for (int j = 0; j < LINES; j++) begin
+          if (memory[c][j] != other_memory[c][j]) return 1'b0;
+        end
+      end
+      return 1'b1;
+    endfunction
+
     function lpe_expect assign_column(int stamp, column_beat_t first, column_beat_t second, bit unsure);
       lpe_expect entry;
+      int column;
+
+      column = int'(first.column);
+
+      // frame state
+      if (first.frame_start) begin
+        waiting = 1'b0;
+        active = 1'b1;
+        for (int j = 0; j < LINES; j++) begin
+          correction[j] = 0;
+          other_correction[j] = 0;
+        end
+        choose_nominal(stamp);
+      end
+      last_column = column;
+      if (frame_ok && !memory_written[column]) fault($sformatf("column %0d reads rows that were never written", column));
+
+      entry = column_entry(stamp, first, second, 1'b0);
+      drops += entry.assignment.drops;
+      if (split) begin
+        int low;
+        int high;
+        entry.other = column_entry(stamp, first, second, 1'b1);
+        low = entry.assignment.drops;
+        high = entry.other.assignment.drops;
+        if (high < low) begin
+          low = high;
+          high = entry.assignment.drops;
+        end
+        drops += low - entry.assignment.drops;
+        drops_extra += high - low;
+        if (sides_agree()) split = 1'b0;
+      end
+      memory_written[column] = 1'b1;
+
+      // frame end
+      if (column == COLUMNS - 1) begin
+        if (unsure) frames_extra++;
+        else frames++;
+        frame_ok = 1'b1;
+      end
+
+      accepted_columns++;
+      expected.push_back(entry);
+      recent.push_back(entry);
+      while (recent.size() > 0 && recent[0].stamp < stamp - 4 * FLIGHT_CYCLES) void'(recent.pop_front());
+      return entry;
+    endfunction
+
+    // One column on one side: the main one, or the other PREDICT choice while the model is split.
+    function lpe_expect column_entry(int stamp, column_beat_t first, column_beat_t second, bit other_side);
+      lpe_expect entry;
       lpe_config cfg;
       int k;
       int column;
@@ -1168,19 +1289,12 @@
         entry.candidates[4 + i] = second.candidates[i];
       end
 
-      // frame state
-      if (first.frame_start) begin
-        waiting = 1'b0;
-        active = 1'b1;
-        for (int j = 0; j < LINES; j++) correction[j] = 0;
-      end
-      last_column = column;
-      entry.from_memory = frame_ok;
+      // base rows and corrections of this side
+      entry.from_memory = frame_ok && !(other_side ? other_nominal : frame_nominal);
       for (int j = 0; j < LINES; j++) begin
-        entry.correction_in[j] = correction[j];
-        entry.memory_base[j] = 8 * int'(memory[column][j]);
+        entry.correction_in[j] = other_side ? other_correction[j] : correction[j];
+        entry.memory_base[j] = 8 * int'(other_side ? other_memory[column][j] : memory[column][j]);
       end
-      if (frame_ok && !memory_written[column]) fault($sformatf("column %0d reads rows that were never written", column));
 
       // assignment under every version the column may see
       k = first_version(stamp);
@@ -1199,12 +1313,15 @@
 
       // corrections and write-back
       for (int j = 0; j < LINES; j++) begin
-        correction[j] = entry.assignment.correction[j];
-        if (correction[j] < -2048 || correction[j] > 2047) fault("correction outside 12 bits");
-        memory[column][j] = 8'(entry.assignment.written[j] >> 3);
+        if (entry.assignment.correction[j] < -2048 || entry.assignment.correction[j] > 2047) fault("correction outside 12 bits");
+        if (other_side) begin
+          other_correction[j] = entry.assignment.correction[j];
+          other_memory[column][j] = 8'(entry.assignment.written[j] >> 3);
+        end else begin
+          correction[j] = entry.assignment.correction[j];
+          memory[column][j] = 8'(entry.assignment.written[j] >> 3);
+        end
       end
-      memory_written[column] = 1'b1;
-      drops += entry.assignment.drops;
 
       // fit
       for (int j = 0; j < LINES; j++) begin
@@ -1223,18 +1340,6 @@
         if (!entry.add_output(versions[n]))
           fault($sformatf("column %0d uses a coefficient word that was never loaded", column));
       end
-
-      // frame end
-      if (column == COLUMNS - 1) begin
-        if (unsure) frames_extra++;
-        else frames++;
-        frame_ok = 1'b1;
-      end
-
-      accepted_columns++;
-      expected.push_back(entry);
-      recent.push_back(entry);
-      while (recent.size() > 0 && recent[0].stamp < stamp - 4 * FLIGHT_CYCLES) void'(recent.pop_front());
       return entry;
     endfunction
   endclass
