// Stimulus generation for the top-level testbench.
package lpe_stimulus_pkg;
  import lpe_model_pkg::*;

  // RANDOM NUMBERS
  // Own generator, so that a seed draws the same numbers in every simulator.
  class lpe_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ 32'(seed * 32'h0101_0101);
      if (state == 0) state = 32'h1;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // AXI4-LITE COMMAND
  class axi_command;
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        address_delay;   // cfg cycles before awvalid or arvalid
    int        data_delay;      // cfg cycles before wvalid
    int        ready_delay;     // cfg cycles of response before bready or rready, -1 for early ready
    bit        check;
    bit [1:0]  expect_resp;
    bit [31:0] expect_data;
    bit [1:0]  resp;
    bit [31:0] read_data;
    int        offer_count;
    int        handshake_cfg;
    int        handshake_stamp;
    int        response_cfg;
    int        response_seen;
    bit        taken;
    bit        answered;
    bit        done;
    bit        core_reset_seen;

    function new(bit is_write, bit [11:0] where, bit [31:0] value, bit [3:0] strobes);
      write = is_write;
      address = where;
      data = value;
      strobe = strobes;
      address_delay = 0;
      data_delay = 0;
      ready_delay = -1;
      check = 1'b1;
      expect_resp = RESP_OKAY;
      expect_data = '0;
      resp = '0;
      read_data = '0;
      offer_count = 0;
      handshake_cfg = -1;
      handshake_stamp = -1;
      response_cfg = -1;
      response_seen = 0;
      taken = 1'b0;
      answered = 1'b0;
      done = 1'b0;
      core_reset_seen = 1'b0;
    endfunction
  endclass

  // SAMPLES OF ONE PEAK
  function automatic candidate_t make_peak(lpe_random rng, int row, int peak_low, int peak_high);
    candidate_t c;
    int peak;
    peak = rng.range(peak_low, peak_high);
    c.valid = 1'b1;
    c.row = 11'(row);
    c.peak = 8'(peak);
    c.minus = 8'(peak * rng.range(15, 100) / 100);
    c.plus = 8'(peak * rng.range(15, 100) / 100);
    return c;
  endfunction

  function automatic candidate_t make_samples(int row, int minus, int peak, int plus);
    candidate_t c;
    c.valid = 1'b1;
    c.row = 11'(row);
    c.minus = 8'(minus);
    c.peak = 8'(peak);
    c.plus = 8'(plus);
    return c;
  endfunction

  // An empty slot carries random fields, which the engine must ignore.
  function automatic candidate_t empty_slot(lpe_random rng);
    candidate_t c;
    bit [31:0] low;
    bit [31:0] high;
    low = rng.next();
    high = rng.next();
    c = candidate_t'({high[3:0], low});
    c.valid = 1'b0;
    return c;
  endfunction

  // Sorts by row, keeps at most eight, fills the rest with empty slots.
  function automatic void pack_candidates(lpe_random rng, candidate_t found [$], output candidate_t slots [LINES]);
    found.sort() with (item.row);
    for (int i = 0; i < LINES; i++) begin
      if (i < found.size()) slots[i] = found[i];
      else slots[i] = empty_slot(rng);
    end
  endfunction

  function automatic void make_beats(bit frame_start, int column, candidate_t slots [LINES], bit [3:0] reserved0,
                                     bit [3:0] reserved1, output column_beat_t first, output column_beat_t second);
    first.frame_start = frame_start;
    first.beat = 1'b0;
    first.column = 10'(column);
    first.reserved = reserved0;
    second.frame_start = frame_start;
    second.beat = 1'b1;
    second.column = 10'(column);
    second.reserved = reserved1;
    for (int k = 0; k < 4; k++) begin
      first.candidates[k] = slots[k];
      second.candidates[k] = slots[4 + k];
    end
  endfunction

  // LASER SCENE
  // Eight sheets over a surface with a moving bump, a tilt and a drift between frames.
  class lpe_scene;
    int nominal [LINES];
    int gain [LINES];             // eighths of a row per row of height
    bit lit [LINES];
    int dark_first [LINES];
    int dark_last [LINES];
    int dark_frame [LINES];       // -1 for every frame
    int bump_center;
    int bump_speed;               // columns a frame
    int bump_height;
    int bump_width;
    int tilt;                     // rows over the whole frame
    int drift;                    // rows a frame
    int peak_low;
    int peak_high;
    int weak_peak;                // peak of a candidate below the threshold
    int weak_percent;
    int flat_percent;
    int double_percent;
    int noise_percent;
    int noise_peak_low;

    function new();
      for (int j = 0; j < LINES; j++) begin
        nominal[j] = 128 + 256 * j;
        gain[j] = 8;
        lit[j] = 1'b1;
        dark_first[j] = 1;
        dark_last[j] = 0;
        dark_frame[j] = -1;
      end
      bump_center = 300;
      bump_speed = 150;
      bump_height = 24;
      bump_width = 90;
      tilt = 30;
      drift = 2;
      peak_low = 60;
      peak_high = 250;
      weak_peak = 10;
      weak_percent = 0;
      flat_percent = 0;
      double_percent = 0;
      noise_percent = 0;
      noise_peak_low = 20;
    endfunction

    function int height(int frame, int column);
      int center;
      int distance;
      int value;
      center = bump_center + bump_speed * frame;
      distance = (column > center) ? column - center : center - column;
      value = tilt * column / 1024 + drift * frame;
      if (distance < bump_width) value += bump_height * (bump_width - distance) / bump_width;
      return value;
    endfunction

    function int sheet_row(int j, int frame, int column);
      return nominal[j] + height(frame, column) * gain[j] / 8;
    endfunction

    function bit is_dark(int j, int frame, int column);
      if (!lit[j]) return 1'b1;
      if (dark_frame[j] >= 0 && dark_frame[j] != frame) return 1'b0;
      return column >= dark_first[j] && column <= dark_last[j];
    endfunction

    function void make_column(lpe_random rng, int frame, int column, output candidate_t slots [LINES]);
      candidate_t found [$];
      for (int j = 0; j < LINES; j++) begin
        int row;
        row = sheet_row(j, frame, column);
        if (!is_dark(j, frame, column) && row >= 1 && row <= 2046) begin
          candidate_t c;
          c = make_peak(rng, row, peak_low, peak_high);
          if (rng.chance(weak_percent)) c.peak = 8'(rng.range(0, weak_peak));
          if (c.peak < c.minus) c.minus = c.peak;
          if (c.peak < c.plus) c.plus = c.peak;
          if (rng.chance(flat_percent)) begin
            c.minus = c.peak + 8'(rng.range(1, 40));
            if (c.minus < c.peak) c.minus = 8'hFF;
          end
          found.push_back(c);
          if (rng.chance(double_percent) && row + 12 <= 2046) found.push_back(make_peak(rng, row + rng.range(6, 12), peak_low, peak_high));
        end
      end
      if (rng.chance(noise_percent)) found.push_back(make_peak(rng, rng.range(1, 2046), noise_peak_low, noise_peak_low + 60));
      while (found.size() > LINES) found.delete(rng.below(found.size()));
      pack_candidates(rng, found, slots);
    endfunction
  endclass

endpackage
