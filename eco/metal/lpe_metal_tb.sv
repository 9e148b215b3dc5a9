// Testbench of the PREDICT register and nominal prediction (release 1.4).
`timescale 1ns/1ps

module lpe_metal_tb;
  import lpe_model_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns;
  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;
  int   cycle;
  int   cfg_cycle;

  // DUT PORTS
  logic         col_valid;
  logic [159:0] col_data;
  wire          prof_valid;
  wire  [175:0] prof_data;
  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  logic [11:0]  s_axil_araddr;
  wire          s_axil_rvalid;
  logic         s_axil_rready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  lpe_top dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .col_valid      (col_valid),
    .col_data       (col_data),
    .prof_valid     (prof_valid),
    .prof_data      (prof_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RANDOM NUMBERS
  class metal_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h2545_F491 ^ 32'(seed * 32'h0001_0003);
      if (state == 0) state = 32'h1;
      repeat (6) void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // AXI4-LITE ACCESS
  class axi_access;
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit [1:0]  expect_resp;
    bit [31:0] expect_data;
    bit [1:0]  resp;
    bit [31:0] read_data;
    int        offered;
    int        waited;
    int        handshake_cfg;
    int        handshake_stamp;
    bit        taken;
    bit        done;

    function new(bit is_write, bit [11:0] where, bit [31:0] value, bit [3:0] strobes);
      write = is_write;
      address = where;
      data = value;
      strobe = strobes;
      offered = 0;
      waited = 0;
      handshake_cfg = -1;
      handshake_stamp = -1;
      taken = 1'b0;
      done = 1'b0;
    endfunction
  endclass

  // BENCH STATE
  lpe_model    model;
  metal_random rng;
  metal_random junk;
  string       test_name;
  int          seed;
  int          mismatches;
  int          model_faults;              // from the models of earlier sessions
  bit          checking;
  int          watchdog_cycles;
  int          session_cycle;             // cycle at which the session started

  bit [161:0]  stream [$];               // {broken, valid, beat}
  int          driven_frames;             // frame_start beats 0 driven so far
  int          driven_column;
  int          broken_columns;            // columns driven to be dropped
  metal_random breaker;
  int          broken_percent;

  axi_access   access;
  axi_access   access_queue [$];

  int          core_release_cfg;
  int          cfg_release_cfg;

  // profile beats seen, by output frame
  int          output_frame;
  int          found_points [int];
  int          output_columns [int];
  bit [COLUMNS-1:0] line_columns [int];   // by output frame and line, FRAME * LINES + j
  bit [COLUMNS-1:0] left_columns [int];

  // scene
  int          nominal_row [LINES];
  int          frame_shift [int];         // rows added to every line in a frame
  int          frame_step [int];          // rows added from column 1 on
  int          ramp_rows;                 // rows added from column 0 to column 1023
  int          dark_percent;

  // CLOCK GENERATION
  // clk_cfg toggles on every clk_core rising edge, so that their rising edges coincide.
  initial begin
    period_ns = 13.02;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    cycle = 0;
    cfg_cycle = 0;
    forever begin
      #(period_ns / 2.0);
      {clk_core, clk_cfg} = {1'b1, ~clk_cfg};
      cycle = cycle + 1;
      if (clk_cfg) cfg_cycle = cfg_cycle + 1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // MISMATCH REPORTS
  function automatic void report(string text);
    mismatches++;
    if (mismatches <= 25) $display("MISMATCH cycle %0d cfg %0d: %s", cycle, cfg_cycle, text);
  endfunction

  function automatic string describe_beat(profile_beat_t beat);
    string text;
    text = $sformatf("fs %0d beat %0d col %0d |", beat.frame_start, beat.beat, beat.column);
    for (int k = 0; k < 4; k++)
      text = {text, $sformatf(" [v%0d z%0d x%0d p%0d]", beat.points[k].valid, beat.points[k].z, beat.points[k].x, beat.points[k].peak)};
    return text;
  endfunction

  // PROFILE CHECK
  function automatic void count_beat();
    profile_beat_t actual;
    actual = prof_data;
    if (actual.frame_start && !actual.beat) begin
      output_frame++;
      found_points[output_frame] = 0;
      output_columns[output_frame] = 0;
    end
    if (output_frame < 0) return;
    for (int k = 0; k < 4; k++) begin
      int key;
      key = output_frame * LINES + 4 * int'(actual.beat) + k;
      if (!line_columns.exists(key)) line_columns[key] = '0;
      if (actual.points[k].valid) begin
        found_points[output_frame]++;
        line_columns[key][actual.column] = 1'b1;
      end
    end
    if (!left_columns.exists(output_frame)) left_columns[output_frame] = '0;
    if (actual.beat) begin
      output_columns[output_frame]++;
      left_columns[output_frame][actual.column] = 1'b1;
    end
  endfunction

  function automatic void check_beat(lpe_expect entry, int beat);
    profile_beat_t actual;
    string why;
    entry.due[beat] = 1'b0;
    if (prof_valid !== 1'b1) begin
      if (beat == 0 && entry.optional && prof_valid === 1'b0 && prof_data === '0) begin
        entry.due[1] = 1'b0;
        return;
      end
      report($sformatf("profile beat %0d of column %0d missing", beat, entry.column));
      return;
    end
    if ($isunknown(prof_data)) begin
      report($sformatf("profile beat %0d of column %0d has unknown bits", beat, entry.column));
      return;
    end
    count_beat();
    actual = prof_data;
    why = entry.compare(beat, actual);
    if (why != "") begin
      report($sformatf("profile beat %0d of column %0d (in at cycle %0d): %s", beat, entry.column, entry.stamp, why));
      if (mismatches <= 25) begin
        $display("  expected %s", describe_beat(entry.live_choice().first_choice(beat)));
        $display("  actual   %s", describe_beat(actual));
      end
    end
  endfunction

  function automatic void check_profile();
    bit due_now;
    if (!checking) return;
    while (model.expected.size() > 0 && !model.expected[0].due[0] && !model.expected[0].due[1])
      void'(model.expected.pop_front());
    due_now = 1'b0;
    if (model.expected.size() > 0) begin
      lpe_expect entry;
      entry = model.expected[0];
      for (int b = 0; b < 2; b++) begin
        if (entry.due[b] && entry.stamp + PROFILE_DELAY + b < cycle) begin
          report($sformatf("profile beat %0d of column %0d passed unchecked", b, entry.column));
          entry.due[b] = 1'b0;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (!due_now && entry.due[b] && entry.stamp + PROFILE_DELAY + b == cycle) begin
          due_now = 1'b1;
          check_beat(entry, b);
        end
      end
    end
    if (!due_now && (prof_valid !== 1'b0 || prof_data !== '0))
      report($sformatf("profile output not idle: prof_valid %b data %h", prof_valid, prof_data));
  endfunction

  // COLUMN STREAM
  function automatic candidate_t make_peak(int row);
    candidate_t c;
    int peak;
    peak = rng.range(80, 240);
    c.valid = 1'b1;
    c.row = 11'(row);
    c.peak = 8'(peak);
    c.minus = 8'(peak * rng.range(30, 95) / 100);
    c.plus = 8'(peak * rng.range(30, 95) / 100);
    return c;
  endfunction

  function automatic int sheet_row(int j, int frame, int column);
    int shift;
    shift = frame_shift.exists(frame) ? frame_shift[frame] : 0;
    if (column > 0 && frame_step.exists(frame)) shift += frame_step[frame];
    return nominal_row[j] + shift + ramp_rows * column / (COLUMNS - 1);
  endfunction

  function automatic void make_column(int frame, int column, bit frame_start, output column_beat_t first,
                                     output column_beat_t second);
    candidate_t slots [LINES];
    int count;
    count = 0;
    for (int j = 0; j < LINES; j++) begin
      int row;
      row = sheet_row(j, frame, column);
      if (!rng.chance(dark_percent) && row >= 1 && row <= ROW_LIMIT - 1) begin
        slots[count] = make_peak(row);
        count++;
      end
    end
    for (int i = count; i < LINES; i++) begin
      bit [31:0] low;
      bit [31:0] high;
      low = junk.next();
      high = junk.next();
      slots[i] = candidate_t'({high[3:0], low});
      slots[i].valid = 1'b0;
    end
    first = '0;
    second = '0;
    first.frame_start = frame_start;
    first.column = 10'(column);
    second.frame_start = frame_start;
    second.beat = 1'b1;
    second.column = 10'(column);
    for (int k = 0; k < 4; k++) begin
      first.candidates[k] = slots[k];
      second.candidates[k] = slots[4 + k];
    end
  endfunction

  // The lane count comes from the model's package (LPE_LANES). At three lanes an idle cycle
  // follows every column, since a beat 0 sooner than three cycles after the last accepted one is
  // dropped.
  function automatic void push_column(int frame, int column, bit frame_start);
    column_beat_t first;
    column_beat_t second;
    make_column(frame, column, frame_start, first, second);
    stream.push_back({2'b01, first});
    stream.push_back({2'b01, second});
    push_idle(COLUMN_CYCLES - 2);
  endfunction

  // BROKEN COLUMNS
  // A frame_start beat 0 that passes its own checks but never pairs with a beat 1. Every kind is
  // dropped, and the running frame goes on at its next column.
  typedef enum int {
    STRAY_IDLE,                           // beat 0 alone, then an idle cycle
    STRAY_NEXT,                           // beat 0 alone, then the next column's beat 0
    OTHER_COLUMN,                         // beat 1 carries another column
    OTHER_START                           // beat 1 carries frame_start 0
  } broken_kind_t;

  function automatic void push_broken(int frame, broken_kind_t kind);
    column_beat_t first;
    column_beat_t second;
    make_column(frame, 0, 1'b1, first, second);
    stream.push_back({2'b11, first});
    broken_columns++;
    case (kind)
      STRAY_IDLE: stream.push_back('0);
      OTHER_COLUMN: begin
        second.column = 10'(rng.range(1, COLUMNS - 1));
        stream.push_back({2'b11, second});
      end
      OTHER_START: begin
        second.frame_start = 1'b0;
        stream.push_back({2'b11, second});
      end
      default: ;
    endcase
  endfunction

  function automatic void push_frame(int frame, int first, int last);
    for (int column = first; column <= last; column++) push_column(frame, column, column == 0);
  endfunction

  function automatic void push_idle(int count);
    repeat (count) stream.push_back('0);
  endfunction

  function automatic void drive_stream();
    bit [161:0] item;
    column_beat_t data;
    item = '0;
    if (stream.size() > 0) item = stream.pop_front();
    data = item[159:0];
    if (!item[160]) data = {junk.next(), junk.next(), junk.next(), junk.next(), junk.next()};
    col_valid = item[160];
    col_data = data;
    if (item[160] && !item[161] && !data.beat) begin
      driven_column = int'(data.column);
      if (data.frame_start) driven_frames++;
    end
    model.tick(cycle, item[160], data);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic settle();
    while (stream.size() > 0) @(posedge clk_core);
    wait_cycles(FLIGHT_CYCLES + 4);
  endtask

  // Waits until beat 0 of the given column of the given frame (counted from 1) has been driven.
  task automatic wait_column(int frames, int column);
    while (driven_frames < frames || (driven_frames == frames && driven_column < column)) @(posedge clk_core);
  endtask

  // AXI MASTER
  // One access at a time. Drive a quarter into the clk_cfg cycle, sample three quarters in.
  function automatic void axi_drive();
    if (access == null && access_queue.size() > 0) access = access_queue.pop_front();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_awaddr = 12'(junk.next());
    s_axil_araddr = 12'(junk.next());
    s_axil_wdata = junk.next();
    s_axil_wstrb = 4'(junk.next());
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    if (access == null) return;
    if (!access.taken) begin
      if (access.write) begin
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_awaddr = access.address;
        s_axil_wdata = access.data;
        s_axil_wstrb = access.strobe;
      end else begin
        s_axil_arvalid = 1'b1;
        s_axil_araddr = access.address;
      end
    end else begin
      s_axil_bready = access.write;
      s_axil_rready = !access.write;
    end
  endfunction

  function automatic void axi_sample();
    if (access == null) return;
    if (!access.taken) begin
      access.offered++;
      if (access.offered > 200) begin
        $display("BENCH FAIL: access to %h offered for 200 clk_cfg cycles", access.address);
        $error("access to %h never taken", access.address);
        $finish;
      end
      if (access.write && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
        access.taken = 1'b1;
        access.handshake_cfg = cfg_cycle;
        access.handshake_stamp = cycle;
        access.expect_resp = model.write_begin(cycle, access.address, access.data, access.strobe);
      end else if (!access.write && s_axil_arready === 1'b1) begin
        access.taken = 1'b1;
        access.handshake_cfg = cfg_cycle;
        access.handshake_stamp = cycle;
        access.expect_resp = model.read_plain(access.address, access.expect_data);
      end
      return;
    end

    access.waited++;
    if (access.waited > 400) begin
      $display("BENCH FAIL: access to %h never answered", access.address);
      $error("access to %h never answered", access.address);
      $finish;
    end
    if (access.write && s_axil_bvalid === 1'b1) begin
      access.resp = s_axil_bresp;
      model.write_end(cycle);
      if (s_axil_bresp !== access.expect_resp)
        report($sformatf("bresp %0d for write of %h to %h strobe %b, expected %0d", s_axil_bresp, access.data,
                         access.address, access.strobe, access.expect_resp));
      access.done = 1'b1;
      access = null;
    end else if (!access.write && s_axil_rvalid === 1'b1) begin
      string wanted;
      access.resp = s_axil_rresp;
      access.read_data = s_axil_rdata;
      if ($isunknown({s_axil_rresp, s_axil_rdata})) begin
        report($sformatf("read of %h returned unknown bits", access.address));
      end else if (model.is_sampled(access.address)) begin
        if (s_axil_rresp !== RESP_OKAY) report($sformatf("rresp %0d for read of %h", s_axil_rresp, access.address));
        if (!model.read_sampled_ok(access.address, access.handshake_stamp, cycle, s_axil_rdata, wanted))
          report($sformatf("read of %h gave %h, model held%s", access.address, s_axil_rdata, wanted));
      end else if (s_axil_rresp !== access.expect_resp || s_axil_rdata !== access.expect_data) begin
        report($sformatf("read of %h gave %h resp %0d, expected %h resp %0d", access.address, s_axil_rdata,
                         s_axil_rresp, access.expect_data, access.expect_resp));
      end
      access.done = 1'b1;
      access = null;
    end
  endfunction

  function automatic axi_access post_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axi_access command;
    command = new(1'b1, address, data, strobe);
    access_queue.push_back(command);
    return command;
  endfunction

  function automatic axi_access post_read(bit [11:0] address);
    axi_access command;
    command = new(1'b0, address, '0, 4'h0);
    access_queue.push_back(command);
    return command;
  endfunction

  task automatic wait_done(axi_access command);
    while (!command.done) @(posedge clk_core);
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axi_access command;
    command = post_write(address, data, strobe);
    wait_done(command);
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data);
    axi_access command;
    command = post_read(address);
    wait_done(command);
    data = command.read_data;
  endtask

  // Checks a write response and a read-back against values that the test states itself.
  task automatic write_expect(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, bit [1:0] resp, string what);
    axi_access command;
    command = post_write(address, data, strobe);
    wait_done(command);
    if (command.resp !== resp) report($sformatf("%s: bresp %0d, expected %0d", what, command.resp, resp));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] wanted, string what);
    axi_access command;
    command = post_read(address);
    wait_done(command);
    if (command.resp !== RESP_OKAY || command.read_data !== wanted)
      report($sformatf("%s: read %h resp %0d, expected %h resp 0", what, command.read_data, command.resp, wanted));
  endtask

  // MAIN CLOCK PROCESS
  always @(negedge clk_core) begin
    check_profile();
    if (clk_cfg) axi_drive();
    else if (checking) axi_sample();
    drive_stream();
    if (cycle >= watchdog_cycles) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $error("watchdog");
      $finish;
    end
    if (mismatches >= 60) begin
      $display("BENCH FAIL: %0d mismatches, stopped early", mismatches);
      $error("%0d mismatches", mismatches);
      $finish;
    end
  end

  // RESETS
  // Each reset edge is placed 1 ns after a clk_cfg rising edge.
  task automatic to_cfg_edge();
    @(posedge clk_cfg);
    #1;
  endtask

  task automatic core_reset_pulse(int cfg_cycles);
    to_cfg_edge();
    rst_core_n = 1'b0;
    model.core_reset(cycle);
    repeat (cfg_cycles) @(posedge clk_cfg);
    #1;
    rst_core_n = 1'b1;
    core_release_cfg = cfg_cycle;
    model.core_release(cycle, 1'b0);
  endtask

  task automatic cfg_reset_pulse(int cfg_cycles);
    to_cfg_edge();
    rst_cfg_n = 1'b0;
    model.cfg_reset(cycle);
    repeat (cfg_cycles) @(posedge clk_cfg);
    #1;
    rst_cfg_n = 1'b1;
    cfg_release_cfg = cfg_cycle;
  endtask

  task automatic start_bench();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (2) @(posedge clk_cfg);
    checking = 1'b1;
    repeat (2) @(posedge clk_cfg);
    #1;
    rst_cfg_n = 1'b1;
    cfg_release_cfg = cfg_cycle;
    rst_core_n = 1'b1;
    core_release_cfg = cfg_cycle;
    model.core_release(cycle, 1'b0);
  endtask

  // CONFIGURATION
  function automatic bit [31:0] table_word(int address);
    int line;
    int segment;
    int c2;
    int c1;
    int c0;
    line = address >> 6;
    segment = address & 63;
    c0 = 300 + 180 * line + 3 * segment + rng.range(-20, 20);
    c1 = 700 - 40 * line + rng.range(-30, 30);
    c2 = -60 + 9 * line + (segment % 11) + rng.range(-8, 8);
    return {9'(c2), 11'(c1), 12'(c0)};
  endfunction

  task automatic configure(int thresh, int gate);
    for (int j = 0; j < LINES; j++) begin
      axi_write(ADDR_LINE_ROW + 12'(4 * j), 32'(nominal_row[j]));
      axi_write(ADDR_XMAP + 12'(4 * j), {16'(200 + 12 * j), 16'(1500 + 7000 * j)});
    end
    axi_write(ADDR_THRESH, 32'(thresh));
    axi_write(ADDR_GATE, 32'(gate));
    for (int a = 0; a < TABLE_WORDS; a++) axi_write(ADDR_COEF + 12'(4 * a), table_word(a));
  endtask

  task automatic set_predict(bit nominal);
    axi_write(ADDR_PREDICT, {31'b0, nominal});
  endtask

  task automatic read_registers();
    bit [31:0] value;
    axi_read(ADDR_ID, value);
    axi_read(ADDR_CTRL, value);
    axi_read(ADDR_THRESH, value);
    axi_read(ADDR_GATE, value);
    axi_read(ADDR_STATUS, value);
    axi_read(ADDR_COUNT, value);
    axi_read(ADDR_FRAMES, value);
    axi_read(ADDR_PREDICT, value);
    for (int j = 0; j < LINES; j++) begin
      axi_read(ADDR_LINE_ROW + 12'(4 * j), value);
      axi_read(ADDR_XMAP + 12'(4 * j), value);
    end
  endtask

  // FRAME CLAIMS
  // Output frames are counted from 0 in the order in which their frame_start columns leave.
  function automatic int found_share(int frame);
    if (!found_points.exists(frame) || output_columns[frame] == 0) return -1;
    return 100 * found_points[frame] / (LINES * output_columns[frame]);
  endfunction

  function automatic void expect_found(int frame, bit kept, string what);
    int share;
    share = found_share(frame);
    $display("frame %0d: %0d columns, %0d%% of the points found (%s)", frame,
             output_columns.exists(frame) ? output_columns[frame] : 0, share, what);
    if (share < 0) report($sformatf("frame %0d never left (%s)", frame, what));
    else if (kept && share < 95) report($sformatf("frame %0d: only %0d%% of the points found (%s)", frame, share, what));
    else if (!kept && share > 10) report($sformatf("frame %0d: %0d%% of the points found, lines expected lost (%s)", frame, share, what));
  endfunction

  // The same claim for one line over the columns first to last of an output frame.
  function automatic void expect_line(int frame, int line, int first, int last, bit kept, string what);
    int columns;
    int found;
    int share;
    columns = 0;
    found = 0;
    for (int c = first; c <= last; c++) begin
      if (!left_columns.exists(frame) || !left_columns[frame][c]) continue;
      columns++;
      if (line_columns.exists(frame * LINES + line) && line_columns[frame * LINES + line][c]) found++;
    end
    share = columns == 0 ? -1 : 100 * found / columns;
    $display("frame %0d line %0d columns %0d to %0d: %0d columns, found in %0d%% (%s)", frame, line, first, last,
             columns, share, what);
    if (columns < (last - first + 1) / 2) report($sformatf("frame %0d: columns %0d to %0d never left (%s)", frame, first, last, what));
    else if (kept && share < 95) report($sformatf("frame %0d line %0d: found in only %0d%% of columns %0d to %0d (%s)", frame, line, share, first, last, what));
    else if (!kept && share > 10) report($sformatf("frame %0d line %0d: found in %0d%% of columns %0d to %0d, expected lost (%s)", frame, line, share, first, last, what));
  endfunction

  // REGISTER MAP
  task automatic test_registers();
    bit [3:0] partial [5] = '{4'b0000, 4'b0001, 4'b0111, 4'b1110, 4'b1000};
    bit [31:0] value;

    expect_register(ADDR_PREDICT, 32'h0, "PREDICT after reset");
    read_registers();

    // full strobes, only bit 0 is kept
    write_expect(ADDR_PREDICT, 32'h0000_0001, 4'hF, RESP_OKAY, "PREDICT write 1");
    expect_register(ADDR_PREDICT, 32'h1, "PREDICT after writing 1");
    write_expect(ADDR_PREDICT, 32'hFFFF_FFFE, 4'hF, RESP_OKAY, "PREDICT write FFFFFFFE");
    expect_register(ADDR_PREDICT, 32'h0, "PREDICT after writing FFFFFFFE");
    write_expect(ADDR_PREDICT, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "PREDICT write FFFFFFFF");
    expect_register(ADDR_PREDICT, 32'h1, "PREDICT after writing FFFFFFFF");
    write_expect(ADDR_PREDICT, 32'h8000_0002, 4'hF, RESP_OKAY, "PREDICT write 80000002");
    expect_register(ADDR_PREDICT, 32'h0, "PREDICT after writing 80000002");

    // partial strobes answer SLVERR and write nothing, whatever the value held
    foreach (partial[n]) begin
      write_expect(ADDR_PREDICT, 32'hFFFF_FFFF, partial[n], RESP_SLVERR, $sformatf("PREDICT strobe %b", partial[n]));
      expect_register(ADDR_PREDICT, 32'h0, $sformatf("PREDICT after a write of 1 with strobe %b", partial[n]));
    end
    set_predict(1'b1);
    foreach (partial[n]) begin
      write_expect(ADDR_PREDICT, 32'h0, partial[n], RESP_SLVERR, $sformatf("PREDICT strobe %b", partial[n]));
      expect_register(ADDR_PREDICT, 32'h1, $sformatf("PREDICT after a write of 0 with strobe %b", partial[n]));
    end

    // address bits 1:0 are ignored
    write_expect(ADDR_PREDICT | 12'h3, 32'h0, 4'hF, RESP_OKAY, "PREDICT write at 0x407");
    expect_register(ADDR_PREDICT | 12'h2, 32'h0, "PREDICT read at 0x406");
    write_expect(ADDR_PREDICT | 12'h1, 32'h1, 4'hF, RESP_OKAY, "PREDICT write at 0x405");
    expect_register(ADDR_PREDICT, 32'h1, "PREDICT after a write at 0x405");
    set_predict(1'b0);

    // Every address one bit away from 0x404, and the other registers, take a 1 in bit 0 without
    // reaching PREDICT. The model gives the responses.
    for (int b = 2; b < 12; b++) begin
      bit [11:0] neighbour;
      neighbour = ADDR_PREDICT ^ 12'(1 << b);
      axi_write(neighbour, 32'hFFFF_FFFF);
      axi_read(neighbour, value);
      expect_register(ADDR_PREDICT, 32'h0, $sformatf("PREDICT after a write to %h", neighbour));
    end
    axi_write(ADDR_CTRL, 32'h1);
    axi_write(ADDR_THRESH, 32'h21);
    axi_write(ADDR_GATE, 32'h31);
    axi_write(ADDR_LINE_ROW + 12'h4, 32'h181);
    axi_write(ADDR_XMAP + 12'h4, 32'h0100_0001);
    axi_write(ADDR_COEF + 12'h404, 32'h0000_0001);
    axi_write(ADDR_COEF + 12'h4, 32'h0000_0001);
    expect_register(ADDR_PREDICT, 32'h0, "PREDICT after writes to the other registers");
    axi_write(ADDR_CTRL, 32'h0);

    // and PREDICT reaches no other register
    set_predict(1'b1);
    read_registers();
    axi_read(ADDR_COEF + 12'h404, value);
    axi_read(ADDR_COEF + 12'h4, value);
    set_predict(1'b0);
    read_registers();

    // a configuration reset clears it
    set_predict(1'b1);
    cfg_reset_pulse(2);
    expect_register(ADDR_PREDICT, 32'h0, "PREDICT after a configuration reset");
  endtask

  // RESETS IN MID-TRAFFIC
  // Thresholds and rows stay at their reset values, so that columns in flight at the
  // configuration reset match the same way before and after it. The sheets then jump by 80 rows
  // between frames against the reset GATE.rows of 64, which leaves room for the 8-row steps of the
  // stored rows.
  task automatic test_resets();
    axi_access command;

    for (int f = 0; f < 16; f++) frame_shift[f] = (f % 2 == 0) ? -40 : 40;
    ramp_rows = 12;
    configure(16, 64);
    set_predict(1'b1);
    axi_write(ADDR_CTRL, 32'h1);

    // core reset alone inside frame 1, then a read of PREDICT offered in the first cycle after it
    push_frame(0, 0, COLUMNS - 1);
    push_frame(1, 0, COLUMNS - 1);
    wait_column(2, 500);
    command = post_read(ADDR_PREDICT);
    wait_done(command);
    core_reset_pulse(3);
    stream.delete();
    push_idle(RESTART_WINDOW + 2);
    command = post_read(ADDR_PREDICT);
    wait_done(command);
    if (command.read_data !== 32'h1) report($sformatf("PREDICT after a core reset: %h, expected 1", command.read_data));
    if (command.handshake_cfg - core_release_cfg < 3 || command.handshake_cfg - core_release_cfg > 5)
      report($sformatf("read after the core reset taken at clk_cfg edge %0d after the release",
                       command.handshake_cfg - core_release_cfg + 1));
    expect_register(ADDR_STATUS, 32'h0, "STATUS after the core reset");
    expect_register(ADDR_FRAMES, 32'h0, "FRAMES after the core reset");

    // A PREDICT write that the core has not performed waits through a core reset.
    command = post_write(ADDR_PREDICT, 32'h0);
    while (!command.taken) @(posedge clk_cfg);
    #1;
    rst_core_n = 1'b0;
    model.core_reset(cycle);
    repeat (4) @(posedge clk_cfg);
    #1;
    rst_core_n = 1'b1;
    core_release_cfg = cfg_cycle;
    model.core_release(cycle, 1'b0);
    wait_done(command);
    expect_register(ADDR_PREDICT, 32'h0, "PREDICT written across a core reset");
    command = post_write(ADDR_PREDICT, 32'h1);
    wait_done(command);

    // one frame on LINE_ROW after the core reset, then nominal frames over the jumps
    push_idle(4);
    push_frame(2, 0, COLUMNS - 1);
    push_frame(3, 0, COLUMNS - 1);
    push_frame(4, 0, COLUMNS - 1);
    wait_column(5, 500);

    // configuration reset alone inside frame 4, then a write offered in the first cycle after it
    cfg_reset_pulse(3);
    command = post_write(ADDR_PREDICT, 32'h1, 4'b0111);
    wait_done(command);
    if (command.handshake_cfg != cfg_release_cfg + 3)
      report($sformatf("write after the configuration reset taken at clk_cfg edge %0d after the release, not 4",
                       command.handshake_cfg - cfg_release_cfg + 1));
    if (command.resp !== RESP_SLVERR) report("partial write after the configuration reset not answered SLVERR");
    expect_register(ADDR_PREDICT, 32'h0, "PREDICT after the configuration reset");
    while (stream.size() > 0) @(posedge clk_core);
    settle();
    expect_register(ADDR_CTRL, 32'h0, "CTRL after the configuration reset");
    expect_register(ADDR_FRAMES, 32'h2, "FRAMES across the configuration reset");

    // With PREDICT at 0 after the reset, frame 6 tracks over the jump and loses its lines.
    axi_write(ADDR_XMAP + 12'h8, 32'h0080_0400);
    axi_write(ADDR_CTRL, 32'h1);
    push_frame(5, 0, COLUMNS - 1);
    push_frame(6, 0, COLUMNS - 1);
    settle();
    set_predict(1'b1);
    push_frame(7, 0, COLUMNS - 1);
    settle();
    expect_register(ADDR_FRAMES, 32'h5, "FRAMES after the restart");
    expect_register(ADDR_STATUS, 32'h3, "STATUS after the restart");

    // output frames 1 and 4 end at the resets
    expect_found(2, 1'b1, "first frame after the core reset, on LINE_ROW");
    expect_found(3, 1'b1, "nominal after the core reset");
    expect_found(5, 1'b1, "first frame after the configuration reset, on LINE_ROW");
    expect_found(6, 1'b0, "tracking over a jump after PREDICT was reset");
    expect_found(7, 1'b1, "nominal once PREDICT is set again");
    read_registers();
  endtask

  // MODE CHANGES INSIDE FRAMES
  // The sheets rise by 110 rows across each frame, so that a frame in nominal prediction ends
  // with corrections well above GATE.rows. A mode change inside a frame that took effect at once
  // would then miss every line from the next column on.
  task automatic test_switch();
    for (int f = 0; f < 16; f++) frame_shift[f] = 2 * f;
    ramp_rows = 110;
    dark_percent = 3;
    configure(20, 40);
    axi_write(ADDR_CTRL, 32'h1);

    push_frame(0, 0, COLUMNS - 1);
    push_frame(1, 0, COLUMNS - 1);
    wait_column(2, 600);
    set_predict(1'b1);
    push_frame(2, 0, COLUMNS - 1);
    wait_column(3, 600);
    set_predict(1'b0);
    push_frame(3, 0, COLUMNS - 1);
    wait_column(4, 700);
    set_predict(1'b1);
    while (stream.size() > 0) @(posedge clk_core);

    // a write in the gap between two frames takes effect at the next one
    wait_cycles(30);
    set_predict(1'b0);
    push_frame(4, 0, COLUMNS - 1);
    wait_column(5, 900);
    set_predict(1'b1);
    push_frame(5, 0, COLUMNS - 1);
    settle();

    for (int f = 0; f < 6; f++) expect_found(f, 1'b1, "sheets followed through the mode changes");
    expect_register(ADDR_FRAMES, 32'h6, "FRAMES after six frames");
    expect_register(ADDR_STATUS, 32'h3, "STATUS after six frames");
  endtask

  // NOMINAL FRAMES ACROSS FRAME_OK
  task automatic test_frames();
    for (int f = 0; f < 16; f++) frame_shift[f] = (f % 2 == 0) ? -30 : 30;
    frame_shift[4] = 30;
    frame_shift[5] = -30;
    ramp_rows = 20;
    configure(20, 40);
    set_predict(1'b1);
    axi_write(ADDR_CTRL, 32'h1);

    for (int f = 0; f < 4; f++) begin
      push_frame(f, 0, COLUMNS - 1);
      settle();
      expect_register(ADDR_FRAMES, 32'(f + 1), "FRAMES after a nominal frame");
      expect_register(ADDR_STATUS, 32'h3, "STATUS after a nominal frame");
      expect_register(ADDR_PREDICT, 32'h1, "PREDICT between nominal frames");
    end

    // Tracking resumes from the rows that the nominal frames stored. Frame 4 lies where frame 3
    // did and keeps its lines, and frame 5 jumps away and loses them.
    set_predict(1'b0);
    push_frame(4, 0, COLUMNS - 1);
    push_frame(5, 0, COLUMNS - 1);
    settle();
    expect_register(ADDR_FRAMES, 32'h6, "FRAMES after tracking frames");
    expect_register(ADDR_STATUS, 32'h3, "STATUS after tracking frames");
    for (int f = 0; f < 4; f++) expect_found(f, 1'b1, "nominal over jumps");
    expect_found(4, 1'b1, "tracking from the rows that the nominal frame 3 stored");
    expect_found(5, 1'b0, "tracking over a jump");
  endtask

  // SURFACE JUMPS BETWEEN FRAMES
  // Sheets lie 30 rows below or above their nominal rows, within GATE.rows of LINE_ROW, and a
  // change of side is a jump of 60 rows from the previous frame.
  task automatic test_jump();
    int sides [9] = '{-30, 30, -30, 30, -30, -30, 30, -30, 30};
    foreach (sides[f]) frame_shift[f] = sides[f];
    ramp_rows = 10;
    configure(20, 40);
    axi_write(ADDR_CTRL, 32'h1);

    push_frame(0, 0, COLUMNS - 1);
    push_frame(1, 0, COLUMNS - 1);
    push_frame(2, 0, COLUMNS - 1);
    settle();
    set_predict(1'b1);
    push_frame(3, 0, COLUMNS - 1);
    push_frame(4, 0, COLUMNS - 1);
    settle();
    set_predict(1'b0);
    push_frame(5, 0, COLUMNS - 1);

    // A frame that has started keeps its mode through a write in a pause after column 0.
    push_frame(6, 0, 0);
    while (stream.size() > 0) @(posedge clk_core);
    wait_cycles(40);
    set_predict(1'b1);
    wait_cycles(20);
    push_frame(6, 1, COLUMNS - 1);
    push_frame(7, 0, COLUMNS - 1);
    wait_column(8, 400);
    set_predict(1'b0);
    push_frame(8, 0, COLUMNS - 1);
    settle();

    expect_found(0, 1'b1, "first frame on LINE_ROW");
    expect_found(1, 1'b0, "tracking over a jump");
    expect_found(2, 1'b1, "tracking back onto the rows of frame 0");
    expect_found(3, 1'b1, "nominal over a jump");
    expect_found(4, 1'b1, "nominal over a jump");
    expect_found(5, 1'b1, "tracking from the rows that the nominal frame 4 stored");
    expect_found(6, 1'b0, "tracking over a jump, PREDICT set after the frame started");
    expect_found(7, 1'b1, "nominal over a jump, PREDICT cleared inside the frame");
    expect_found(8, 1'b0, "tracking over a jump");
    expect_register(ADDR_FRAMES, 32'h9, "FRAMES after nine frames");
  endtask

  // RANDOM FRAMES AND MODE CHANGES
  // PREDICT writes land anywhere, frame starts included. There the model follows both modes until a
  // beat tells them apart, and the frame must keep the mode that it matched.
  // With +broken_percent a broken frame_start column comes ahead of that share of the columns.
  task automatic test_random();
    int frames;
    for (int f = 0; f < 64; f++) frame_shift[f] = rng.range(-30, 30);
    ramp_rows = rng.range(-60, 60);
    dark_percent = rng.range(0, 8);
    configure(rng.range(10, 40), rng.range(36, 48));
    axi_write(ADDR_CTRL, 32'h1);

    frames = 0;
    fork
      begin
        for (int f = 0; f < 12; f++) begin
          int length;
          length = (f == 0 || rng.chance(50)) ? COLUMNS : rng.range(1, COLUMNS);
          for (int column = 0; column < length; column++) begin
            if (column > 0 && breaker.chance(broken_percent)) push_broken(f, broken_kind_t'(breaker.range(0, 3)));
            push_column(f, column, column == 0);
            if (rng.chance(2)) push_idle(rng.range(1, 8));
            while (stream.size() > 16) @(posedge clk_core);
          end
          push_idle(rng.range(0, 12));
        end
        while (stream.size() > 0) @(posedge clk_core);
        frames = 1;
      end
      begin
        bit [31:0] value;
        while (frames == 0) begin
          wait_cycles(rng.range(20, 900));
          if (rng.chance(70)) axi_write(ADDR_PREDICT, rng.next());
          else if (rng.chance(50)) axi_write(ADDR_PREDICT, rng.next(), 4'(rng.range(0, 14)));
          else axi_read(ADDR_PREDICT, value);
          if (rng.chance(30)) axi_read(ADDR_STATUS, value);
        end
      end
    join
    settle();
    read_registers();
  endtask

  // BROKEN FRAME STARTS INSIDE FRAMES
  // The odd frames meet a PREDICT write at column 400 that the next frame takes, one broken
  // frame_start column before it and two after it, each kind once at column 500. The sheets rise
  // by 110 rows across a frame, so a copy reloaded at a broken column would move every base row by
  // more than GATE.rows from there on. An even frame between them runs in nominal prediction and
  // stores the sheets' rows again, so that such a fault in one odd frame cannot hide it in the next.
  task automatic test_stray();
    broken_kind_t kinds [4] = '{STRAY_IDLE, STRAY_NEXT, OTHER_COLUMN, OTHER_START};
    int early_write [9] = '{-1, 1, -1, 0, 0, 1, -1, 0, -1};
    int late_write [9] = '{-1, -1, -1, 1, -1, -1, -1, 1, -1};
    string modes [9] = '{"tracking", "tracking", "nominal", "nominal", "nominal", "tracking", "nominal", "nominal", "nominal"};

    for (int f = 0; f < 16; f++) frame_shift[f] = 2 * f;
    ramp_rows = 110;
    dark_percent = 3;
    configure(20, 40);
    axi_write(ADDR_CTRL, 32'h1);

    for (int f = 0; f < 9; f++) begin
      if (f % 2 == 1) begin
        push_frame(f, 0, 199);
        push_broken(f, kinds[(f / 2 + 1) % 4]);
        push_frame(f, 200, 499);
        push_broken(f, kinds[f / 2]);
        push_frame(f, 500, 799);
        push_broken(f, kinds[(f / 2 + 2) % 4]);
        push_frame(f, 800, COLUMNS - 1);
      end else begin
        push_frame(f, 0, COLUMNS - 1);
      end
      if (early_write[f] >= 0) begin
        wait_column(f + 1, 400);
        set_predict(early_write[f] == 1);
      end
      if (late_write[f] >= 0) begin
        wait_column(f + 1, 900);
        set_predict(late_write[f] == 1);
      end
    end
    settle();

    expect_register(ADDR_FRAMES, 32'h9, "FRAMES after nine frames with broken columns");
    expect_register(ADDR_STATUS, 32'h3, "STATUS after nine frames with broken columns");
    foreach (modes[f])
      expect_found(f, 1'b1, f % 2 == 1 ? {modes[f], ", broken columns around a PREDICT write"} : modes[f]);
    read_registers();
  endtask

  // LINE_ROW MOVED INSIDE A NOMINAL FRAME
  // Sheets lie 30 rows above their nominal rows. After column 300 of frame 1 LINE_ROW[2] moves up
  // by 60 rows, more than GATE.rows, while d[2] still holds the offset from the old value. The
  // interface forbids the write, and the bench shows what it costs: line 2 is lost for the rest
  // of the frame, because a missing line takes the correction of line 1, and is found again from
  // the next frame start. The write is made in a pause, because the model cannot follow a write
  // that changes the assignment of a column in flight.
  task automatic test_line_row();
    for (int f = 0; f < 16; f++) frame_shift[f] = 30;
    ramp_rows = 10;
    configure(20, 40);
    set_predict(1'b1);
    axi_write(ADDR_CTRL, 32'h1);

    push_frame(0, 0, COLUMNS - 1);
    push_frame(1, 0, 300);
    while (stream.size() > 0) @(posedge clk_core);
    wait_cycles(FLIGHT_CYCLES + 4);
    axi_write(ADDR_LINE_ROW + 12'h8, 32'(nominal_row[2] + 60));
    push_frame(1, 301, COLUMNS - 1);
    push_frame(2, 0, COLUMNS - 1);
    while (stream.size() > 0) @(posedge clk_core);

    // moved back between frames
    wait_cycles(30);
    axi_write(ADDR_LINE_ROW + 12'h8, 32'(nominal_row[2]));
    push_frame(3, 0, COLUMNS - 1);
    settle();

    expect_found(0, 1'b1, "nominal");
    for (int j = 0; j < LINES; j++) begin
      if (j != 2) expect_line(1, j, 0, COLUMNS - 1, 1'b1, "a line whose LINE_ROW stays");
    end
    expect_line(1, 2, 0, 300, 1'b1, "before the LINE_ROW write");
    expect_line(1, 2, 301, COLUMNS - 1, 1'b0, "after LINE_ROW moved by 60 rows inside the frame");
    expect_found(2, 1'b1, "nominal from the moved LINE_ROW[2]");
    expect_found(3, 1'b1, "nominal, LINE_ROW[2] moved back between frames");
    expect_register(ADDR_FRAMES, 32'h4, "FRAMES after four nominal frames");
    read_registers();
  endtask

  // WRITES THAT MEET FRAME STARTS
  // After one complete frame, short frames come in pairs, and a PREDICT write is placed so late in
  // the first frame of a pair that it may be in flight at the second frame's frame_start column.
  // The first frame runs in nominal prediction and stores rows from which tracking loses every
  // line of the second frame, while nominal prediction keeps them, so the first beat of the
  // second frame tells the two modes apart. The late write moves by one cycle against the columns
  // from pair to pair, so that some pair sees the update between the frame's first two columns.
  //
  // The first half of the pairs changes to nominal prediction. The first frame lies 30 rows below
  // LINE_ROW, and the second 30 rows above. A frame that changes to nominal prediction after its
  // first column loses its lines in the first column and finds them in the next.
  //
  // The second half changes to tracking. The first frame lies 30 rows above LINE_ROW at column 0
  // and 60 rows above from column 1, and the second 30 rows below. A frame that changes to tracking
  // after a first column in nominal prediction then predicts 60 rows above its sheets, because the
  // stored row of column 1 and the correction of column 0 both hold an offset, so it loses them.
  task automatic test_meet();
    int pairs;
    int columns;
    int frame;
    int told_apart;
    pairs = 18;
    columns = 48;
    configure(20, 40);
    set_predict(1'b1);
    axi_write(ADDR_CTRL, 32'h1);

    frame_shift[0] = -30;
    push_frame(0, 0, COLUMNS - 1);
    for (int p = 0; p < 2 * pairs; p++) begin
      bit to_nominal;
      to_nominal = p < pairs;
      frame = 2 * p + 1;
      frame_shift[frame] = to_nominal ? -30 : 30;
      frame_step[frame] = to_nominal ? 0 : 30;
      frame_shift[frame + 1] = to_nominal ? 30 : -30;
      push_idle(p % 3);
      push_frame(frame, 0, columns - 1);
      push_frame(frame + 1, 0, columns - 1);
      if (to_nominal) begin
        wait_column(frame + 1, 8);
        set_predict(1'b0);
        wait_column(frame + 1, columns - 1 - (p % pairs) / 3);
        set_predict(1'b1);
      end else begin
        wait_column(frame + 1, columns - 1 - (p % pairs) / 3);
        set_predict(1'b0);
        wait_column(frame + 2, 8);
        set_predict(1'b1);
      end
      if (p == pairs - 1) begin
        settle();
        model.prune_sides();
        told_apart = model.ruled_out_sides;
      end
    end
    settle();

    model.prune_sides();
    $display("frame starts that met the write %0d, of which a beat told the modes apart %0d (%0d to nominal prediction)",
             model.split_frames, model.ruled_out_sides, told_apart);
    if (told_apart == 0) report("no write to nominal prediction met a frame start where a beat told the modes apart");
    if (model.ruled_out_sides == told_apart) report("no write to tracking met a frame start where a beat told the modes apart");
    expect_found(0, 1'b1, "complete nominal frame");
    for (int p = 0; p < 2 * pairs; p++) expect_found(2 * p + 1, 1'b1, "nominal, ahead of a write");
    expect_register(ADDR_FRAMES, 32'h1, "FRAMES after one complete frame and short ones");
    expect_register(ADDR_STATUS, 32'h3, "STATUS after the short frames");
    read_registers();
  endtask

  // SESSIONS
  // A run may list several tests and seeds, separated by colons (+seed=1:2), because the run lists
  // of the make flow turn commas into spaces. Each pair runs from both resets with a fresh model,
  // and starts half a core period before a clk_cfg rising edge as the first does, so that a seed
  // drives the same stimulus on the same edges as in a run of its own.
  function automatic void split_list(string text, ref string items [$]);
    int start;
    start = 0;
    for (int n = 0; n <= text.len(); n++) begin
      if (n == text.len() || text[n] == ":") begin
        if (n > start) items.push_back(text.substr(start, n - 1));
        start = n + 1;
      end
    end
  endfunction

  function automatic void clear_session();
    rng = new(seed);
    junk = new(seed + 1000);
    breaker = new(seed + 2000);
    session_cycle = cycle;
    watchdog_cycles = cycle + 100000;
    driven_frames = 0;
    driven_column = 0;
    broken_columns = 0;
    output_frame = -1;
    found_points.delete();
    output_columns.delete();
    line_columns.delete();
    left_columns.delete();
    frame_shift.delete();
    frame_step.delete();
    ramp_rows = 0;
    dark_percent = 0;
    for (int j = 0; j < LINES; j++) nominal_row[j] = 128 + 256 * j;
  endfunction

  task automatic end_session();
    while (access != null || access_queue.size() > 0) @(posedge clk_core);
    settle();
    foreach (model.expected[n]) begin
      if (model.expected[n].due[0] || model.expected[n].due[1])
        report($sformatf("profile of column %0d never checked", model.expected[n].column));
    end
    model.prune_sides();
    $display("columns accepted %0d, dropped %0d, broken %0d, frame starts with either mode %0d, modes ruled out %0d, cycles %0d",
             model.accepted_columns, model.dropped_columns, broken_columns, model.split_frames, model.ruled_out_sides,
             cycle - session_cycle);
  endtask

  task automatic restart_bench();
    @(posedge clk_cfg);
    @(negedge clk_core);
    @(negedge clk_core);
    #1;
    model_faults += model.error_count;
    model = new();
    clear_session();
    start_bench();
  endtask

  // MAIN
  initial begin
    string tests;
    string seeds;
    string test_list [$];
    string seed_list [$];

    tests = "registers";
    seeds = "1";
    broken_percent = 0;
    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("seed=%s", seeds));
    void'($value$plusargs("broken_percent=%d", broken_percent));
    split_list(tests, test_list);
    split_list(seeds, seed_list);
    model = new();
    mismatches = 0;
    model_faults = 0;
    checking = 1'b0;
    access = null;
    core_release_cfg = -100;
    cfg_release_cfg = -100;

    col_valid = 1'b0;
    col_data = '0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    foreach (test_list[t]) begin
      foreach (seed_list[n]) begin
        test_name = test_list[t];
        seed = seed_list[n].atoi();
        if (t == 0 && n == 0) begin
          clear_session();
          start_bench();
        end else begin
          restart_bench();
        end
        $display("test %s seed %0d period %0.3f ns lanes %0d", test_name, seed, period_ns, LANES);
        case (test_name)
          "registers": test_registers();
          "resets": test_resets();
          "switch": test_switch();
          "frames": test_frames();
          "jump": test_jump();
          "stray": test_stray();
          "line_row": test_line_row();
          "meet": test_meet();
          "random": test_random();
          default: begin
            $display("BENCH FAIL: unknown test %s", test_name);
            $error("unknown test %s", test_name);
            $finish;
          end
        endcase
        end_session();
      end
    end

    // END OF RUN
    model_faults += model.error_count;
    if (mismatches == 0 && model_faults == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches, %0d model faults", mismatches, model_faults);
      $error("%0d mismatches, %0d model faults", mismatches, model_faults);
    end
    $finish;
  end

endmodule
