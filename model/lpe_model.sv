// Untimed reference model of the laser profile engine.
`ifndef LPE_LANES
`define LPE_LANES 4
`endif

package lpe_model_pkg;

  // SIZES
  localparam int LANES = `LPE_LANES;    // fit and calibration lanes, 3 or 4
  localparam int LINES = 8;
  localparam int COLUMNS = 1024;
  localparam int TABLE_WORDS = 512;
  localparam int ROW_LIMIT = 2047;
  localparam int FINE_LIMIT = 524287;
  localparam int OUTPUT_LIMIT = 65535;
  localparam int COUNT_LIMIT = 65535;
  localparam int MAX_CHOICES = 16;

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_THRESH = 12'h008;
  localparam bit [11:0] ADDR_GATE = 12'h00C;
  localparam bit [11:0] ADDR_STATUS = 12'h010;
  localparam bit [11:0] ADDR_COUNT = 12'h014;
  localparam bit [11:0] ADDR_FRAMES = 12'h018;
  localparam bit [11:0] ADDR_LINE_ROW = 12'h040;
  localparam bit [11:0] ADDR_XMAP = 12'h060;
  localparam bit [11:0] ADDR_COEF = 12'h800;
  localparam bit [31:0] ID_VALUE = 32'h4C50_4531;
  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;

  // PORT TIMING IN CORE CYCLES
  localparam int PROFILE_DELAY = (LANES == 3) ? 21 : 19;   // profile beat 0 after column beat 0
  localparam int FLIGHT_CYCLES = PROFILE_DELAY + 1;        // profile beat 1 after column beat 0
  localparam int COLUMN_CYCLES = (LANES == 3) ? 3 : 2;     // least spacing of accepted beat 0s
  localparam int RUN_WINDOW = 3;        // a beat 0 may see run this late
  localparam int STATUS_LAG = 12;       // counters and status trail the model by at most this
  localparam int RESTART_WINDOW = 4;    // idle cycles the bench leaves after a core reset release
  localparam int RELEASE_EDGES = 2;     // clk_core edges that the core reset synchronizer adds

  // COUNT takes a column's candidate drops in cycle 7 of the column, and a dropped beat 0 five and
  // a dropped beat 1 four cycles after the beat. Counted from the tick that decides the step (the
  // column's beat 1, or the cycle after a lone beat 0), both are fixed delays.
  localparam int DROPS_DELAY = 6;
  localparam int BEATS_DELAY = 4;

  // BEAT LAYOUTS
  typedef struct packed {
    bit        valid;
    bit [10:0] row;
    bit [7:0]  minus;
    bit [7:0]  peak;
    bit [7:0]  plus;
  } candidate_t;

  typedef struct packed {
    bit              frame_start;
    bit              beat;
    bit [9:0]        column;
    bit [3:0]        reserved;
    candidate_t [3:0] candidates;
  } column_beat_t;

  typedef struct packed {
    bit        valid;
    bit [15:0] z;
    bit [15:0] x;
    bit [7:0]  peak;
  } point_t;

  typedef struct packed {
    bit          frame_start;
    bit          beat;
    bit [9:0]    column;
    point_t [3:0] points;
  } profile_beat_t;

  // ARITHMETIC
  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int leading_one_log(int sample);
    int value;
    int exponent;
    value = (sample < 1) ? 1 : sample;
    exponent = 0;
    for (int b = 0; b < 8; b++) begin
      if (value >= (1 << b)) exponent = b;
    end
    return 128 * exponent + ((value << (7 - exponent)) & 127);
  endfunction

  function automatic int fit_offset(int minus, int peak, int plus);
    int a;
    int b;
    int c;
    int numerator;
    int denominator;
    int fraction;
    int offset;
    a = leading_one_log(minus);
    b = leading_one_log(peak);
    c = leading_one_log(plus);
    numerator = c - a;
    denominator = 2 * (2 * b - a - c);
    if (denominator <= 0) return 0;
    fraction = ((numerator < 0 ? -numerator : numerator) * 256) / denominator;
    offset = (numerator < 0) ? -fraction : fraction;
    return int'(clamp(offset, -128, 128));
  endfunction

  function automatic int fine_row(int row, int offset);
    return int'(clamp(256 * row + offset, 0, FINE_LIMIT));
  endfunction

  function automatic int calibrate_z(bit [31:0] word, int fine);
    longint c2;
    longint c1;
    longint c0;
    longint t;
    longint t2;
    longint sum;
    c2 = longint'($signed(word[31:23]));
    c1 = longint'($signed(word[22:12]));
    c0 = longint'($signed(word[11:0]));
    t = longint'(fine) >> 3;
    t2 = (t * t) >> 16;
    sum = (c0 <<< 4) + ((c1 * t) >>> 10) + ((c2 * t2) >>> 8);
    return int'(clamp(sum, 0, OUTPUT_LIMIT));
  endfunction

  function automatic int calibrate_x(bit [31:0] map, int column);
    longint x0;
    longint x1;
    x0 = longint'(map[15:0]);
    x1 = longint'($signed(map[31:16]));
    return int'(clamp(x0 + ((x1 * column) >>> 8), 0, OUTPUT_LIMIT));
  endfunction

  // CONFIGURATION VERSION
  // Every accepted write makes a new version. Columns in flight while a
  // version is being written may use it or the one before.
  class lpe_config;
    bit        run;
    bit [7:0]  thresh;
    bit [10:0] gate;
    bit [10:0] line_row [LINES];
    bit [31:0] xmap [LINES];
    bit [31:0] coef [LANES][TABLE_WORDS];   // one copy a calibration lane
    bit        coef_loaded [TABLE_WORDS];
    int        begin_stamp;
    int        end_stamp;
    bit        committed;

    function new();
      reset_registers();
      for (int a = 0; a < TABLE_WORDS; a++) begin
        for (int k = 0; k < LANES; k++) coef[k][a] = '0;
        coef_loaded[a] = 1'b0;
      end
      begin_stamp = -1000000;
      end_stamp = -1000000;
      committed = 1'b1;
    endfunction

    function void reset_registers();
      run = 1'b0;
      thresh = 8'h10;
      gate = 11'h40;
      for (int j = 0; j < LINES; j++) begin
        line_row[j] = 11'(128 + 256 * j);
        xmap[j] = 32'h0100_0000;
      end
    endfunction

    function lpe_config copy();
      lpe_config other;
      other = new();
      other.run = run;
      other.thresh = thresh;
      other.gate = gate;
      for (int j = 0; j < LINES; j++) begin
        other.line_row[j] = line_row[j];
        other.xmap[j] = xmap[j];
      end
      for (int a = 0; a < TABLE_WORDS; a++) begin
        for (int k = 0; k < LANES; k++) other.coef[k][a] = coef[k][a];
        other.coef_loaded[a] = coef_loaded[a];
      end
      return other;
    endfunction

    function bit same_assignment(lpe_config other);
      if (thresh != other.thresh || gate != other.gate) return 1'b0;
      for (int j = 0; j < LINES; j++) begin
        if (line_row[j] != other.line_row[j]) return 1'b0;
      end
      return 1'b1;
    endfunction
  endclass

  // ASSIGNMENT OF ONE COLUMN
  class lpe_assignment;
    bit qualified [LINES];
    int base [LINES];
    int prediction [LINES];
    bit found [LINES];
    int winner [LINES];
    int assigned_row [LINES];
    int correction [LINES];
    int written [LINES];
    int drops;

    function void compute(lpe_config cfg, candidate_t candidates [LINES], bit from_memory,
                          int memory_base [LINES], int correction_in [LINES]);
      bit any_qualified;
      int last_row;
      int line_of [LINES];
      int distance_of [LINES];
      bit matched [LINES];
      bit won [LINES];
      int highest;
      int qualified_count;
      int kept_count;
      bit any_found;

      // PREDICTIONS
      for (int j = 0; j < LINES; j++) begin
        base[j] = from_memory ? memory_base[j] : int'(cfg.line_row[j]);
        prediction[j] = int'(clamp(base[j] + correction_in[j], 0, ROW_LIMIT));
      end

      // QUALIFICATION
      any_qualified = 1'b0;
      last_row = 0;
      qualified_count = 0;
      for (int i = 0; i < LINES; i++) begin
        candidate_t c;
        c = candidates[i];
        qualified[i] = c.valid && (c.peak >= cfg.thresh) && (c.peak >= c.minus) && (c.peak >= c.plus)
                       && (!any_qualified || int'(c.row) > last_row);
        if (qualified[i]) begin
          any_qualified = 1'b1;
          last_row = int'(c.row);
          qualified_count++;
        end
      end

      // NEAREST LINE WITHIN THE GATE
      for (int i = 0; i < LINES; i++) begin
        matched[i] = 1'b0;
        line_of[i] = 0;
        distance_of[i] = 0;
        if (qualified[i]) begin
          int best;
          int best_distance;
          best = 0;
          best_distance = 1 << 20;
          for (int j = 0; j < LINES; j++) begin
            int distance;
            distance = int'(candidates[i].row) - prediction[j];
            if (distance < 0) distance = -distance;
            if (distance < best_distance) begin
              best = j;
              best_distance = distance;
            end
          end
          line_of[i] = best;
          distance_of[i] = best_distance;
          matched[i] = (best_distance <= int'(cfg.gate));
        end
      end

      // ONE WINNER A LINE
      for (int i = 0; i < LINES; i++) begin
        won[i] = matched[i];
        for (int k = 0; k < LINES; k++) begin
          if (k != i && matched[i] && matched[k] && line_of[k] == line_of[i]) begin
            if (distance_of[k] < distance_of[i] || (distance_of[k] == distance_of[i] && k < i)) won[i] = 1'b0;
          end
        end
      end

      // RISING LABELS
      for (int j = 0; j < LINES; j++) begin
        found[j] = 1'b0;
        winner[j] = -1;
        assigned_row[j] = 0;
      end
      highest = -1;
      kept_count = 0;
      for (int i = 0; i < LINES; i++) begin
        if (won[i]) begin
          if (line_of[i] > highest) begin
            found[line_of[i]] = 1'b1;
            winner[line_of[i]] = i;
            assigned_row[line_of[i]] = int'(candidates[i].row);
            kept_count++;
          end
          if (line_of[i] > highest) highest = line_of[i];
        end
      end
      drops = qualified_count - kept_count;

      // CORRECTIONS
      any_found = 1'b0;
      for (int j = 0; j < LINES; j++) begin
        if (found[j]) begin
          correction[j] = assigned_row[j] - base[j];
          any_found = 1'b1;
        end
      end
      for (int j = 0; j < LINES; j++) begin
        if (!found[j]) begin
          if (!any_found) begin
            correction[j] = correction_in[j];
          end else begin
            int nearest;
            int nearest_gap;
            nearest = 0;
            nearest_gap = 100;
            for (int k = 0; k < LINES; k++) begin
              int gap;
              gap = (k > j) ? k - j : j - k;
              if (found[k] && gap < nearest_gap) begin
                nearest = k;
                nearest_gap = gap;
              end
            end
            correction[j] = assigned_row[nearest] - base[nearest];
          end
        end
      end

      // WRITE-BACK
      for (int j = 0; j < LINES; j++) begin
        written[j] = int'(clamp(base[j] + correction[j], 0, ROW_LIMIT));
      end
    endfunction

    function bit same(lpe_assignment other);
      if (drops != other.drops) return 1'b0;
      for (int j = 0; j < LINES; j++) begin
        if (found[j] != other.found[j] || winner[j] != other.winner[j]) return 1'b0;
        if (correction[j] != other.correction[j] || written[j] != other.written[j]) return 1'b0;
      end
      return 1'b1;
    endfunction
  endclass

  // EXPECTED PROFILE OF ONE ACCEPTED COLUMN
  class lpe_expect;
    int            stamp;
    bit            frame_start;
    bit [9:0]      column;
    bit            optional;
    candidate_t    candidates [LINES];
    bit            from_memory;
    int            memory_base [LINES];
    int            correction_in [LINES];
    lpe_assignment assignment;
    int            fine [LINES];
    bit [7:0]      peak [LINES];
    bit [15:0]     z_choices [LINES][MAX_CHOICES];
    int            z_count [LINES];
    bit [15:0]     x_choices [LINES][MAX_CHOICES];
    int            x_count [LINES];
    bit [31:0]     maps [LINES][MAX_CHOICES];
    int            map_count [LINES];
    bit            due [2];
    int            seen_cycle [2];

    function new();
      optional = 1'b0;
      due[0] = 1'b1;
      due[1] = 1'b1;
      seen_cycle[0] = -1;
      seen_cycle[1] = -1;
      for (int j = 0; j < LINES; j++) begin
        z_count[j] = 0;
        x_count[j] = 0;
        map_count[j] = 0;
      end
    endfunction

    // Returns 0 when a point needs a coefficient word that was never loaded.
    function bit add_output(lpe_config cfg);
      bit loaded;
      loaded = 1'b1;
      for (int j = 0; j < LINES; j++) begin
        if (assignment.found[j]) begin
          int address;
          bit [15:0] z;
          bit [15:0] x;
          bit present;
          address = j * 64 + int'(column >> 4);
          if (!cfg.coef_loaded[address]) loaded = 1'b0;
          z = 16'(calibrate_z(cfg.coef[j % LANES][address], fine[j]));
          x = 16'(calibrate_x(cfg.xmap[j], int'(column)));
          present = 1'b0;
          for (int n = 0; n < z_count[j]; n++) if (z_choices[j][n] == z) present = 1'b1;
          if (!present && z_count[j] < MAX_CHOICES) begin
            z_choices[j][z_count[j]] = z;
            z_count[j]++;
          end
          present = 1'b0;
          for (int n = 0; n < x_count[j]; n++) if (x_choices[j][n] == x) present = 1'b1;
          if (!present && x_count[j] < MAX_CHOICES) begin
            x_choices[j][x_count[j]] = x;
            x_count[j]++;
          end
          present = 1'b0;
          for (int n = 0; n < map_count[j]; n++) if (maps[j][n] == cfg.xmap[j]) present = 1'b1;
          if (!present && map_count[j] < MAX_CHOICES) begin
            maps[j][map_count[j]] = cfg.xmap[j];
            map_count[j]++;
          end
        end
      end
      return loaded;
    endfunction

    function profile_beat_t first_choice(int beat);
      profile_beat_t value;
      value = '0;
      value.frame_start = frame_start;
      value.beat = beat[0];
      value.column = column;
      for (int k = 0; k < 4; k++) begin
        int j;
        j = 4 * beat + k;
        if (assignment.found[j]) begin
          value.points[k].valid = 1'b1;
          value.points[k].z = z_choices[j][0];
          value.points[k].x = x_choices[j][0];
          value.points[k].peak = peak[j];
        end
      end
      return value;
    endfunction

    // Checks one beat; returns an empty string on a match.
    function string compare(int beat, profile_beat_t actual);
      profile_beat_t wanted;
      wanted = first_choice(beat);
      if (actual.frame_start != wanted.frame_start || actual.beat != wanted.beat || actual.column != wanted.column)
        return "header";
      for (int k = 0; k < 4; k++) begin
        int j;
        bit z_ok;
        bit x_ok;
        j = 4 * beat + k;
        if (!assignment.found[j]) begin
          if (actual.points[k] != '0) return $sformatf("line %0d should be empty", j);
        end else begin
          if (!actual.points[k].valid) return $sformatf("line %0d not valid", j);
          if (actual.points[k].peak != peak[j]) return $sformatf("line %0d peak", j);
          z_ok = 1'b0;
          for (int n = 0; n < z_count[j]; n++) if (actual.points[k].z == z_choices[j][n]) z_ok = 1'b1;
          if (!z_ok) return $sformatf("line %0d z", j);
          x_ok = 1'b0;
          for (int n = 0; n < x_count[j]; n++) if (actual.points[k].x == x_choices[j][n]) x_ok = 1'b1;
          if (!x_ok) begin
            for (int a = 0; a < map_count[j]; a++) begin
              for (int b = 0; b < map_count[j]; b++) begin
                if (actual.points[k].x == 16'(calibrate_x({maps[j][b][31:16], maps[j][a][15:0]}, int'(column))))
                  return $sformatf("line %0d x mixes x0 %0d and x1 %0d of different XMAP values", j, maps[j][a][15:0],
                                   $signed(maps[j][b][31:16]));
              end
            end
            return $sformatf("line %0d x", j);
          end
        end
      end
      return "";
    endfunction
  endclass

  // INPUT EVENTS NEAR A RUN CHANGE
  typedef struct {
    int        stamp;
    bit        accepted;
    bit        start_column;
    bit        waiting;
    int        beats_counted;
    int        decided;         // tick that counted the event
    lpe_expect entry;
  } input_event_t;

  // COUNTER STEPS
  typedef struct {
    int drops;
    int drops_extra;
    int beats;
    int beats_extra;
  } count_t;

  typedef struct {
    int     decided;
    int     due;                // first cycle in which COUNT shows it
    count_t change;
  } count_step_t;

  // COUNTER AND STATUS HISTORY
  typedef struct {
    int       stamp;
    bit [1:0] status;
    bit       status_unsure;
    int       drops;
    int       drops_extra;
    int       beats;
    int       beats_extra;
    int       frames;
    int       frames_extra;
  } history_t;

  // THE MODEL
  class lpe_model;
    lpe_config    versions [$];
    lpe_expect    expected [$];
    lpe_expect    recent [$];
    input_event_t events [$];
    history_t     history [$];
    int           error_count;
    int           now;

    // input stage
    bit           pending;
    column_beat_t pending_beat;
    int           pending_stamp;
    bit           waiting;
    bit           active;
    bit           frame_ok;
    int           last_column;
    int           last_accepted_stamp;    // beat 0 of the last accepted column
    bit           core_held;
    int           release_stamp;
    int           release_edges;

    // assigner
    int           correction [LINES];
    bit [7:0]     memory [COLUMNS][LINES];
    bit           memory_written [COLUMNS];

    // counters
    int           drops;
    int           drops_extra;
    int           beats;
    int           beats_extra;
    int           frames;
    int           frames_extra;
    bit           status_unsure;

    // COUNT as the register shows it, behind the counters above
    count_t       shown;
    count_t       queued;                 // counts already in steps or shown
    count_step_t  steps [$];

    // statistics for the bench
    int           accepted_columns;
    int           dropped_columns;

    function new();
      lpe_config first;
      first = new();
      versions.push_back(first);
      error_count = 0;
      now = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        memory_written[c] = 1'b0;
        for (int j = 0; j < LINES; j++) memory[c][j] = '0;
      end
      core_held = 1'b1;
      release_stamp = -1000000;
      release_edges = RELEASE_EDGES;
      clear_core();
      accepted_columns = 0;
      dropped_columns = 0;
      record_history();
    endfunction

    function void fault(string text);
      $display("MODEL FAULT at cycle %0d: %s", now, text);
      error_count++;
    endfunction

    function lpe_config current();
      return versions[versions.size() - 1];
    endfunction

    function void clear_core();
      pending = 1'b0;
      last_accepted_stamp = -1000000;
      waiting = 1'b1;
      active = 1'b0;
      frame_ok = 1'b0;
      last_column = -1;
      for (int j = 0; j < LINES; j++) correction[j] = 0;
      drops = 0;
      drops_extra = 0;
      beats = 0;
      beats_extra = 0;
      frames = 0;
      frames_extra = 0;
      status_unsure = 1'b0;
      shown = '{0, 0, 0, 0};
      queued = '{0, 0, 0, 0};
      steps.delete();
    endfunction

    // COUNT STEPS
    function void queue_steps();
      count_step_t step;
      step.decided = now;
      step.due = now + DROPS_DELAY;
      step.change = '{drops - queued.drops, drops_extra - queued.drops_extra, 0, 0};
      if (step.change.drops != 0 || step.change.drops_extra != 0) steps.push_back(step);
      step.due = now + BEATS_DELAY;
      step.change = '{0, 0, beats - queued.beats, beats_extra - queued.beats_extra};
      if (step.change.beats != 0 || step.change.beats_extra != 0) steps.push_back(step);
      queued = '{drops, drops_extra, beats, beats_extra};
    endfunction

    function void apply_steps();
      int n;
      n = 0;
      while (n < steps.size()) begin
        if (steps[n].due <= now) begin
          shown.drops += steps[n].change.drops;
          shown.drops_extra += steps[n].change.drops_extra;
          shown.beats += steps[n].change.beats;
          shown.beats_extra += steps[n].change.beats_extra;
          steps.delete(n);
        end else begin
          n++;
        end
      end
    endfunction

    // A run change makes counts of an earlier tick unsure. They move to the extra counts in the
    // step that holds them, or in COUNT when the step is shown already. A tick's own counts are
    // queued at its end and need no move.
    function void move_to_extra(int decided, int drops_moved, int beats_moved);
      bit drops_done;
      bit beats_done;
      if (decided >= now) return;
      queued.drops -= drops_moved;
      queued.drops_extra += drops_moved;
      queued.beats -= beats_moved;
      queued.beats_extra += beats_moved;
      drops_done = (drops_moved == 0);
      beats_done = (beats_moved == 0);
      foreach (steps[n]) begin
        if (steps[n].decided == decided && !drops_done && steps[n].due == decided + DROPS_DELAY) begin
          steps[n].change.drops -= drops_moved;
          steps[n].change.drops_extra += drops_moved;
          drops_done = 1'b1;
        end else if (steps[n].decided == decided && !beats_done && steps[n].due == decided + BEATS_DELAY) begin
          steps[n].change.beats -= beats_moved;
          steps[n].change.beats_extra += beats_moved;
          beats_done = 1'b1;
        end
      end
      if (!drops_done) begin
        shown.drops -= drops_moved;
        shown.drops_extra += drops_moved;
      end
      if (!beats_done) begin
        shown.beats -= beats_moved;
        shown.beats_extra += beats_moved;
      end
    endfunction

    // HISTORY
    function void record_history();
      history_t entry;
      queue_steps();
      apply_steps();
      entry.stamp = now;
      entry.status = {frame_ok, active};
      entry.status_unsure = status_unsure;
      entry.drops = shown.drops;
      entry.drops_extra = shown.drops_extra;
      entry.beats = shown.beats;
      entry.beats_extra = shown.beats_extra;
      entry.frames = frames;
      entry.frames_extra = frames_extra;
      if (history.size() > 0) begin
        history_t last;
        last = history[history.size() - 1];
        if (last.status == entry.status && last.status_unsure == entry.status_unsure && last.drops == entry.drops
            && last.drops_extra == entry.drops_extra && last.beats == entry.beats
            && last.beats_extra == entry.beats_extra && last.frames == entry.frames
            && last.frames_extra == entry.frames_extra) return;
      end
      history.push_back(entry);
      while (history.size() > 2 && history[1].stamp < now - 400) void'(history.pop_front());
    endfunction

    // VERSIONS
    function int first_version(int stamp);
      int k;
      k = 0;
      for (int n = 0; n < versions.size(); n++) begin
        if (versions[n].committed && versions[n].end_stamp < stamp) k = n;
      end
      return k;
    endfunction

    function void run_at(int stamp, output bit run, output bit unsure);
      int k;
      k = 0;
      for (int n = 0; n < versions.size(); n++) begin
        if (versions[n].committed && versions[n].end_stamp <= stamp) k = n;
      end
      run = versions[k].run;
      unsure = 1'b0;
      for (int n = k + 1; n < versions.size(); n++) begin
        if (versions[n].run != run && versions[n].begin_stamp - RUN_WINDOW <= stamp) unsure = 1'b1;
      end
    endfunction

    function void prune_versions();
      while (versions.size() > 1 && versions[1].committed && versions[1].end_stamp < now - 4 * FLIGHT_CYCLES)
        void'(versions.pop_front());
    endfunction

    // A new version starts at its handshake, and columns in flight may use it from then on.
    function void open_version(lpe_config next);
      lpe_config previous;
      previous = current();
      versions.push_back(next);

      // output choices and assignment of the columns in flight
      foreach (recent[n]) begin
        lpe_expect entry;
        entry = recent[n];
        if (entry.stamp + FLIGHT_CYCLES >= next.begin_stamp) begin
          if (!previous.same_assignment(next)) begin
            lpe_assignment other;
            other = new();
            other.compute(next, entry.candidates, entry.from_memory, entry.memory_base, entry.correction_in);
            if (!other.same(entry.assignment))
              fault($sformatf("a register write overlaps column %0d and changes its assignment", entry.column));
          end
          if (!entry.add_output(next))
            fault($sformatf("column %0d uses a coefficient word that was never loaded", entry.column));
        end
      end

      // run changes reach back to the beats of the last few cycles
      if (previous.run != next.run) begin
        status_unsure = 1'b1;
        foreach (events[n]) begin
          if (events[n].stamp >= next.begin_stamp - RUN_WINDOW) begin
            if (previous.run && !next.run) make_unsure(n);
            if (!previous.run && next.run && events[n].start_column && events[n].waiting)
              fault("run is set while a frame_start column is in flight");
          end
        end
      end
      record_history();
    endfunction

    function void make_unsure(int n);
      if (events[n].accepted) begin
        lpe_expect entry;
        entry = events[n].entry;
        if (!entry.optional) begin
          entry.optional = 1'b1;
          drops -= entry.assignment.drops;
          drops_extra += entry.assignment.drops;
          move_to_extra(events[n].decided, entry.assignment.drops, 0);
          if (entry.column == 10'd1023) fault("run is cleared while column 1023 is in flight");
        end
      end
      if (events[n].beats_counted > 0) begin
        beats -= events[n].beats_counted;
        beats_extra += events[n].beats_counted;
        move_to_extra(events[n].decided, 0, events[n].beats_counted);
        events[n].beats_counted = 0;
      end
    endfunction

    // REGISTER ACCESS
    function bit [1:0] write_begin(int stamp, bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      lpe_config next;
      bit [11:0] word;
      now = stamp;
      word = {address[11:2], 2'b00};
      if (strobe != 4'hF) return RESP_SLVERR;
      next = current().copy();
      if (word == ADDR_CTRL) next.run = data[0];
      else if (word == ADDR_THRESH) next.thresh = data[7:0];
      else if (word == ADDR_GATE) next.gate = data[10:0];
      else if (word >= ADDR_LINE_ROW && word < ADDR_LINE_ROW + 32) next.line_row[(word - ADDR_LINE_ROW) >> 2] = data[10:0];
      else if (word >= ADDR_XMAP && word < ADDR_XMAP + 32) next.xmap[(word - ADDR_XMAP) >> 2] = data;
      else if (word >= ADDR_COEF) begin
        for (int k = 0; k < LANES; k++) next.coef[k][(word - ADDR_COEF) >> 2] = data;
        next.coef_loaded[(word - ADDR_COEF) >> 2] = 1'b1;
      end
      else return RESP_SLVERR;
      next.begin_stamp = stamp;
      next.end_stamp = 1000000000;
      next.committed = 1'b0;
      open_version(next);
      return RESP_OKAY;
    endfunction

    function void write_end(int stamp);
      lpe_config last;
      now = stamp;
      last = current();
      if (!last.committed) begin
        last.end_stamp = stamp;
        last.committed = 1'b1;
      end
      if (!last.run) stop_engine();
      prune_versions();
    endfunction

    // The engine clears active and frame_ok in every cycle with run at 0, with or without beats.
    function void stop_engine();
      active = 1'b0;
      frame_ok = 1'b0;
      waiting = 1'b1;
      status_unsure = 1'b0;
      record_history();
    endfunction

    // Expected data of a register that does not change with traffic.
    function bit [1:0] read_plain(bit [11:0] address, output bit [31:0] data);
      lpe_config cfg;
      bit [11:0] word;
      cfg = current();
      word = {address[11:2], 2'b00};
      data = '0;
      if (word == ADDR_ID) data = ID_VALUE;
      else if (word == ADDR_CTRL) data = {31'b0, cfg.run};
      else if (word == ADDR_THRESH) data = {24'b0, cfg.thresh};
      else if (word == ADDR_GATE) data = {21'b0, cfg.gate};
      else if (word >= ADDR_LINE_ROW && word < ADDR_LINE_ROW + 32) data = {21'b0, cfg.line_row[(word - ADDR_LINE_ROW) >> 2]};
      else if (word >= ADDR_XMAP && word < ADDR_XMAP + 32) data = cfg.xmap[(word - ADDR_XMAP) >> 2];
      else if (word >= ADDR_COEF) begin
        data = cfg.coef[0][(word - ADDR_COEF) >> 2];
        if (!cfg.coef_loaded[(word - ADDR_COEF) >> 2]) fault($sformatf("read of coefficient word %0d before it was loaded", (word - ADDR_COEF) >> 2));
      end
      else if (word == ADDR_STATUS || word == ADDR_COUNT || word == ADDR_FRAMES) data = '0;
      else return RESP_SLVERR;
      return RESP_OKAY;
    endfunction

    function bit is_sampled(bit [11:0] address);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      return word == ADDR_STATUS || word == ADDR_COUNT || word == ADDR_FRAMES;
    endfunction

    function bit history_matches(history_t h, bit [11:0] word, bit [31:0] data);
      if (word == ADDR_STATUS) begin
        if (data[31:2] != '0) return 1'b0;
        return h.status_unsure || data[1:0] == h.status;
      end
      if (word == ADDR_COUNT) begin
        int low;
        int high;
        low = (h.drops > COUNT_LIMIT) ? COUNT_LIMIT : h.drops;
        high = (h.drops + h.drops_extra > COUNT_LIMIT) ? COUNT_LIMIT : h.drops + h.drops_extra;
        if (int'(data[15:0]) < low || int'(data[15:0]) > high) return 1'b0;
        low = (h.beats > COUNT_LIMIT) ? COUNT_LIMIT : h.beats;
        high = (h.beats + h.beats_extra > COUNT_LIMIT) ? COUNT_LIMIT : h.beats + h.beats_extra;
        return int'(data[31:16]) >= low && int'(data[31:16]) <= high;
      end
      if (data[31:16] != '0) return 1'b0;
      for (int n = 0; n <= h.frames_extra; n++) begin
        if (data[15:0] == 16'(h.frames + n)) return 1'b1;
      end
      return 1'b0;
    endfunction

    // A sampled register may show any value that it held while the read was in progress.
    function bit read_sampled_ok(bit [11:0] address, int handshake_stamp, int response_stamp,
                                 bit [31:0] data, output string wanted);
      bit [11:0] word;
      int start;
      word = {address[11:2], 2'b00};
      start = handshake_stamp - STATUS_LAG;
      wanted = "";
      for (int n = 0; n < history.size(); n++) begin
        bit in_window;
        in_window = (history[n].stamp <= response_stamp)
                    && (history[n].stamp >= start || n == history.size() - 1 || history[n + 1].stamp > start);
        if (in_window) begin
          if (history_matches(history[n], word, data)) return 1'b1;
          if (word == ADDR_STATUS) wanted = {wanted, $sformatf(" %0d", history[n].status)};
          else if (word == ADDR_COUNT) wanted = {wanted, $sformatf(" drops %0d+%0d beats %0d+%0d", history[n].drops,
                                                                  history[n].drops_extra, history[n].beats, history[n].beats_extra)};
          else wanted = {wanted, $sformatf(" %0d+%0d", history[n].frames, history[n].frames_extra)};
        end
      end
      return 1'b0;
    endfunction

    // Every value that a read of a sampled register in this window accepts, found by asking the
    // check itself over the span of the whole history, for the bench's trace.
    function string accepted_values(bit [11:0] address, int handshake_stamp, int response_stamp);
      bit [11:0] word;
      int drops_low;
      int drops_high;
      int beats_low;
      int beats_high;
      int frames_low;
      int frames_high;
      string text;
      string unused;
      word = {address[11:2], 2'b00};
      drops_low = COUNT_LIMIT;
      drops_high = 0;
      beats_low = COUNT_LIMIT;
      beats_high = 0;
      frames_low = 65535;
      frames_high = 0;
      foreach (history[n]) begin
        if (history[n].drops < drops_low) drops_low = history[n].drops;
        if (history[n].drops + history[n].drops_extra > drops_high) drops_high = history[n].drops + history[n].drops_extra;
        if (history[n].beats < beats_low) beats_low = history[n].beats;
        if (history[n].beats + history[n].beats_extra > beats_high) beats_high = history[n].beats + history[n].beats_extra;
        if (history[n].frames < frames_low) frames_low = history[n].frames;
        if (history[n].frames + history[n].frames_extra > frames_high) frames_high = history[n].frames + history[n].frames_extra;
      end
      drops_low = int'(clamp(drops_low - 1, 0, COUNT_LIMIT));
      drops_high = int'(clamp(drops_high + 1, 0, COUNT_LIMIT));
      beats_low = int'(clamp(beats_low - 1, 0, COUNT_LIMIT));
      beats_high = int'(clamp(beats_high + 1, 0, COUNT_LIMIT));
      text = "";
      if (word == ADDR_STATUS) begin
        for (int value = 0; value < 4; value++) begin
          if (read_sampled_ok(address, handshake_stamp, response_stamp, 32'(value), unused)) text = {text, $sformatf(" %0d", value)};
        end
      end else if (word == ADDR_COUNT) begin
        for (int d = drops_low; d <= drops_high; d++) begin
          int first;
          first = -1;
          for (int b = beats_low; b <= beats_high + 1; b++) begin
            bit accepted;
            accepted = (b <= beats_high) && read_sampled_ok(address, handshake_stamp, response_stamp, {16'(b), 16'(d)}, unused);
            if (accepted && first < 0) first = b;
            if (!accepted && first >= 0) begin
              text = {text, $sformatf(" %0d:%0d-%0d", d, first, b - 1)};
              first = -1;
            end
          end
        end
      end else begin
        for (int value = frames_low - 1; value <= frames_high + 1; value++) begin
          if (read_sampled_ok(address, handshake_stamp, response_stamp, 32'(16'(value)), unused)) text = {text, $sformatf(" %0d", 16'(value))};
        end
      end
      return text;
    endfunction

    // RESETS
    function void core_reset(int stamp);
      now = stamp;
      foreach (expected[n]) begin
        for (int b = 0; b < 2; b++) begin
          if (expected[n].stamp + PROFILE_DELAY + b >= stamp) expected[n].due[b] = 1'b0;
        end
      end
      while (expected.size() > 0 && !expected[expected.size() - 1].due[0] && !expected[expected.size() - 1].due[1])
        void'(expected.pop_back());
      recent.delete();
      events.delete();
      clear_core();
      core_held = 1'b1;
      record_history();
    endfunction

    // The release comes just after a clk_core edge. Beats sampled at the next RELEASE_EDGES edges
    // still meet the reset, and test mode bypasses the synchronizer.
    function void core_release(int stamp, bit bypass);
      now = stamp;
      core_held = 1'b0;
      release_stamp = stamp;
      release_edges = bypass ? 0 : RELEASE_EDGES;
    endfunction

    function void cfg_reset(int stamp);
      lpe_config next;
      now = stamp;
      if (!current().committed) fault("a register write is pending at the configuration reset");
      next = current().copy();
      next.reset_registers();
      next.begin_stamp = stamp;
      next.end_stamp = stamp;
      next.committed = 1'b1;
      open_version(next);
      stop_engine();
      prune_versions();
    endfunction

    // INPUT STAGE
    function void count_beats(int stamp, int count, output int counted);
      bit run;
      bit unsure;
      counted = 0;
      run_at(stamp, run, unsure);
      if (waiting || (!run && !unsure)) return;
      if (unsure) begin
        beats_extra += count;
      end else begin
        beats += count;
        counted = count;
      end
    endfunction

    function void note_event(int stamp, bit accepted, bit start_column, bit was_waiting, int counted, lpe_expect entry);
      input_event_t event_record;
      event_record.stamp = stamp;
      event_record.accepted = accepted;
      event_record.start_column = start_column;
      event_record.waiting = was_waiting;
      event_record.beats_counted = counted;
      event_record.decided = now;
      event_record.entry = entry;
      events.push_back(event_record);
      while (events.size() > 0 && events[0].stamp < now - 4 * FLIGHT_CYCLES) void'(events.pop_front());
    endfunction

    function void drop_beat(int stamp);
      int counted;
      count_beats(stamp, 1, counted);
      note_event(stamp, 1'b0, 1'b0, waiting, counted, null);
    endfunction

    // A beat 0 seen with run cleared stops the engine.
    function void beat0_run_effect(int stamp, output bit run, output bit unsure);
      run_at(stamp, run, unsure);
      if (!unsure) status_unsure = 1'b0;
      if (!run && !unsure) begin
        active = 1'b0;
        frame_ok = 1'b0;
        waiting = 1'b1;
      end
    endfunction

    function void tick(int stamp, bit valid, column_beat_t data);
      now = stamp;
      if (core_held || stamp < release_stamp + release_edges) begin
        pending = 1'b0;
        record_history();
        return;
      end

      if (pending) begin
        pending = 1'b0;
        if (valid && data.beat && data.frame_start == pending_beat.frame_start && data.column == pending_beat.column) begin
          take_column(pending_stamp, pending_beat, data);
          record_history();
          return;
        end
        begin
          bit run;
          bit unsure;
          beat0_run_effect(pending_stamp, run, unsure);
        end
        drop_beat(pending_stamp);
        if (valid && data.beat) begin
          drop_beat(stamp);
          record_history();
          return;
        end
      end else if (valid && data.beat) begin
        drop_beat(stamp);
        record_history();
        return;
      end

      if (valid && !data.beat) begin
        pending = 1'b1;
        pending_beat = data;
        pending_stamp = stamp;
      end
      record_history();
    endfunction

    function void take_column(int stamp, column_beat_t first, column_beat_t second);
      bit run;
      bit unsure;
      bit start_column;
      bit was_waiting;
      bit accept;
      int counted;

      beat0_run_effect(stamp, run, unsure);
      start_column = first.frame_start && first.column == 0;
      was_waiting = waiting;
      counted = 0;

      // the engine is stopped or waits for its first frame_start
      if (!run && !unsure) begin
        dropped_columns++;
        note_event(stamp, 1'b0, start_column, was_waiting, 0, null);
        return;
      end
      if (unsure && !run) begin
        if (waiting && start_column) fault("a frame_start column meets a change of run");
        dropped_columns++;
        note_event(stamp, 1'b0, start_column, was_waiting, 0, null);
        return;
      end
      if (waiting && !start_column) begin
        dropped_columns++;
        note_event(stamp, 1'b0, start_column, was_waiting, 0, null);
        return;
      end

      // At three lanes a column needs three cycles, so a beat 0 sooner after the last accepted one
      // is dropped with its beat 1. At four lanes no pair can come sooner than two cycles.
      if (stamp - last_accepted_stamp < COLUMN_CYCLES) begin
        count_beats(stamp, 2, counted);
        dropped_columns++;
        note_event(stamp, 1'b0, start_column, was_waiting, counted, null);
        return;
      end

      // column index rules
      if (first.frame_start) accept = (first.column == 0);
      else accept = (last_column >= 0 && int'(first.column) == last_column + 1);
      if (!accept) begin
        count_beats(stamp, 2, counted);
        dropped_columns++;
        note_event(stamp, 1'b0, start_column, was_waiting, counted, null);
        return;
      end

      begin
        lpe_expect entry;
        last_accepted_stamp = stamp;
        entry = assign_column(stamp, first, second, unsure);
        note_event(stamp, 1'b1, start_column, was_waiting, 0, entry);
        if (unsure) begin
          int n;
          n = events.size() - 1;
          make_unsure(n);
        end
      end
    endfunction

    function lpe_expect assign_column(int stamp, column_beat_t first, column_beat_t second, bit unsure);
      lpe_expect entry;
      lpe_config cfg;
      int k;
      int column;

      column = int'(first.column);
      entry = new();
      entry.stamp = stamp;
      entry.frame_start = first.frame_start;
      entry.column = first.column;
      for (int i = 0; i < 4; i++) begin
        entry.candidates[i] = first.candidates[i];
        entry.candidates[4 + i] = second.candidates[i];
      end

      // frame state
      if (first.frame_start) begin
        waiting = 1'b0;
        active = 1'b1;
        for (int j = 0; j < LINES; j++) correction[j] = 0;
      end
      last_column = column;
      entry.from_memory = frame_ok;
      for (int j = 0; j < LINES; j++) begin
        entry.correction_in[j] = correction[j];
        entry.memory_base[j] = 8 * int'(memory[column][j]);
      end
      if (frame_ok && !memory_written[column]) fault($sformatf("column %0d reads rows that were never written", column));

      // assignment under every version the column may see
      k = first_version(stamp);
      cfg = versions[k];
      entry.assignment = new();
      entry.assignment.compute(cfg, entry.candidates, entry.from_memory, entry.memory_base, entry.correction_in);
      for (int n = k + 1; n < versions.size(); n++) begin
        if (!versions[n].same_assignment(cfg)) begin
          lpe_assignment other;
          other = new();
          other.compute(versions[n], entry.candidates, entry.from_memory, entry.memory_base, entry.correction_in);
          if (!other.same(entry.assignment))
            fault($sformatf("a register write overlaps column %0d and changes its assignment", column));
        end
      end

      // corrections and write-back
      for (int j = 0; j < LINES; j++) begin
        correction[j] = entry.assignment.correction[j];
        if (correction[j] < -2048 || correction[j] > 2047) fault("correction outside 12 bits");
        memory[column][j] = 8'(entry.assignment.written[j] >> 3);
      end
      memory_written[column] = 1'b1;
      drops += entry.assignment.drops;

      // fit
      for (int j = 0; j < LINES; j++) begin
        entry.fine[j] = 0;
        entry.peak[j] = '0;
        if (entry.assignment.found[j]) begin
          candidate_t c;
          c = entry.candidates[entry.assignment.winner[j]];
          entry.fine[j] = fine_row(int'(c.row), fit_offset(int'(c.minus), int'(c.peak), int'(c.plus)));
          entry.peak[j] = c.peak;
        end
      end

      // calibration under every version the column may see
      for (int n = k; n < versions.size(); n++) begin
        if (!entry.add_output(versions[n]))
          fault($sformatf("column %0d uses a coefficient word that was never loaded", column));
      end

      // frame end
      if (column == COLUMNS - 1) begin
        if (unsure) frames_extra++;
        else frames++;
        frame_ok = 1'b1;
      end

      accepted_columns++;
      expected.push_back(entry);
      recent.push_back(entry);
      while (recent.size() > 0 && recent[0].stamp < stamp - 4 * FLIGHT_CYCLES) void'(recent.pop_front());
      return entry;
    endfunction
  endclass

endpackage
