diff -ru a/model/lpe_model.sv b/model/lpe_model.sv
--- a/model/lpe_model.sv
+++ b/model/lpe_model.sv
@@ -15,6 +15,7 @@
   localparam int OUTPUT_LIMIT = 65535;
   localparam int COUNT_LIMIT = 65535;
   localparam int MAX_CHOICES = 16;
+  localparam int MAX_SIDES = 8;
 
   // REGISTER MAP
   localparam bit [11:0] ADDR_ID = 12'h000;
@@ -26,6 +27,7 @@
   localparam bit [11:0] ADDR_FRAMES = 12'h018;
   localparam bit [11:0] ADDR_LINE_ROW = 12'h040;
   localparam bit [11:0] ADDR_XMAP = 12'h060;
+  localparam bit [11:0] ADDR_PREDICT = 12'h404;
   localparam bit [11:0] ADDR_COEF = 12'h800;
   localparam bit [31:0] ID_VALUE = 32'h4C50_4531;
   localparam bit [1:0] RESP_OKAY = 2'd0;
@@ -151,6 +153,7 @@
     bit [10:0] gate;
     bit [10:0] line_row [LINES];
     bit [31:0] xmap [LINES];
+    bit        predict;
     bit [31:0] coef [LANES][TABLE_WORDS];   // one copy a calibration lane
     bit        coef_loaded [TABLE_WORDS];
     int        begin_stamp;
@@ -172,6 +175,7 @@
       run = 1'b0;
       thresh = 8'h10;
       gate = 11'h40;
+      predict = 1'b0;
       for (int j = 0; j < LINES; j++) begin
         line_row[j] = 11'(128 + 256 * j);
         xmap[j] = 32'h0100_0000;
@@ -184,6 +188,7 @@
       other.run = run;
       other.thresh = thresh;
       other.gate = gate;
+      other.predict = predict;
       for (int j = 0; j < LINES; j++) begin
         other.line_row[j] = line_row[j];
         other.xmap[j] = xmap[j];
@@ -353,6 +358,74 @@
     endfunction
   endclass
 
+  // PREDICT HISTORY
+  // One history of the value of PREDICT.nominal that each frame took, with the rows and corrections
+  // that it leaves. A frame start that meets a PREDICT write may take either value, so every live
+  // history forks there. A beat that fits some histories and not others rules the others out, and
+  // with them every history forked from them. Histories whose state has become equal are joined.
+  class lpe_side;
+    bit        nominal;                   // as the running frame took it
+    int        correction [LINES];
+    bit [7:0]  memory [COLUMNS][LINES];
+    lpe_side   parents [$];
+    bit        ruled_out;
+    int        ruled_out_column;
+
+    function new();
+      nominal = 1'b0;
+      ruled_out = 1'b0;
+      ruled_out_column = -1;
+      for (int j = 0; j < LINES; j++) correction[j] = 0;
+      for (int c = 0; c < COLUMNS; c++) begin
+        for (int j = 0; j < LINES; j++) memory[c][j] = '0;
+      end
+    endfunction
+
+    function lpe_side child(bit value);
+      lpe_side next;
+      next = new();
+      next.nominal = value;
+      for (int j = 0; j < LINES; j++) next.correction[j] = correction[j];
+      for (int c = 0; c < COLUMNS; c++) begin
+        for (int j = 0; j < LINES; j++) next.memory[c][j] = memory[c][j];
+      end
+      next.parents.push_back(this);
+      return next;
+    endfunction
+
+    function bit alive();
+      if (ruled_out) return 1'b0;
+      if (parents.size() == 0) return 1'b1;
+      foreach (parents[n]) begin
+        if (parents[n].alive()) return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
+    function int ruled_out_at();
+      int at;
+      if (ruled_out) return ruled_out_column;
+      at = -1;
+      foreach (parents[n]) begin
+        if (!parents[n].alive() && parents[n].ruled_out_at() > at) at = parents[n].ruled_out_at();
+      end
+      return at;
+    endfunction
+
+    function bit same_state(lpe_side other);
+      if (nominal != other.nominal) return 1'b0;
+      for (int j = 0; j < LINES; j++) begin
+        if (correction[j] != other.correction[j]) return 1'b0;
+      end
+      for (int c = 0; c < COLUMNS; c++) begin
+        for (int j = 0; j < LINES; j++) begin
+          if (memory[c][j] != other.memory[c][j]) return 1'b0;
+        end
+      end
+      return 1'b1;
+    endfunction
+  endclass
+
   // EXPECTED PROFILE OF ONE ACCEPTED COLUMN
   class lpe_expect;
     int            stamp;
@@ -374,8 +447,12 @@
     int            map_count [LINES];
     bit            due [2];
     int            seen_cycle [2];
+    lpe_side       side;                  // PREDICT history that this expectation follows
+    bit            nominal;
+    lpe_expect     alternatives [$];      // the same column under the other live histories
 
     function new();
+      side = null;
       optional = 1'b0;
       due[0] = 1'b1;
       due[1] = 1'b1;
@@ -422,6 +499,9 @@
           end
         end
       end
+      foreach (alternatives[n]) begin
+        if (!alternatives[n].add_output(cfg)) loaded = 1'b0;
+      end
       return loaded;
     endfunction
 
@@ -444,8 +524,52 @@
       return value;
     endfunction
 
-    // Checks one beat; returns an empty string on a match.
+    // The expectation of the first history that no beat has ruled out yet.
+    function lpe_expect live_choice();
+      if (side.alive()) return this;
+      foreach (alternatives[n]) begin
+        if (alternatives[n].side.alive()) return alternatives[n];
+      end
+      return this;
+    endfunction
+
+    // Checks one beat against every live history; returns an empty string on a match. A beat that
+    // fits only some of them rules out the rest. A beat that fits only a history that an earlier
+    // beat ruled out shows a frame that changed its PREDICT value.
     function string compare(int beat, profile_beat_t actual);
+      lpe_expect options [$];
+      string     reasons [$];
+      bit        any_fit;
+      options.push_back(this);
+      foreach (alternatives[n]) options.push_back(alternatives[n]);
+      any_fit = 1'b0;
+      foreach (options[n]) begin
+        reasons.push_back(options[n].compare_side(beat, actual));
+        if (reasons[n] == "" && options[n].side.alive()) any_fit = 1'b1;
+      end
+
+      if (any_fit) begin
+        foreach (options[n]) begin
+          if (reasons[n] != "" && options[n].side.alive()) begin
+            options[n].side.ruled_out = 1'b1;
+            options[n].side.ruled_out_column = int'(column);
+          end
+        end
+        return "";
+      end
+      foreach (options[n]) begin
+        if (reasons[n] == "")
+          return $sformatf("the frame changed its PREDICT value: the beat fits nominal %0d, which column %0d ruled out",
+                           options[n].nominal, options[n].side.ruled_out_at());
+      end
+      foreach (options[n]) begin
+        if (options[n].side.alive()) return reasons[n];
+      end
+      return reasons[0];
+    endfunction
+
+    // One beat under this history alone.
+    function string compare_side(int beat, profile_beat_t actual);
       profile_beat_t wanted;
       wanted = first_choice(beat);
       if (actual.frame_start != wanted.frame_start || actual.beat != wanted.beat || actual.column != wanted.column)
@@ -543,8 +667,7 @@
     int           release_edges;
 
     // assigner
-    int           correction [LINES];
-    bit [7:0]     memory [COLUMNS][LINES];
+    lpe_side      sides [$];              // live PREDICT histories
     bit           memory_written [COLUMNS];
 
     // counters
@@ -564,23 +687,27 @@
     // statistics for the bench
     int           accepted_columns;
     int           dropped_columns;
+    int           split_frames;           // frame starts that met a PREDICT write
+    int           ruled_out_sides;        // histories that a beat ruled out
 
     function new();
       lpe_config first;
+      lpe_side root;
       first = new();
       versions.push_back(first);
       error_count = 0;
       now = 0;
-      for (int c = 0; c < COLUMNS; c++) begin
-        memory_written[c] = 1'b0;
-        for (int j = 0; j < LINES; j++) memory[c][j] = '0;
-      end
+      for (int c = 0; c < COLUMNS; c++) memory_written[c] = 1'b0;
+      root = new();
+      sides.push_back(root);
       core_held = 1'b1;
       release_stamp = -1000000;
       release_edges = RELEASE_EDGES;
       clear_core();
       accepted_columns = 0;
       dropped_columns = 0;
+      split_frames = 0;
+      ruled_out_sides = 0;
       record_history();
     endfunction
 
@@ -600,7 +727,10 @@
       active = 1'b0;
       frame_ok = 1'b0;
       last_column = -1;
-      for (int j = 0; j < LINES; j++) correction[j] = 0;
+      foreach (sides[n]) begin
+        sides[n].nominal = 1'b0;
+        for (int j = 0; j < LINES; j++) sides[n].correction[j] = 0;
+      end
       drops = 0;
       drops_extra = 0;
       beats = 0;
@@ -800,6 +930,7 @@
       else if (word == ADDR_GATE) next.gate = data[10:0];
       else if (word >= ADDR_LINE_ROW && word < ADDR_LINE_ROW + 32) next.line_row[(word - ADDR_LINE_ROW) >> 2] = data[10:0];
       else if (word >= ADDR_XMAP && word < ADDR_XMAP + 32) next.xmap[(word - ADDR_XMAP) >> 2] = data;
+      else if (word == ADDR_PREDICT) next.predict = data[0];
       else if (word >= ADDR_COEF) begin
         for (int k = 0; k < LANES; k++) next.coef[k][(word - ADDR_COEF) >> 2] = data;
         next.coef_loaded[(word - ADDR_COEF) >> 2] = 1'b1;
@@ -846,6 +977,7 @@
       else if (word == ADDR_GATE) data = {21'b0, cfg.gate};
       else if (word >= ADDR_LINE_ROW && word < ADDR_LINE_ROW + 32) data = {21'b0, cfg.line_row[(word - ADDR_LINE_ROW) >> 2]};
       else if (word >= ADDR_XMAP && word < ADDR_XMAP + 32) data = cfg.xmap[(word - ADDR_XMAP) >> 2];
+      else if (word == ADDR_PREDICT) data = {31'b0, cfg.predict};
       else if (word >= ADDR_COEF) begin
         data = cfg.coef[0][(word - ADDR_COEF) >> 2];
         if (!cfg.coef_loaded[(word - ADDR_COEF) >> 2]) fault($sformatf("read of coefficient word %0d before it was loaded", (word - ADDR_COEF) >> 2));
@@ -1152,8 +1284,129 @@
       end
     endfunction
 
+    // PREDICT.nominal at a frame start is the value of the last write answered before the column,
+    // or that of any write taken by then.
+    function void take_predict(int stamp);
+      int k;
+      int count;
+      bit settled;
+      bit either;
+      k = first_version(stamp);
+      settled = versions[k].predict;
+      either = 1'b0;
+      for (int n = k + 1; n < versions.size(); n++) begin
+        if (versions[n].begin_stamp <= stamp && versions[n].predict != settled) either = 1'b1;
+      end
+      foreach (sides[n]) begin
+        sides[n].nominal = settled;
+        for (int j = 0; j < LINES; j++) sides[n].correction[j] = 0;
+      end
+      join_sides();
+
+      // Before a complete frame both values read LINE_ROW.
+      if (!either || !frame_ok) return;
+      split_frames++;
+      count = sides.size();
+      if (2 * count > MAX_SIDES) begin
+        fault($sformatf("a PREDICT write meets a frame start while %0d histories are live", count));
+        return;
+      end
+      for (int n = 0; n < count; n++) begin
+        lpe_side parent;
+        parent = sides[n];
+        sides[n] = parent.child(settled);
+        sides.push_back(parent.child(!settled));
+      end
+    endfunction
+
+    function void join_sides();
+      for (int a = 0; a < sides.size(); a++) begin
+        for (int b = sides.size() - 1; b > a; b--) begin
+          if (sides[a].same_state(sides[b])) begin
+            lpe_side joined;
+            joined = sides[a].child(sides[a].nominal);
+            joined.parents.push_back(sides[b]);
+            sides[a] = joined;
+            sides.delete(b);
+          end
+        end
+      end
+    endfunction
+
+    // Drops the histories that a beat has ruled out. A single history left takes no parents, since
+    // no beat can rule it out then.
+    function void prune_sides();
+      int live;
+      live = 0;
+      foreach (sides[n]) live += int'(sides[n].alive());
+      if (live == 0) begin
+        fault("every PREDICT history has been ruled out");
+        return;
+      end
+      for (int n = sides.size() - 1; n >= 0; n--) begin
+        if (!sides[n].alive()) begin
+          sides.delete(n);
+          ruled_out_sides++;
+        end
+      end
+      if (sides.size() == 1) sides[0].parents.delete();
+    endfunction
+
     function lpe_expect assign_column(int stamp, column_beat_t first, column_beat_t second, bit unsure);
       lpe_expect entry;
+      int column;
+      int low;
+      int high;
+
+      column = int'(first.column);
+      prune_sides();
+
+      // frame state
+      if (first.frame_start) begin
+        waiting = 1'b0;
+        active = 1'b1;
+        take_predict(stamp);
+      end
+      last_column = column;
+      if (frame_ok && !memory_written[column]) fault($sformatf("column %0d reads rows that were never written", column));
+
+      // one expectation for each live history
+      entry = null;
+      foreach (sides[n]) begin
+        lpe_expect option;
+        option = column_entry(stamp, first, second, sides[n]);
+        if (entry == null) begin
+          entry = option;
+          low = option.assignment.drops;
+          high = low;
+        end else begin
+          entry.alternatives.push_back(option);
+          if (option.assignment.drops < low) low = option.assignment.drops;
+          if (option.assignment.drops > high) high = option.assignment.drops;
+        end
+      end
+      drops += low;
+      drops_extra += high - low;
+      memory_written[column] = 1'b1;
+      if (sides.size() > 1) join_sides();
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
+    // One column under one PREDICT history.
+    function lpe_expect column_entry(int stamp, column_beat_t first, column_beat_t second, lpe_side side);
+      lpe_expect entry;
       lpe_config cfg;
       int k;
       int column;
@@ -1163,24 +1416,19 @@
       entry.stamp = stamp;
       entry.frame_start = first.frame_start;
       entry.column = first.column;
+      entry.side = side;
+      entry.nominal = side.nominal;
       for (int i = 0; i < 4; i++) begin
         entry.candidates[i] = first.candidates[i];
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
+      // base rows and corrections
+      entry.from_memory = frame_ok && !side.nominal;
       for (int j = 0; j < LINES; j++) begin
-        entry.correction_in[j] = correction[j];
-        entry.memory_base[j] = 8 * int'(memory[column][j]);
+        entry.correction_in[j] = side.correction[j];
+        entry.memory_base[j] = 8 * int'(side.memory[column][j]);
       end
-      if (frame_ok && !memory_written[column]) fault($sformatf("column %0d reads rows that were never written", column));
 
       // assignment under every version the column may see
       k = first_version(stamp);
@@ -1199,12 +1447,10 @@
 
       // corrections and write-back
       for (int j = 0; j < LINES; j++) begin
-        correction[j] = entry.assignment.correction[j];
-        if (correction[j] < -2048 || correction[j] > 2047) fault("correction outside 12 bits");
-        memory[column][j] = 8'(entry.assignment.written[j] >> 3);
+        side.correction[j] = entry.assignment.correction[j];
+        if (side.correction[j] < -2048 || side.correction[j] > 2047) fault("correction outside 12 bits");
+        side.memory[column][j] = 8'(entry.assignment.written[j] >> 3);
       end
-      memory_written[column] = 1'b1;
-      drops += entry.assignment.drops;
 
       // fit
       for (int j = 0; j < LINES; j++) begin
@@ -1223,18 +1469,6 @@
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
