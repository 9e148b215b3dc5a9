// Self-checking top-level testbench of the laser profile engine.
`timescale 1ns/1ps

module lpe_tb;
  import lpe_model_pkg::*;
  import lpe_stimulus_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns;
  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;
  int   cycle;                  // clk_core rising edges so far
  int   cfg_cycle;              // clk_cfg rising edges so far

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

  // BENCH STATE
  lpe_model  model;
  lpe_random rng;                // columns and configuration
  lpe_random side_rng;           // register traffic beside the columns
  lpe_random reset_rng;
  lpe_random junk;               // bus contents while not valid
  string     test_name;
  int        seed;
  int        mismatches;
  bit        checking;
  int        watchdog_cycles;
  int        max_latency;
  int        frame_cycles;
  int        last_frame_start_cycle;
  int        frame_columns_seen;
  bit        keep_checked;
  lpe_expect checked [$];
  bit        trace;              // TRACE lines of stimulus and expectations, for comparing benches

  // column stream
  bit [160:0] stream [$];
  int         driven_column;
  int         driven_frames;
  int         driven_beats;

  // AXI master
  axi_command write_queue [$];
  axi_command read_queue [$];
  axi_command write_cmd;
  axi_command read_cmd;
  int         last_served;       // 1 write, 0 read, -1 not known
  bit         offered_together;
  int         commands_since_cfg_reset;
  bit         axi_random_delays;
  lpe_random  axi_rng;

  // reset bookkeeping in clk_cfg cycles
  bit         core_in_reset;
  int         core_assert_cfg;
  int         core_release_cfg;
  bit         cfg_in_reset;
  int         cfg_release_cfg;

  // CLOCK GENERATION
  // clk_cfg toggles on every clk_core rising edge, so its rising edges coincide.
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
    if (mismatches == 25) $display("further mismatches are counted only");
  endfunction

  function automatic string describe_beat(profile_beat_t beat);
    string text;
    text = $sformatf("fs %0d beat %0d col %0d |", beat.frame_start, beat.beat, beat.column);
    for (int k = 0; k < 4; k++) begin
      text = {text, $sformatf(" [v%0d z%0d x%0d p%0d]", beat.points[k].valid, beat.points[k].z, beat.points[k].x,
                              beat.points[k].peak)};
    end
    return text;
  endfunction

  // Every profile beat that the check accepts, as header, peak and the z and x choices of each line.
  function automatic string describe_choices(lpe_expect entry, int beat);
    string text;
    text = $sformatf("fs %0d beat %0d col %0d optional %0d |", entry.frame_start, beat, entry.column, entry.optional);
    for (int k = 0; k < 4; k++) begin
      int j;
      j = 4 * beat + k;
      if (!entry.assignment.found[j]) begin
        text = {text, " [-]"};
      end else begin
        text = {text, $sformatf(" [p%0d z", entry.peak[j])};
        for (int n = 0; n < entry.z_count[j]; n++) text = {text, (n > 0) ? "," : " ", $sformatf("%0d", entry.z_choices[j][n])};
        text = {text, " x"};
        for (int n = 0; n < entry.x_count[j]; n++) text = {text, (n > 0) ? "," : " ", $sformatf("%0d", entry.x_choices[j][n])};
        text = {text, "]"};
      end
    end
    return text;
  endfunction

  // PROFILE CHECK
  // A due beat must match the model, and every other cycle must be idle with zero data.
  function automatic void check_beat(lpe_expect entry, int beat);
    profile_beat_t actual;
    string why;
    if (trace) $display("TRACE profile %0d in %0d %s", cycle, entry.stamp, describe_choices(entry, beat));
    entry.due[beat] = 1'b0;
    entry.seen_cycle[beat] = cycle;
    if (prof_valid !== 1'b1) begin
      if (beat == 0 && entry.optional && prof_valid === 1'b0 && prof_data === '0) begin
        entry.due[1] = 1'b0;
        return;
      end
      report($sformatf("profile beat %0d of column %0d (in at cycle %0d) missing: prof_valid %b",
                       beat, entry.column, entry.stamp, prof_valid));
      return;
    end
    if ($isunknown(prof_data)) begin
      report($sformatf("profile beat %0d of column %0d has unknown bits", beat, entry.column));
      return;
    end
    actual = prof_data;
    why = entry.compare(beat, actual);
    if (why != "") begin
      report($sformatf("profile beat %0d of column %0d (in at cycle %0d): %s", beat, entry.column, entry.stamp, why));
      if (mismatches <= 25) begin
        $display("  expected %s", describe_beat(entry.first_choice(beat)));
        $display("  actual   %s", describe_beat(actual));
      end
    end
    if (beat == 0 && entry.frame_start) begin
      if (frame_columns_seen == COLUMNS && last_frame_start_cycle >= 0 && cycle - last_frame_start_cycle > frame_cycles)
        frame_cycles = cycle - last_frame_start_cycle;
      last_frame_start_cycle = cycle;
      frame_columns_seen = 0;
    end
    if (beat == 1) begin
      if (cycle - entry.stamp > max_latency) max_latency = cycle - entry.stamp;
      if (int'(entry.column) == frame_columns_seen) frame_columns_seen++;
      if (keep_checked) checked.push_back(entry);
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
    if (!due_now && (prof_valid !== 1'b0 || prof_data !== '0)) begin
      report($sformatf("profile output not idle: prof_valid %b data %h", prof_valid, prof_data));
    end
  endfunction

  // COLUMN STREAM
  function automatic void push_idle(int count);
    repeat (count) stream.push_back('0);
  endfunction

  function automatic void push_beat(column_beat_t data);
    stream.push_back({1'b1, data});
  endfunction

  // At three lanes an idle cycle follows every column that may be accepted.
  function automatic void push_spacing();
    push_idle(COLUMN_CYCLES - 2);
  endfunction

  function automatic void push_column(bit frame_start, int column, candidate_t slots [LINES]);
    column_beat_t first;
    column_beat_t second;
    bit [31:0] reserved;
    reserved = rng.next();
    make_beats(frame_start, column, slots, reserved[3:0], reserved[7:4], first, second);
    push_beat(first);
    push_beat(second);
    push_spacing();
  endfunction

  function automatic void drive_stream();
    bit [160:0] item;
    column_beat_t data;
    item = '0;
    if (stream.size() > 0) item = stream.pop_front();
    data = item[159:0];
    if (!item[160]) data = {junk.next(), junk.next(), junk.next(), junk.next(), junk.next()};
    col_valid = item[160];
    col_data = data;
    if (trace && item[160]) $display("TRACE column %0d %h", cycle, data);
    if (item[160]) begin
      driven_column = int'(data.column);
      driven_beats++;
      if (data.frame_start && !data.beat) driven_frames++;
    end
    model.tick(cycle, item[160], data);
  endfunction

  task automatic stream_drain();
    while (stream.size() > 0) @(posedge clk_core);
  endtask

  task automatic stream_below(int count);
    while (stream.size() > count) @(posedge clk_core);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Waits until the stream is empty and every profile beat has left.
  task automatic settle();
    stream_drain();
    wait_cycles(FLIGHT_CYCLES + 4);
  endtask

  task automatic wait_column(int frames, int column);
    while (driven_frames < frames || (driven_frames == frames && driven_column < column)) @(posedge clk_core);
  endtask

  // AXI MASTER
  function automatic axi_command new_command(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    axi_command command;
    command = new(write, address, data, strobe);
    if (axi_random_delays) begin
      command.address_delay = 0;
      if (axi_rng.chance(40)) command.address_delay = axi_rng.range(1, 3);
      command.data_delay = command.address_delay;
      if (axi_rng.chance(40)) command.data_delay = axi_rng.range(0, 3);
      command.ready_delay = -1;
      if (axi_rng.chance(60)) command.ready_delay = axi_rng.range(0, 4);
    end
    return command;
  endfunction

  function automatic axi_command post_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axi_command command;
    command = new_command(1'b1, address, data, strobe);
    write_queue.push_back(command);
    return command;
  endfunction

  function automatic axi_command post_read(bit [11:0] address);
    axi_command command;
    command = new_command(1'b0, address, '0, 4'h0);
    read_queue.push_back(command);
    return command;
  endfunction

  // Returns 1 ns after the clk_cfg edge at which the command is taken.
  task automatic wait_handshake(axi_command command);
    @(posedge clk_cfg);
    while (!command.taken) @(posedge clk_cfg);
    #1;
  endtask

  task automatic wait_done(axi_command command);
    while (!command.done) @(posedge clk_core);
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axi_command command;
    command = post_write(address, data, strobe);
    wait_done(command);
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data);
    axi_command command;
    command = post_read(address);
    wait_done(command);
    data = command.read_data;
  endtask

  task automatic axi_idle();
    while (write_cmd != null || read_cmd != null || write_queue.size() > 0 || read_queue.size() > 0)
      @(posedge clk_core);
  endtask

  // Some simulators evaluate both sides of && even when the left is false, so null handles are tested apart.
  function automatic bit is_offered(axi_command command);
    if (command == null) return 1'b0;
    return !command.taken;
  endfunction

  function automatic bit is_waiting(axi_command command);
    if (command == null) return 1'b0;
    return command.taken;
  endfunction

  function automatic bit is_answered(axi_command command);
    if (command == null) return 1'b0;
    return command.answered;
  endfunction

  // Drive phase, a quarter into the clk_cfg cycle.
  function automatic void axi_drive();
    bit write_offered;
    bit read_offered;
    bit write_new;
    bit read_new;
    if (write_cmd == null && write_queue.size() > 0) write_cmd = write_queue.pop_front();
    if (read_cmd == null && read_queue.size() > 0) read_cmd = read_queue.pop_front();

    // write address and data
    write_offered = 1'b0;
    write_new = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = 12'(junk.next());
    s_axil_wdata = junk.next();
    s_axil_wstrb = 4'(junk.next());
    if (is_offered(write_cmd)) begin
      s_axil_awvalid = write_cmd.offer_count >= write_cmd.address_delay;
      s_axil_wvalid = write_cmd.offer_count >= write_cmd.data_delay;
      if (s_axil_awvalid) s_axil_awaddr = write_cmd.address;
      if (s_axil_wvalid) begin
        s_axil_wdata = write_cmd.data;
        s_axil_wstrb = write_cmd.strobe;
      end
      write_offered = s_axil_awvalid && s_axil_wvalid;
      write_new = write_offered && write_cmd.offer_count == ((write_cmd.address_delay > write_cmd.data_delay)
                                                             ? write_cmd.address_delay : write_cmd.data_delay);
      write_cmd.offer_count++;
    end

    // read address
    read_offered = 1'b0;
    read_new = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'(junk.next());
    if (is_offered(read_cmd)) begin
      s_axil_arvalid = read_cmd.offer_count >= read_cmd.address_delay;
      if (s_axil_arvalid) s_axil_araddr = read_cmd.address;
      read_offered = s_axil_arvalid;
      read_new = read_offered && read_cmd.offer_count == read_cmd.address_delay;
      read_cmd.offer_count++;
    end
    if (write_new && read_new) offered_together = 1'b1;
    if (!write_offered || !read_offered) offered_together = 1'b0;

    // response readies
    s_axil_bready = 1'b0;
    if (is_waiting(write_cmd))
      s_axil_bready = write_cmd.ready_delay < 0 || (write_cmd.answered && write_cmd.response_seen > write_cmd.ready_delay);
    s_axil_rready = 1'b0;
    if (is_waiting(read_cmd))
      s_axil_rready = read_cmd.ready_delay < 0 || (read_cmd.answered && read_cmd.response_seen > read_cmd.ready_delay);
  endfunction

  function automatic int response_limit(axi_command command);
    int limit;
    limit = command.handshake_cfg + 8;
    if (command.core_reset_seen && core_release_cfg + 14 > limit) limit = core_release_cfg + 14;
    return limit;
  endfunction

  // Sample phase, three quarters into the clk_cfg cycle.
  function automatic void axi_sample();
    bit busy;
    bit write_shake;
    bit read_shake;
    if (!checking) return;
    busy = is_waiting(write_cmd) || is_waiting(read_cmd);

    // readies
    if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
      report("AXI handshake outputs unknown");
    if (s_axil_awready !== s_axil_wready) report("awready and wready differ");
    if (s_axil_awready === 1'b1 && !(s_axil_awvalid && s_axil_wvalid)) report("awready without awvalid and wvalid");
    if (s_axil_arready === 1'b1 && !s_axil_arvalid) report("arready without arvalid");
    if (busy && (s_axil_awready === 1'b1 || s_axil_arready === 1'b1)) report("ready while an access is in progress");
    if (s_axil_awready === 1'b1 && s_axil_arready === 1'b1) report("write and read taken together");
    if (!rst_cfg_n || cfg_cycle <= cfg_release_cfg + 1) begin
      if (s_axil_awready !== 1'b0 || s_axil_arready !== 1'b0 || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        report("AXI outputs active while the configuration reset holds the slave");
    end
    if ((core_in_reset && cfg_cycle >= core_assert_cfg + 2) || (!core_in_reset && cfg_cycle == core_release_cfg)) begin
      if (s_axil_awready !== 1'b0 || s_axil_arready !== 1'b0) report("AXI ready while the core is in reset");
    end

    // address handshakes
    write_shake = is_offered(write_cmd) && s_axil_awvalid && s_axil_wvalid
                  && s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
    read_shake = is_offered(read_cmd) && s_axil_arvalid && s_axil_arready === 1'b1;
    if (offered_together && !busy && (write_shake || read_shake) && last_served >= 0) begin
      if (write_shake != (last_served == 0))
        report($sformatf("turn order: %s taken first after a %s", write_shake ? "write" : "read", last_served ? "write" : "read"));
    end
    if (write_shake || read_shake) offered_together = 1'b0;
    if (write_shake) begin
      write_cmd.taken = 1'b1;
      write_cmd.handshake_cfg = cfg_cycle;
      write_cmd.handshake_stamp = cycle;
      commands_since_cfg_reset++;
      last_served = 1;
      if (write_cmd.check) write_cmd.expect_resp = model.write_begin(cycle, write_cmd.address, write_cmd.data, write_cmd.strobe);
      if (trace) $display("TRACE write %0d %h %h %h check %0d wants %0d", cycle, write_cmd.address, write_cmd.data,
                          write_cmd.strobe, write_cmd.check, write_cmd.expect_resp);
    end
    if (read_shake) begin
      read_cmd.taken = 1'b1;
      read_cmd.handshake_cfg = cfg_cycle;
      read_cmd.handshake_stamp = cycle;
      commands_since_cfg_reset++;
      last_served = 0;
      if (read_cmd.check) read_cmd.expect_resp = model.read_plain(read_cmd.address, read_cmd.expect_data);
      if (trace) $display("TRACE read %0d %h check %0d", cycle, read_cmd.address, read_cmd.check);
    end

    // core reset while an access waits
    if (!rst_core_n) begin
      if (is_waiting(write_cmd) && !is_answered(write_cmd)) write_cmd.core_reset_seen = 1'b1;
      if (is_waiting(read_cmd) && !is_answered(read_cmd)) read_cmd.core_reset_seen = 1'b1;
    end

    // write response
    if (s_axil_bvalid === 1'b1) begin
      if (!is_waiting(write_cmd) || write_shake) begin
        report("write response without a write");
      end else begin
        if (!write_cmd.answered) begin
          write_cmd.answered = 1'b1;
          write_cmd.response_cfg = cfg_cycle;
          write_cmd.resp = s_axil_bresp;
          if (trace) $display("TRACE write_response %0d %0d", cycle, s_axil_bresp);
          if (write_cmd.check) model.write_end(cycle);
          if (!rst_core_n && cfg_cycle > write_cmd.handshake_cfg + 8) report("write answered late while the core is in reset");
          if (cfg_cycle > response_limit(write_cmd))
            report($sformatf("write response %0d clk_cfg cycles after the handshake", cfg_cycle - write_cmd.handshake_cfg));
          if (write_cmd.check && s_axil_bresp !== write_cmd.expect_resp)
            report($sformatf("bresp %0d for write of %h to %h, expected %0d", s_axil_bresp, write_cmd.data,
                             write_cmd.address, write_cmd.expect_resp));
        end else if (s_axil_bresp !== write_cmd.resp) begin
          report("bresp changed while bvalid was held");
        end
        write_cmd.response_seen++;
        if (s_axil_bready) begin
          write_cmd.done = 1'b1;
          write_cmd = null;
        end
      end
    end else if (is_answered(write_cmd)) begin
      report("bvalid fell before bready");
    end

    // read response
    if (s_axil_rvalid === 1'b1) begin
      if (!is_waiting(read_cmd) || read_shake) begin
        report("read response without a read");
      end else begin
        if (!read_cmd.answered) begin
          read_cmd.answered = 1'b1;
          read_cmd.response_cfg = cfg_cycle;
          read_cmd.resp = s_axil_rresp;
          read_cmd.read_data = s_axil_rdata;
          if (trace) $display("TRACE read_response %0d %0d %h", cycle, s_axil_rresp, s_axil_rdata);
          if (!rst_core_n && cfg_cycle > read_cmd.handshake_cfg + 8) report("read answered late while the core is in reset");
          if (cfg_cycle > response_limit(read_cmd))
            report($sformatf("read response %0d clk_cfg cycles after the handshake", cfg_cycle - read_cmd.handshake_cfg));
          if (read_cmd.check) check_read(read_cmd);
        end else if (s_axil_rresp !== read_cmd.resp || s_axil_rdata !== read_cmd.read_data) begin
          report("rdata or rresp changed while rvalid was held");
        end
        read_cmd.response_seen++;
        if (s_axil_rready) begin
          read_cmd.done = 1'b1;
          read_cmd = null;
        end
      end
    end else if (is_answered(read_cmd)) begin
      report("rvalid fell before rready");
    end

    // lost responses and accesses never taken
    check_lost(write_cmd);
    check_lost(read_cmd);
    check_offer(write_cmd);
    check_offer(read_cmd);
  endfunction

  function automatic void check_offer(axi_command command);
    if (!is_offered(command)) return;
    if (command.offer_count > 200) begin
      $display("BENCH FAIL: access to %h offered for 200 clk_cfg cycles and never taken", command.address);
      $finish;
    end
  endfunction

  function automatic void check_read(axi_command command);
    if ($isunknown({s_axil_rresp, s_axil_rdata})) begin
      report($sformatf("read of %h returned unknown bits", command.address));
      return;
    end
    if (trace) begin
      if (model.is_sampled(command.address))
        $display("TRACE read_accepts %0d %h OKAY with%s", cycle, command.address,
                 model.accepted_values(command.address, command.handshake_stamp, cycle));
      else
        $display("TRACE read_accepts %0d %h %0d with %h", cycle, command.address, command.expect_resp, command.expect_data);
    end
    if (model.is_sampled(command.address)) begin
      string wanted;
      if (s_axil_rresp !== RESP_OKAY) report($sformatf("rresp %0d for read of %h", s_axil_rresp, command.address));
      if (!model.read_sampled_ok(command.address, command.handshake_stamp, cycle, s_axil_rdata, wanted))
        report($sformatf("read of %h gave %h, model held%s", command.address, s_axil_rdata, wanted));
    end else begin
      if (s_axil_rresp !== command.expect_resp || s_axil_rdata !== command.expect_data)
        report($sformatf("read of %h gave %h resp %0d, expected %h resp %0d", command.address, s_axil_rdata,
                         s_axil_rresp, command.expect_data, command.expect_resp));
    end
  endfunction

  function automatic void check_lost(axi_command command);
    if (!is_waiting(command) || is_answered(command) || core_in_reset) return;
    if (cfg_cycle == response_limit(command) + 1)
      report($sformatf("no response to the %s of %h within 8 clk_cfg cycles", command.write ? "write" : "read", command.address));
    if (cfg_cycle > command.handshake_cfg + 400) begin
      $display("BENCH FAIL: access to %h never answered", command.address);
      $finish;
    end
  endfunction

  // MAIN CLOCK PROCESS
  always @(negedge clk_core) begin
    check_profile();
    if (clk_cfg) axi_drive();
    else axi_sample();
    drive_stream();
    if (cycle >= watchdog_cycles) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
    if (mismatches >= 60) begin
      $display("BENCH FAIL: %0d mismatches, stopped early", mismatches);
      $finish;
    end
  end

  // RESETS
  // Each reset edge is placed 1 ns after a clk_cfg rising edge.
  task automatic to_cfg_edge();
    @(posedge clk_cfg);
    #1;
  endtask

  function automatic void assert_core_reset();
    if (trace) $display("TRACE rst_core_n %0d 0", cycle);
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    core_assert_cfg = cfg_cycle;
    last_served = -1;
    model.core_reset(cycle);
  endfunction

  function automatic void release_core_reset();
    if (trace) $display("TRACE rst_core_n %0d 1 test_mode %0d", cycle, test_mode);
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_cfg = cfg_cycle;
    model.core_release(cycle, test_mode);
  endfunction

  function automatic void assert_cfg_reset();
    if (trace) $display("TRACE rst_cfg_n %0d 0", cycle);
    rst_cfg_n = 1'b0;
    cfg_in_reset = 1'b1;
    if (is_waiting(write_cmd) || is_waiting(read_cmd))
      report("an access was in progress at the configuration reset");
    last_served = 0;
    offered_together = 1'b0;
    commands_since_cfg_reset = 0;
    model.cfg_reset(cycle);
  endfunction

  function automatic void release_cfg_reset();
    if (trace) $display("TRACE rst_cfg_n %0d 1", cycle);
    rst_cfg_n = 1'b1;
    cfg_in_reset = 1'b0;
    cfg_release_cfg = cfg_cycle;
  endfunction

  task automatic core_reset_pulse(int cfg_cycles);
    to_cfg_edge();
    assert_core_reset();
    repeat (cfg_cycles) @(posedge clk_cfg);
    #1;
    release_core_reset();
  endtask

  // A pulse that may start and end at the clk_core edge between two clk_cfg edges.
  // The four-lane runs keep their pulses of one and two clk_core cycles, shorter than the two
  // clk_cfg cycles that a reset pulse needs. In test mode a one-cycle pulse trips the join's
  // labels_follow_columns assertion, so at three lanes every pulse is three cycles longer.
  task automatic core_reset_cycles(int core_cycles);
    @(posedge clk_core);
    #1;
    assert_core_reset();
    repeat (core_cycles + ((LANES == 3) ? 3 : 0)) @(posedge clk_core);
    #1;
    release_core_reset();
  endtask

  // One-column frames follow each other at full rate through a core reset. Whatever the phase, a
  // column sits in every pipeline stage at the assertion, and a frame_start beat 0 or its beat 1
  // meets the last edge that the synchronizer holds in reset.
  task automatic stream_through_reset(lpe_scene scene, int frame, int core_cycles, int phase);
    for (int n = 0; n < 40; n++) begin
      candidate_t slots [LINES];
      scene.make_column(rng, frame, 0, slots);
      push_column(1'b1, 0, slots);
    end
    wait_cycles(30 + phase);
    core_reset_cycles(core_cycles);
    settle();
  endtask

  task automatic start_bench();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    core_in_reset = 1'b1;
    cfg_in_reset = 1'b1;
    core_assert_cfg = 0;
    repeat (2) @(posedge clk_cfg);
    checking = 1'b1;
    repeat (2) @(posedge clk_cfg);
    #1;
    release_cfg_reset();
    release_core_reset();
  endtask

  // CONFIGURATION
  function automatic bit [31:0] table_word(int address, int style, lpe_random source = null);
    int line;
    int segment;
    int c2;
    int c1;
    int c0;
    if (source == null) source = rng;
    if (style == 1) return source.next();
    line = address >> 6;
    segment = address & 63;
    c0 = 300 + 180 * line + 3 * segment + source.range(-20, 20);
    c1 = 700 - 40 * line + source.range(-30, 30);
    c2 = -60 + 9 * line + (segment % 11) + source.range(-8, 8);
    return {9'(c2), 11'(c1), 12'(c0)};
  endfunction

  task automatic load_table(int first_segment, int last_segment, int style);
    for (int line = 0; line < LINES; line++) begin
      for (int segment = first_segment; segment <= last_segment; segment++) begin
        axi_write(ADDR_COEF + 12'(4 * (line * 64 + segment)), table_word(line * 64 + segment, style));
      end
    end
  endtask

  // A COEF read returns copy 0 only, so words of every line are written where later columns read
  // them, and a copy that misses a write shows in the profiles of its lane's lines.
  task automatic write_segment(int segment, lpe_random source);
    for (int line = 0; line < LINES; line++) begin
      axi_write(ADDR_COEF + 12'(4 * (line * 64 + segment)), table_word(line * 64 + segment, 1, source));
    end
  endtask

  task automatic read_table(int first, int last);
    bit [31:0] value;
    for (int address = first; address <= last; address++) axi_read(ADDR_COEF + 12'(4 * address), value);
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
    for (int j = 0; j < LINES; j++) begin
      axi_read(ADDR_LINE_ROW + 12'(4 * j), value);
      axi_read(ADDR_XMAP + 12'(4 * j), value);
    end
  endtask

  task automatic write_line_rows(lpe_scene scene, int shift);
    for (int j = 0; j < LINES; j++) axi_write(ADDR_LINE_ROW + 12'(4 * j), 32'(clamp(scene.nominal[j] + shift, 0, ROW_LIMIT)));
  endtask

  task automatic configure(lpe_scene scene, int thresh, int gate);
    write_line_rows(scene, 0);
    axi_write(ADDR_THRESH, 32'(thresh));
    axi_write(ADDR_GATE, 32'(gate));
  endtask

  task automatic write_xmap(int x0_base, int x0_step, int x1_base, int x1_step);
    for (int j = 0; j < LINES; j++) begin
      axi_write(ADDR_XMAP + 12'(4 * j), {16'(x1_base + x1_step * j), 16'(x0_base + x0_step * j)});
    end
  endtask

  task automatic set_run(bit run);
    axi_write(ADDR_CTRL, {31'b0, run});
  endtask

  // Reads a sampled register and checks it against a value that the test knows.
  task automatic expect_register(bit [11:0] address, bit [31:0] mask, bit [31:0] wanted, string what);
    bit [31:0] value;
    axi_read(address, value);
    if (trace) $display("TRACE register_accepts %h mask %h with %h", address, mask, wanted);
    if ((value & mask) !== wanted) report($sformatf("%s: read %h, expected %h", what, value & mask, wanted));
  endtask

  function automatic void push_scene_frame(lpe_scene scene, int frame, int first, int last, bit frame_start_first);
    for (int column = first; column <= last; column++) begin
      candidate_t slots [LINES];
      scene.make_column(rng, frame, column, slots);
      push_column(frame_start_first && column == first, column, slots);
    end
  endfunction

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    lpe_scene scene;
    scene = new();
    for (int j = 0; j < LINES; j++) begin
      scene.nominal[j] = 160 + 240 * j;
      scene.gain[j] = 6 + j;
    end
    scene.weak_peak = 20;
    scene.weak_percent = 3;
    scene.flat_percent = 2;
    scene.double_percent = 1;
    scene.noise_percent = 3;
    scene.dark_first[6] = 300;
    scene.dark_last[6] = 340;
    scene.dark_frame[6] = 1;
    scene.dark_first[2] = 700;
    scene.dark_last[2] = 760;
    scene.dark_frame[2] = 2;

    configure(scene, 24, 40);
    write_xmap(2000, 7000, 224, 16);
    load_table(0, 63, 0);
    set_run(1'b1);

    fork
      begin
        for (int frame = 0; frame < 3; frame++) begin
          push_scene_frame(scene, frame, 0, COLUMNS - 1, 1'b1);
          stream_below(400);
        end
        stream_drain();
      end
      begin
        bit [31:0] value;
        while (driven_frames < 3 || driven_column < 1000) begin
          wait_cycles(331);
          axi_read(ADDR_COUNT, value);
          axi_read(ADDR_STATUS, value);
          axi_read(ADDR_FRAMES, value);
        end
      end
    join
    settle();

    expect_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'd3, "FRAMES after three frames");
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'd3, "STATUS after three frames");
    $display("FIGURE frame_cycles %0d", frame_cycles);
  endtask

  // CORE RESET IN MID-TRAFFIC
  task automatic test_core_reset();
    lpe_scene scene;
    axi_command command;
    bit [31:0] value;
    int pulses [3] = '{1, 2, 5};
    scene = new();
    scene.weak_percent = 3;
    scene.double_percent = 2;
    configure(scene, 16, 48);
    write_xmap(100, 3000, 256, -8);
    load_table(0, 63, 0);
    set_run(1'b1);

    // Nominal rows are moved up by one sheet after the first frame. Frame 1 must take its rows
    // from memory and keep its labels, and the frames after the reset must take the moved rows.
    push_scene_frame(scene, 0, 0, COLUMNS - 1, 1'b1);
    settle();
    write_line_rows(scene, 256);

    // reset during columns, with a read offered while the core is held
    push_scene_frame(scene, 1, 0, 399, 1'b1);
    wait_column(2, 200);
    to_cfg_edge();
    assert_core_reset();
    repeat (2) @(posedge clk_cfg);
    #1;
    command = post_read(ADDR_COUNT);
    repeat (3) @(posedge clk_cfg);
    #1;
    release_core_reset();

    // a frame_start in the first cycle after the release is dropped
    begin
      candidate_t slots [LINES];
      stream.delete();
      scene.make_column(rng, 2, 0, slots);
      push_column(1'b1, 0, slots);
      push_scene_frame(scene, 2, 1, 20, 1'b0);
      push_idle(8);
      push_scene_frame(scene, 2, 0, 511, 1'b1);
    end
    wait_done(command);
    if (command.handshake_cfg > core_release_cfg + 5)
      report($sformatf("read offered during the core reset taken %0d cycles after the release", command.handshake_cfg - core_release_cfg));

    // core reset while a coefficient write waits for the core
    wait_column(4, 100);
    command = post_write(ADDR_COEF + 12'(4 * (2 * 64 + 7)), table_word(2 * 64 + 7, 0));
    wait_handshake(command);
    assert_core_reset();
    repeat (5) @(posedge clk_cfg);
    #1;
    release_core_reset();
    stream.delete();
    push_idle(6);
    push_scene_frame(scene, 3, 0, 199, 1'b1);
    wait_done(command);
    axi_read(ADDR_COEF + 12'(4 * (2 * 64 + 7)), value);

    // core reset while a COUNT read waits for the core
    wait_column(5, 80);
    command = post_read(ADDR_COUNT);
    wait_handshake(command);
    assert_core_reset();
    repeat (3) @(posedge clk_cfg);
    #1;
    release_core_reset();
    stream.delete();
    push_idle(6);
    push_scene_frame(scene, 4, 0, 63, 1'b1);
    wait_done(command);
    if (trace) $display("TRACE register_accepts %h mask ffffffff with 00000000", command.address);
    if (command.read_data !== 32'h0) report($sformatf("COUNT read across a core reset gave %h", command.read_data));
    settle();

    // a write offered in the cycle in which the core reset is asserted
    to_cfg_edge();
    command = post_write(ADDR_COEF + 12'(4 * (5 * 64 + 1)), table_word(5 * 64 + 1, 1));
    assert_core_reset();
    repeat (4) @(posedge clk_cfg);
    #1;
    release_core_reset();
    wait_done(command);
    axi_read(ADDR_COEF + 12'(4 * (5 * 64 + 1)), value);

    // accesses offered in the first clk_cfg cycle after the release
    core_reset_pulse(3);
    command = post_write(ADDR_LINE_ROW + 12'(4 * 5), 32'd1400);
    wait_done(command);
    if (command.handshake_cfg > core_release_cfg + 5)
      report($sformatf("write after a core reset taken %0d cycles after the release", command.handshake_cfg - core_release_cfg));
    core_reset_pulse(2);
    command = post_read(ADDR_THRESH);
    wait_done(command);
    if (command.handshake_cfg > core_release_cfg + 5)
      report($sformatf("read after a core reset taken %0d cycles after the release", command.handshake_cfg - core_release_cfg));

    // registers and table keep their contents
    read_registers();
    read_table(2 * 64, 2 * 64 + 15);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'd1, "CTRL after core resets");
    expect_register(ADDR_COUNT, 32'hFFFF_FFFF, 32'd0, "COUNT after a core reset");

    // the engine restarts at the next frame_start
    push_idle(3);
    push_scene_frame(scene, 5, 0, 63, 1'b1);
    settle();
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'd1, "STATUS after the restart");

    // resets of one, two and five clk_core cycles at both column phases, with beats streaming
    foreach (pulses[n]) begin
      for (int phase = 0; phase < COLUMN_CYCLES; phase++) stream_through_reset(scene, 6, pulses[n], phase);
    end
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'd1, "STATUS after resets under streaming beats");
  endtask

  // CONFIGURATION RESET IN MID-TRAFFIC
  task automatic test_cfg_reset();
    lpe_scene scene;
    axi_command write_first;
    axi_command read_second;
    bit [31:0] value;
    scene = new();
    scene.peak_low = 40;
    scene.weak_peak = 8;
    scene.weak_percent = 4;
    scene.double_percent = 2;
    for (int j = 0; j < LINES; j++) scene.nominal[j] = 384 + 256 * j;

    // Thresholds are chosen so that the columns in flight match the same way under old and reset
    // values. Sheets lie one line below the reset rows, so the labels show which rows are used.
    configure(scene, 20, 100);
    write_xmap(500, 4000, 300, -12);
    load_table(0, 63, 0);
    set_run(1'b1);
    if (commands_since_cfg_reset % 2 == 0) axi_read(ADDR_ID, value);

    // reset during columns with the request toggle at 1
    push_scene_frame(scene, 0, 0, COLUMNS - 1, 1'b1);
    push_scene_frame(scene, 1, 0, COLUMNS - 1, 1'b1);
    wait_column(2, 400);
    to_cfg_edge();
    assert_cfg_reset();
    repeat (3) @(posedge clk_cfg);
    #1;
    release_cfg_reset();
    write_first = post_write(ADDR_LINE_ROW + 12'(4 * 3), 32'd999);
    read_second = post_read(ADDR_ID);
    wait_done(write_first);
    wait_done(read_second);
    if (write_first.handshake_cfg != cfg_release_cfg + 3)
      report($sformatf("write after the configuration reset taken at clk_cfg edge %0d after the release, not 4",
                       write_first.handshake_cfg - cfg_release_cfg + 1));
    if (read_second.handshake_cfg < write_first.handshake_cfg) report("read taken before the write after a configuration reset");
    stream_drain();
    settle();

    // registers back at reset values, counters kept, table untouched
    read_registers();
    expect_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'd1, "FRAMES across a configuration reset");
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after a configuration reset");
    read_table(0, TABLE_WORDS - 1);

    // second reset with an even count and a write offered while the slave is held
    if (commands_since_cfg_reset % 2 == 1) axi_read(ADDR_ID, value);
    to_cfg_edge();
    assert_cfg_reset();
    @(posedge clk_cfg);
    #1;
    write_first = post_write(ADDR_XMAP + 12'(4 * 1), 32'h0080_0123);
    repeat (2) @(posedge clk_cfg);
    #1;
    release_cfg_reset();
    wait_done(write_first);
    if (write_first.handshake_cfg != cfg_release_cfg + 3)
      report($sformatf("write held over the configuration reset taken at clk_cfg edge %0d after the release, not 4",
                       write_first.handshake_cfg - cfg_release_cfg + 1));
    read_registers();
    read_table(0, 15);
    read_table(TABLE_WORDS - 16, TABLE_WORDS - 1);

    // the engine starts again from the reset values
    set_run(1'b1);
    push_idle(4);
    push_scene_frame(scene, 2, 0, 63, 1'b1);
    settle();
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'd1, "STATUS after run is set again");
    test_mode_resets(scene);
  endtask

  // TEST MODE
  // test_mode bypasses the three reset synchronizers, and only core_up's two clk_core stages are
  // left between a release and the first access. An access offered through either reset is then
  // taken at the third clk_cfg edge after the release, one edge before the functional case.
  task automatic test_mode_resets(lpe_scene scene);
    axi_command command;
    test_mode = 1'b1;

    to_cfg_edge();
    assert_cfg_reset();
    @(posedge clk_cfg);
    #1;
    command = post_write(ADDR_THRESH, 32'd24);
    @(posedge clk_cfg);
    #1;
    release_cfg_reset();
    wait_done(command);
    if (command.handshake_cfg != cfg_release_cfg + 2)
      report($sformatf("test mode: write after the configuration reset taken at clk_cfg edge %0d after the release, not 3",
                       command.handshake_cfg - cfg_release_cfg + 1));

    to_cfg_edge();
    assert_core_reset();
    @(posedge clk_cfg);
    #1;
    command = post_read(ADDR_THRESH);
    @(posedge clk_cfg);
    #1;
    release_core_reset();
    wait_done(command);
    if (command.handshake_cfg != core_release_cfg + 2)
      report($sformatf("test mode: read after the core reset taken at clk_cfg edge %0d after the release, not 3",
                       command.handshake_cfg - core_release_cfg + 1));

    // beats sampled at the first clk_core edge after the release are taken
    configure(scene, 20, 100);
    set_run(1'b1);
    for (int phase = 0; phase < 2; phase++) stream_through_reset(scene, 3, 1 + 3 * phase, phase);
    read_registers();
    test_mode = 1'b0;
  endtask

  // COEFFICIENT LOADS, IDLE AND UNDER TRAFFIC
  task automatic test_coef();
    lpe_scene scene;
    bit [31:0] value;
    scene = new();
    scene.weak_percent = 2;
    scene.noise_percent = 2;

    // idle load, word 0 last as well as first
    load_table(0, 63, 1);
    axi_write(ADDR_COEF, table_word(0, 1));
    read_table(0, 63);
    configure(scene, 16, 64);
    set_run(1'b1);

    // Full-rate frames while words that lanes read are rewritten. The idle cycle between them
    // moves the lane reads of every line to the other clk_core phase against clk_cfg.
    push_scene_frame(scene, 0, 0, COLUMNS - 1, 1'b1);
    push_idle(1);
    push_scene_frame(scene, 1, 0, COLUMNS - 1, 1'b1);
    axi_random_delays = 1'b1;
    while (driven_frames < 2 || driven_column < 1000) begin
      int column;
      int address;
      column = driven_column - 7;
      if (column < 0) column = 0;
      address = rng.below(LINES) * 64 + (column >> 4);
      axi_write(ADDR_COEF + 12'(4 * address), table_word(address, rng.chance(50) ? 1 : 0));
      if (rng.chance(10)) axi_read(ADDR_COEF + 12'(4 * address), value);
      if (LANES == 3) write_segment(((driven_column + 32) >> 4) % 64, rng);
    end
    axi_random_delays = 1'b0;
    settle();

    // word 0 while idle, then a whole readback
    axi_write(ADDR_COEF, 32'h0000_0000);
    axi_write(ADDR_COEF, table_word(0, 1));
    read_table(0, TABLE_WORDS - 1);
    expect_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'd2, "FRAMES after two frames");
  endtask

  // REGISTER MAP AND AXI4-LITE RULES
  task automatic test_axi();
    lpe_scene scene;
    axi_command write_command;
    axi_command read_command;
    bit [31:0] value;
    bit [31:0] patterns [4];
    bit [11:0] unmapped [8];
    scene = new();
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_A5A5;
    patterns[3] = 32'h5A5A_5A5A;

    // turn order after reset, write first and then alternating
    write_command = post_write(ADDR_THRESH, 32'h33);
    read_command = post_read(ADDR_GATE);
    wait_done(write_command);
    wait_done(read_command);
    if (read_command.handshake_cfg < write_command.handshake_cfg) report("read served before the write after reset");
    write_command = post_write(ADDR_GATE, 32'h7FF);
    read_command = post_read(ADDR_THRESH);
    wait_done(write_command);
    wait_done(read_command);
    if (read_command.handshake_cfg < write_command.handshake_cfg) report("read served before the write after a read");
    axi_write(ADDR_THRESH, 32'h10);
    write_command = post_write(ADDR_GATE, 32'h40);
    read_command = post_read(ADDR_ID);
    wait_done(write_command);
    wait_done(read_command);
    if (write_command.handshake_cfg < read_command.handshake_cfg) report("write served before the read after a write");

    // reset values and read-write patterns
    read_registers();
    for (int p = 0; p < 4; p++) begin
      axi_random_delays = (p >= 2);
      axi_write(ADDR_CTRL, patterns[p] & 32'hFFFF_FFFE);
      axi_write(ADDR_THRESH, patterns[p]);
      axi_write(ADDR_GATE, patterns[p]);
      for (int j = 0; j < LINES; j++) begin
        axi_write(ADDR_LINE_ROW + 12'(4 * j), patterns[p] ^ 32'(j));
        axi_write(ADDR_XMAP + 12'(4 * j), patterns[p] ^ (32'(j) << 13));
      end
      read_registers();
    end
    axi_random_delays = 1'b0;

    // address and data offered in different cycles
    write_command = post_write(ADDR_THRESH, 32'h21);
    write_command.address_delay = 3;
    write_command.data_delay = 0;
    wait_done(write_command);
    write_command = post_write(ADDR_GATE, 32'h55);
    write_command.address_delay = 0;
    write_command.data_delay = 4;
    write_command.ready_delay = 3;
    wait_done(write_command);
    read_command = post_read(ADDR_GATE);
    read_command.ready_delay = 5;
    wait_done(read_command);

    // strobes, read-only and unmapped addresses
    axi_write(ADDR_THRESH, 32'h77, 4'b0000);
    axi_write(ADDR_THRESH, 32'h78, 4'b0111);
    axi_write(ADDR_THRESH, 32'h79, 4'b1110);
    axi_write(ADDR_THRESH, 32'h7A, 4'b0001);
    axi_write(ADDR_COEF + 12'h10, 32'h1234_5678, 4'b1000);
    axi_write(ADDR_ID, 32'h0);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDR_COUNT, 32'hFFFF_FFFF);
    axi_write(ADDR_FRAMES, 32'hFFFF_FFFF);
    unmapped[0] = 12'h01C;
    unmapped[1] = 12'h020;
    unmapped[2] = 12'h03C;
    unmapped[3] = 12'h080;
    unmapped[4] = 12'h084;
    unmapped[5] = 12'h400;
    unmapped[6] = 12'h7FC;
    unmapped[7] = 12'h100;
    for (int n = 0; n < 8; n++) begin
      axi_write(unmapped[n], 32'hDEAD_BEEF);
      axi_read(unmapped[n], value);
    end
    read_registers();

    // low address bits are ignored
    axi_write(ADDR_THRESH | 12'h3, 32'h18);
    axi_read(ADDR_THRESH | 12'h1, value);
    axi_write(ADDR_COEF | 12'h2, 32'h0123_4567);
    axi_read(ADDR_COEF | 12'h1, value);

    // values take effect for the first column after the response
    write_line_rows(scene, 0);
    axi_write(ADDR_GATE, 32'd48);
    load_table(0, 1, 0);
    set_run(1'b1);
    push_scene_frame(scene, 0, 0, 9, 1'b1);
    settle();
    for (int step = 0; step < 6; step++) begin
      candidate_t slots [LINES];
      if (step == 0) axi_write(ADDR_XMAP + 12'(4 * 2), 32'h0180_0400);
      if (step == 1) axi_write(ADDR_THRESH, 32'd200);
      if (step == 2) axi_write(ADDR_THRESH, 32'd16);
      if (step == 3) axi_write(ADDR_GATE, 32'd3);
      if (step == 4) axi_write(ADDR_GATE, 32'd64);
      if (step == 5) axi_write(ADDR_COEF + 12'(4 * (3 * 64)), 32'h0000_0FFF);
      scene.make_column(rng, 0, 10 + step, slots);
      push_column(1'b0, 10 + step, slots);
      settle();
    end

    // run cleared and set again, then the engine waits for a frame_start
    set_run(1'b0);
    push_scene_frame(scene, 0, 16, 19, 1'b0);
    settle();
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS with run cleared");
    set_run(1'b1);
    push_scene_frame(scene, 0, 20, 23, 1'b0);
    push_idle(3);
    push_scene_frame(scene, 1, 0, 12, 1'b1);
    settle();
    read_registers();
    count_saturation(scene);
  endtask

  // COUNT SATURATION
  // Eight qualified candidates a column that no line takes raise COUNT.drops by eight, so 8,200
  // columns pass its limit. Lone beat 1s then raise COUNT.beats by one a cycle, and 65,600 of
  // them pass that limit too.
  task automatic count_saturation(lpe_scene scene);
    axi_write(ADDR_GATE, 32'd0);
    axi_write(ADDR_THRESH, 32'd0);
    expect_register(ADDR_COUNT, 32'hFFFF_FFFF, 32'd0, "COUNT before the saturation runs");
    for (int column = 0; column < 8200; column++) begin
      candidate_t found [$];
      candidate_t slots [LINES];
      for (int j = 0; j < LINES; j++) found.push_back(make_peak(rng, scene.nominal[j] + 100, 1, 255));
      pack_candidates(rng, found, slots);
      push_column(column % COLUMNS == 0, column % COLUMNS, slots);
      stream_below(64);
    end
    settle();
    expect_register(ADDR_COUNT, 32'h0000_FFFF, 32'h0000_FFFF, "COUNT.drops after 65,600 drops");

    for (int n = 0; n < 65600; n++) begin
      candidate_t none [$];
      candidate_t slots [LINES];
      column_beat_t first;
      column_beat_t second;
      pack_candidates(rng, none, slots);
      make_beats(1'b0, n % COLUMNS, slots, 4'h0, 4'h0, first, second);
      push_beat(second);
      stream_below(64);
    end
    settle();
    expect_register(ADDR_COUNT, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "COUNT after 65,600 dropped beats");
  endtask

  // REVIEW CASES
  // Known values of the arithmetic, worked by hand.
  task automatic check_arithmetic();
    int cases [8][4];               // minus, peak, plus, offset
    if (leading_one_log(0) != 0 || leading_one_log(1) != 0 || leading_one_log(3) != 192 || leading_one_log(40) != 672
        || leading_one_log(128) != 896 || leading_one_log(255) != 1023)
      model.fault("leading-one logarithm differs from hand-worked values");
    cases = '{'{255, 255, 255, 0}, '{255, 255, 200, -128}, '{200, 255, 255, 128}, '{0, 0, 0, 0},
              '{0, 40, 10, 57}, '{10, 40, 0, -57}, '{100, 200, 100, 0}, '{128, 255, 64, -42}};
    for (int n = 0; n < 8; n++) begin
      int offset;
      offset = fit_offset(cases[n][0], cases[n][1], cases[n][2]);
      if (offset != cases[n][3]) model.fault($sformatf("fit offset of case %0d is %0d, hand-worked %0d", n, offset, cases[n][3]));
    end
    if (fine_row(0, -57) != 0 || fine_row(2047, 128) != 524160 || fine_row(10, -128) != 2432)
      model.fault("fine row differs from hand-worked values");
    if (calibrate_z({9'd0, 11'd0, 12'd100}, 12345) != 1600) model.fault("z of c0 alone");
    if (calibrate_z({9'd0, 11'd0, 12'hFFF}, 0) != 0) model.fault("z clamp at 0");
    if (calibrate_z({9'd0, 11'd512, 12'd0}, 262144) != 16384) model.fault("z of c1");
    if (calibrate_z({9'h100, 11'd0, 12'd2047}, 262144) != 16368) model.fault("z of c2");
    if (calibrate_z({9'd0, 11'h7FF, 12'd1}, 8) != 15) model.fault("z rounding toward minus infinity");
    if (calibrate_z({9'd255, 11'd1023, 12'd2047}, 524287) != 65535) model.fault("z clamp at 65535");
    if (calibrate_x(32'h0100_0000, 700) != 700) model.fault("x of the reset map");
    if (calibrate_x(32'hFF00_03E8, 10) != 990) model.fault("x with a negative slope");
    if (calibrate_x(32'h0080_0000, 1023) != 511) model.fault("x with slope one half");
    if (calibrate_x(32'hFF80_0064, 3) != 98) model.fault("x rounding toward minus infinity");
    if (calibrate_x(32'h8000_0005, 1) != 0) model.fault("x clamp at 0");
  endtask

  // Hand-worked assignments of the double peak (R4) and the clamp at row 0 (R8).
  task automatic check_assignment();
    lpe_config cfg;
    lpe_assignment result;
    candidate_t slots [LINES];
    int zero [LINES];
    int memory_base [LINES];
    int correction_in [LINES];
    int rows [8];
    cfg = new();
    for (int j = 0; j < LINES; j++) begin
      cfg.line_row[j] = 11'(100 + 200 * j);
      zero[j] = 0;
    end
    rows = '{100, 296, 306, 500, 700, 900, 1100, 1300};
    for (int i = 0; i < LINES; i++) slots[i] = make_samples(rows[i], 50, 100, 50);
    result = new();
    result.compute(cfg, slots, 1'b0, zero, zero);
    for (int j = 0; j < 7; j++) begin
      if (!result.found[j]) model.fault($sformatf("double peak: line %0d not found", j));
    end
    if (result.found[7] || result.winner[1] != 1 || result.winner[2] != 3 || result.winner[6] != 7 || result.drops != 1)
      model.fault("double peak: labels differ from the hand-worked case");
    if (result.correction[7] != 0 || result.written[7] != 1500 || result.written[1] != 296)
      model.fault("double peak: corrections differ from the hand-worked case");

    // line 0 above the image, with prediction and write-back held at row 0
    for (int j = 0; j < LINES; j++) begin
      memory_base[j] = 8 * (j * 30);
      correction_in[j] = -5;
    end
    for (int i = 0; i < LINES; i++) slots[i].valid = 1'b0;
    slots[0] = make_samples(235, 50, 100, 50);
    result.compute(cfg, slots, 1'b1, memory_base, correction_in);
    if (result.prediction[0] != 0 || !result.found[1] || result.found[0] || result.correction[0] != -5
        || result.written[0] != 0 || result.written[1] != 235)
      model.fault("top edge: prediction or write-back of line 0 is not clamped");
  endtask

  // Columns of the review frames, with the R4 rows, the double peak, a vanishing line, lines leaving at
  // both edges, beat 1 carrying line 0, and the R3 sample shapes.
  function automatic void review_column(int frame, int column, output candidate_t slots [LINES]);
    candidate_t found [$];
    int rows [LINES];
    bit present [LINES];
    int drift;
    drift = 2 * frame;
    for (int j = 0; j < LINES; j++) begin
      rows[j] = 100 + 200 * j + drift + (column % 7) - 3;
      present[j] = (j < 7);
    end
    if (column >= 100 && column <= 400) present[4] = 1'b0;
    // From the second frame on, line 0 lies 5 rows above its stored row and line 7 lies 5 rows
    // below, so that the correction carries predictions beyond the image edge.
    if (column >= 512) begin
      rows[0] = 100 + drift - (column - 512) / 3 - ((frame > 0) ? 7 : 0);
      rows[7] = 1500 + drift + (column - 512) * 6 / 5 + ((frame > 0) ? 3 : 0);
      present[0] = rows[0] >= 3;
      present[7] = rows[7] <= 2044;
    end
    for (int j = 0; j < LINES; j++) begin
      if (present[j]) found.push_back(make_peak(rng, rows[j], 60, 240));
    end
    if (column >= 10 && column <= 20) begin
      found.delete(1);
      found.push_back(make_samples(296 + drift, 80, 200, 90));
      found.push_back(make_samples(306 + drift, 70, 180, 60));
    end
    if (column >= 700 && column <= 720) begin
      for (int n = 0; n < found.size(); n++) begin
        if (found[n].row >= 11'(480) && found[n].row < 11'(560)) begin
          found[n].minus = 255;
          found[n].peak = 255;
          found[n].plus = 255;
        end
        if (found[n].row >= 11'(680) && found[n].row < 11'(760)) begin
          found[n].minus = 255;
          found[n].peak = 255;
          found[n].plus = 200;
        end
        if (found[n].row >= 11'(880) && found[n].row < 11'(960)) begin
          found[n].minus = 200;
          found[n].peak = 255;
          found[n].plus = 255;
        end
        if (found[n].row >= 11'(1080) && found[n].row < 11'(1160)) begin
          found[n].minus = 200;
          found[n].peak = 100;
          found[n].plus = 60;
        end
      end
    end
    pack_candidates(rng, found, slots);

    // beat 1 supplies line 0
    if (column >= 600 && column <= 607 && frame == 1) begin
      for (int i = LINES - 1; i >= 4; i--) slots[i] = slots[i - 4];
      for (int i = 0; i < 4; i++) begin
        slots[i] = empty_slot(rng);
        if (column >= 604) begin
          slots[i] = make_samples(5 + i, 200, 90, 30);
        end
      end
    end
  endfunction

  task automatic push_review_frame(int frame, int first, int last);
    for (int column = first; column <= last; column++) begin
      candidate_t slots [LINES];
      review_column(frame, column, slots);
      push_column(column == first, column, slots);
    end
  endtask

  // The review frames must hold the cases that they are named after.
  function automatic void check_review_frames();
    int frame;
    int double_peaks;
    int vanished;
    int top_clamps;
    int bottom_clamps;
    int beat1_line0;
    int flat;
    int low_half;
    int high_half;
    int non_maximal;
    frame = -1;
    double_peaks = 0;
    vanished = 0;
    top_clamps = 0;
    bottom_clamps = 0;
    beat1_line0 = 0;
    flat = 0;
    low_half = 0;
    high_half = 0;
    non_maximal = 0;
    foreach (checked[n]) begin
      lpe_expect entry;
      lpe_assignment result;
      int column;
      entry = checked[n];
      result = entry.assignment;
      column = int'(entry.column);
      if (entry.frame_start) frame++;
      if (column >= 10 && column <= 20 && result.drops >= 1 && result.found[1]
          && int'(entry.candidates[result.winner[1]].row) == 296 + 2 * frame) double_peaks++;
      if (column >= 100 && column <= 400 && !result.found[4] && result.found[5]) vanished++;
      if (frame == 1 && result.prediction[0] == 0 && result.base[0] + entry.correction_in[0] < 0) top_clamps++;
      if (frame == 1 && result.prediction[7] == ROW_LIMIT && result.base[7] + entry.correction_in[7] > ROW_LIMIT) bottom_clamps++;
      if (frame == 1 && column >= 600 && column <= 607 && result.found[0] && result.winner[0] >= 4) beat1_line0++;
      if (frame == 0 && column >= 700 && column <= 720) begin
        if (result.found[2] && entry.fine[2] == 256 * int'(entry.candidates[result.winner[2]].row)) flat++;
        if (result.found[3] && entry.fine[3] == 256 * int'(entry.candidates[result.winner[3]].row) - 128) low_half++;
        if (result.found[4] && entry.fine[4] == 256 * int'(entry.candidates[result.winner[4]].row) + 128) high_half++;
        if (!result.found[5]) non_maximal++;
      end
    end
    $display("review cases: double peak %0d, vanished line %0d, top clamp %0d, bottom clamp %0d, line 0 from beat 1 %0d, flat %0d, saturated %0d and %0d, non-maximal %0d",
             double_peaks, vanished, top_clamps, bottom_clamps, beat1_line0, flat, low_half, high_half, non_maximal);
    if (double_peaks != 22 || vanished != 602 || top_clamps == 0 || bottom_clamps == 0 || beat1_line0 != 8 || flat != 21
        || low_half != 21 || high_half != 21 || non_maximal != 21)
      model.fault("the review frames miss one of their cases");
  endfunction

  // FIT CASES
  // Every slot of every lane sees peak samples with the leading one at each position, against
  // neighbours at each position below it. The table words weigh t alone at full scale, so that z
  // moves by one for every eight steps of the fine row and an error in one logarithm shows in z.
  task automatic fit_cases(lpe_scene scene);
    candidate_t shapes [$];
    int count;
    int found;
    for (int e = 0; e < 8; e++) begin
      for (int side = 0; side <= e; side++) begin
        int peak;
        int near;
        int far;
        peak = rng.range(1 << e, (2 << e) - 1);
        near = rng.range(1 << side, ((2 << side) - 1 < peak) ? (2 << side) - 1 : peak);
        far = rng.range(0, peak);
        shapes.push_back(make_samples(0, near, peak, far));
        shapes.push_back(make_samples(0, far, peak, near));
      end
    end
    count = shapes.size();
    axi_write(ADDR_THRESH, 32'd0);
    for (int segment = 0; segment <= (count - 1) >> 4; segment++) begin
      for (int line = 0; line < LINES; line++) axi_write(ADDR_COEF + 12'(4 * (line * 64 + segment)), {9'd0, 11'd1023, 12'd0});
    end

    // 72 shapes, so that the rotation puts each shape once on each slot
    keep_checked = 1'b1;
    for (int column = 0; column < count; column++) begin
      candidate_t slots [LINES];
      for (int i = 0; i < LINES; i++) begin
        slots[i] = shapes[(column + i * count / LINES) % count];
        slots[i].row = 11'(scene.nominal[i] + column % 5 - 2);
      end
      push_column(column == 0, column, slots);
    end
    settle();
    found = 0;
    foreach (checked[n]) begin
      for (int j = 0; j < LINES; j++) if (checked[n].assignment.found[j]) found++;
    end
    $display("fit cases: %0d shapes, %0d of %0d points found", count, found, LINES * count);
    if (checked.size() != count || found != LINES * count) model.fault("the fit cases lose points");
    checked.delete();
    keep_checked = 1'b0;
    axi_write(ADDR_THRESH, 32'd16);
  endtask

  task automatic test_review();
    lpe_scene scene;
    check_arithmetic();
    check_assignment();
    scene = new();
    for (int j = 0; j < LINES; j++) scene.nominal[j] = 100 + 200 * j;
    configure(scene, 16, 64);
    load_table(0, 63, 0);
    set_run(1'b1);
    fit_cases(scene);

    // R4, R8, R9 and R3 over two full frames
    keep_checked = 1'b1;
    push_review_frame(0, 0, COLUMNS - 1);
    push_review_frame(1, 0, COLUMNS - 1);
    settle();
    check_review_frames();
    checked.delete();
    keep_checked = 1'b0;
    expect_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'd2, "FRAMES after the review frames");

    // R3 zeros with the threshold at 0
    axi_write(ADDR_THRESH, 32'd0);
    begin
      candidate_t found [$];
      candidate_t slots [LINES];
      found.push_back(make_samples(102, 0, 0, 0));
      found.push_back(make_samples(300, 0, 40, 10));
      found.push_back(make_samples(500, 10, 40, 0));
      found.push_back(make_samples(702, 0, 1, 1));
      found.push_back(make_samples(900, 255, 255, 255));
      pack_candidates(rng, found, slots);
      push_column(1'b1, 0, slots);
    end
    settle();
    axi_write(ADDR_THRESH, 32'd16);

    // R7, with frames of 1, 2 and 5 columns back to back after the full frames. Each lies 40 rows
    // below the one before, so rows read from two frames back fall outside the gate of 64.
    push_review_frame(2, 0, COLUMNS - 1);
    keep_checked = 1'b1;
    push_review_frame(22, 0, 0);
    push_review_frame(42, 0, 1);
    push_review_frame(62, 0, 4);
    push_review_frame(82, 0, 0);
    push_review_frame(102, 0, 2);
    push_review_frame(122, 0, 0);
    settle();
    begin
      int short_found;
      bit after_full;
      short_found = 0;
      after_full = 1'b0;
      foreach (checked[n]) begin
        bit all_found;
        all_found = 1'b1;
        for (int j = 0; j < 7; j++) if (!checked[n].assignment.found[j]) all_found = 1'b0;
        if (after_full && checked[n].column <= 1 && all_found) short_found++;
        if (checked[n].column == 10'd1023) after_full = 1'b1;
      end
      $display("review cases: short-frame columns with every line found %0d", short_found);
      if (short_found != 9) model.fault("the short frames lose lines that the latest rows predict");
    end
    keep_checked = 1'b0;

    // R7 at every spacing, with one-column and two-column frames 0 to 7 idle cycles apart,
    // moving 34 rows a frame
    begin
      int frame;
      frame = 139;
      for (int gap = 0; gap < 8; gap++) begin
        push_review_frame(frame, 0, 0);
        push_idle(gap);
        frame += 17;
      end
      for (int gap = 0; gap < 6; gap++) begin
        push_review_frame(frame, 0, 1);
        push_idle(gap);
        frame += 17;
      end
      settle();

      // a frame_start column with no line found keeps its corrections at 0
      begin
        candidate_t found [$];
        candidate_t slots [LINES];
        pack_candidates(rng, found, slots);
        push_column(1'b1, 0, slots);
      end
      for (int column = 1; column < 4; column++) begin
        candidate_t slots [LINES];
        review_column(frame - 17, column, slots);
        push_column(1'b0, column, slots);
      end
      settle();
    end
    expect_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'd3, "FRAMES after the short frames");
  endtask

  // WRITE BUFFER
  // Rows of line j in the write-buffer frames, 12 rows lower for each column, so that a column
  // that reads a row one frame too old misses its line even with the correction of the column
  // before.
  function automatic void buffer_column(int column, int shift, output candidate_t slots [LINES]);
    candidate_t found [$];
    for (int j = 0; j < LINES; j++) found.push_back(make_peak(rng, 120 + 200 * j + 12 * column + shift, 60, 240));
    pack_candidates(rng, found, slots);
  endfunction

  // A column followed by lone beat 0s, which are dropped for want of a beat 1 but still read the
  // pair of their index. Those reads block a write-back of that pair and push it into the buffer.
  function automatic void push_buffered(bit frame_start, int column, int shift, int lone_beats, int lone_column);
    candidate_t slots [LINES];
    column_beat_t first;
    column_beat_t second;
    buffer_column(column, shift, slots);
    make_beats(frame_start, column, slots, 4'h0, 4'h0, first, second);
    push_beat(first);
    push_beat(second);
    if (lone_beats == 0) push_spacing();
    first.frame_start = 1'b0;
    first.column = 10'(lone_column);
    for (int n = 0; n < lone_beats; n++) push_beat(first);
  endfunction

  task automatic write_buffer_frames();
    int columns;
    int all_found;
    settle();
    set_run(1'b0);
    for (int j = 0; j < LINES; j++) axi_write(ADDR_LINE_ROW + 12'(4 * j), 32'(120 + 200 * j));
    axi_write(ADDR_GATE, 32'd30);
    set_run(1'b1);

    // a full frame at the nominal rows, then the same 16 columns twice, the odd ones buffered the
    // first time, so that the second reads the rows that left the buffer
    for (int column = 0; column < COLUMNS; column++) begin
      candidate_t slots [LINES];
      buffer_column(0, 0, slots);
      push_column(column == 0, column, slots);
    end
    settle();
    checked.delete();
    keep_checked = 1'b1;
    for (int column = 0; column < 16; column++) push_buffered(column == 0, column, 0, (column % 2) ? 4 : 0, column);
    for (int column = 0; column < 16; column++) push_buffered(column == 0, column, 0, 0, 0);

    // Two-column frames back to back, each 16 rows lower than the one before. Column 0 waits in
    // the buffer behind 2 to 7 lone beats, and the next frame's column 0 takes it from there.
    for (int frame = 1; frame <= 6; frame++) begin
      push_buffered(1'b1, 0, 16 * frame, 0, 0);
      push_buffered(1'b0, 1, 16 * frame - 12, frame + 1, 2);
    end
    push_buffered(1'b1, 0, 112, 0, 0);
    settle();

    columns = checked.size();
    all_found = 0;
    foreach (checked[n]) begin
      bit every;
      every = 1'b1;
      for (int j = 0; j < LINES; j++) if (!checked[n].assignment.found[j]) every = 1'b0;
      if (every) all_found++;
    end
    $display("write-buffer frames: %0d columns, every line found in %0d", columns, all_found);
    if (columns != 2 * 16 + 2 * 6 + 1 || all_found != columns) model.fault("the write-buffer frames lose lines");
    checked.delete();
    keep_checked = 1'b0;
  endtask

  // SECOND REVIEW CASES
  task automatic test_second_review();
    lpe_scene scene;
    int frame;
    int target;
    bit loading;
    int missing_three;
    int found_four;
    scene = new();
    for (int j = 0; j < LINES; j++) begin
      scene.nominal[j] = 200 * j;
      scene.gain[j] = 8;
    end
    scene.nominal[0] = 12;
    scene.lit[3] = 1'b0;
    scene.drift = 2;
    scene.bump_height = 16;

    // columns stream while both resets are held, and go on after their release
    frame = 0;
    push_scene_frame(scene, frame, 0, 499, 1'b1);
    wait_cycles(300);
    to_cfg_edge();
    release_cfg_reset();
    release_core_reset();

    // configuration while the columns run on unprocessed
    configure(scene, 16, 60);
    write_xmap(0, 0, 256, 0);
    loading = 1'b1;
    fork
      begin
        load_table(0, 63, 0);
        loading = 1'b0;
      end
      while (loading) begin
        if (stream.size() < 200) begin
          frame++;
          push_scene_frame(scene, frame, 0, COLUMNS - 1, 1'b1);
        end
        @(posedge clk_core);
      end
    join
    expect_register(ADDR_COUNT, 32'hFFFF_FFFF, 32'd0, "COUNT before run is set");
    expect_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'd0, "FRAMES before run is set");

    // run is set late in a frame, so the next frame_start is the first column processed
    stream_drain();
    frame++;
    target = driven_frames + 1;
    push_scene_frame(scene, frame, 0, 949, 1'b1);
    wait_column(target, 930);
    set_run(1'b1);
    stream_drain();
    keep_checked = 1'b1;
    frame++;
    push_scene_frame(scene, frame, 0, COLUMNS - 1, 1'b1);
    settle();

    // Nominal rows now point one sheet higher, which the engine must ignore once it has a frame.
    write_line_rows(scene, 200);
    for (int n = 0; n < 3; n++) begin
      frame++;
      push_scene_frame(scene, frame, 0, COLUMNS - 1, 1'b1);
    end
    push_scene_frame(scene, frame + 1, 0, 0, 1'b1);
    settle();

    // line 4 keeps its label while line 3 is dark
    missing_three = 0;
    found_four = 0;
    foreach (checked[n]) begin
      if (!checked[n].assignment.found[3]) missing_three++;
      if (checked[n].assignment.found[4]) found_four++;
    end
    if (checked.size() != 4 * COLUMNS + 1 || missing_three != checked.size() || found_four != checked.size())
      model.fault($sformatf("missing-line scene: %0d columns, line 3 absent in %0d, line 4 found in %0d",
                            checked.size(), missing_three, found_four));
    keep_checked = 1'b0;
    expect_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'd4, "FRAMES after four frames");
    write_buffer_frames();
    expect_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'd5, "FRAMES after the write-buffer frames");
  endtask

  // RANDOM CONFIGURATION AND TRAFFIC
  bit pause_request;
  bit stream_paused;
  bit random_done;

  function automatic void random_column(lpe_scene scene, int frame, int column, int chaos, output candidate_t slots [LINES]);
    scene.make_column(rng, frame, column, slots);
    if (rng.chance(chaos)) begin
      int i;
      i = rng.below(LINES);
      slots[i] = make_peak(rng, rng.range(0, 2047), 0, 255);
      slots[i].valid = rng.chance(80);
    end
    if (rng.chance(chaos)) begin
      int i;
      i = rng.below(LINES - 1);
      slots[i + 1].row = slots[i].row;
    end
  endfunction

  // Pushes one column, or a fault in the beat sequence instead of it.
  function automatic int random_step(lpe_scene scene, int frame, int column, int fault_percent, int max_column);
    candidate_t slots [LINES];
    column_beat_t first;
    column_beat_t second;
    bit [31:0] reserved;
    int kind;
    random_column(scene, frame, column, 10, slots);
    reserved = rng.next();
    make_beats(column == 0, column, slots, reserved[3:0], reserved[7:4], first, second);
    kind = 0;
    if (rng.chance(fault_percent)) kind = rng.range(1, 7);
    case (kind)
      1: begin
        push_beat(first);
        push_idle(1);
      end
      2: push_beat(second);
      3: begin
        push_beat(first);
        second.column = second.column + 10'(rng.range(1, 3));
        push_beat(second);
      end
      4: begin
        push_beat(first);
        second.frame_start = ~second.frame_start;
        push_beat(second);
      end
      5: begin
        if (column > 0 && column + 3 < max_column) begin
          make_beats(1'b0, column + rng.range(1, 3), slots, reserved[11:8], reserved[15:12], first, second);
        end else if (column > 2) begin
          make_beats(1'b0, column - 2, slots, reserved[11:8], reserved[15:12], first, second);
        end
        push_beat(first);
        push_beat(second);
      end
      6: begin
        if (column != 0) begin
          first.frame_start = 1'b1;
          second.frame_start = 1'b1;
        end
        push_beat(first);
        push_beat(second);
        push_spacing();
      end
      7: begin
        push_beat(first);
        push_beat(first);
        push_beat(second);
        push_spacing();
        return column + 1;
      end
      default: begin
        push_beat(first);
        push_beat(second);
        if (LANES == 3) begin
          if (fault_percent > 0 && rng.chance(4)) push_early(slots, column + 1, max_column);
          else push_spacing();
        end
        return column + 1;
      end
    endcase
    return column;
  endfunction

  // The next column, or the next frame's first, right after an accepted column at three lanes.
  // The input stage drops it for its spacing, and the caller sends the same column again.
  function automatic void push_early(candidate_t slots [LINES], int column, int max_column);
    column_beat_t first;
    column_beat_t second;
    if (column >= max_column) column = 0;
    make_beats(column == 0, column, slots, 4'h0, 4'h0, first, second);
    push_beat(first);
    push_beat(second);
  endfunction

  task automatic random_traffic(lpe_scene scene, int columns_total, bit full_frame, int fault_percent);
    int column;
    int frame;
    int length;
    int sent;
    frame = 0;
    sent = 0;
    column = 0;
    length = COLUMNS;
    if (!full_frame) length = rng.range(1, 100);
    while (sent < columns_total) begin
      if (pause_request) begin
        stream_drain();
        wait_cycles(FLIGHT_CYCLES + 4);
        stream_paused = 1'b1;
        while (pause_request) @(posedge clk_core);
        stream_paused = 1'b0;
      end
      column = random_step(scene, frame, column, (full_frame && frame == 0) ? 0 : fault_percent, length);
      sent++;
      if (rng.chance(20)) push_idle(rng.range(1, 6));
      if (column >= length) begin
        frame++;
        column = 0;
        if (rng.chance(8)) length = rng.range(101, 127);
        else length = rng.range(1, 100);
        if (rng.chance(10)) push_idle(rng.range(1, 3));
      end
      stream_below(8);
    end
    stream_drain();
  endtask

  // A read-only or unmapped address.
  function automatic bit [11:0] special_address();
    case (side_rng.below(4))
      0: return 12'(ADDR_STATUS + 12'(4 * side_rng.below(3)));
      1: return 12'(ADDR_ID + 12'(side_rng.below(4)));
      2: return 12'(12'h01C + 12'(4 * side_rng.below(9)));
      default: return 12'(12'h080 + 12'(4 * side_rng.below(480)));
    endcase
  endfunction

  task automatic quiet_write(bit [11:0] address, bit [31:0] data);
    pause_request = 1'b1;
    while (!stream_paused && !random_done) @(posedge clk_core);
    if (!stream_paused) wait_cycles(FLIGHT_CYCLES + 4);
    axi_write(address, data);
    pause_request = 1'b0;
    while (stream_paused) @(posedge clk_core);
  endtask

  task automatic random_registers(lpe_scene scene, bit table_full);
    bit [31:0] value;
    while (!random_done) begin
      int choice;
      int address;
      wait_cycles(side_rng.range(5, 120));
      if (random_done) break;
      choice = side_rng.below(100);
      address = side_rng.below(LINES) * 64;
      address += side_rng.below(table_full ? 64 : 8);
      if (choice < 25 && LANES == 3) write_segment(((driven_column + 32) >> 4) % (table_full ? 64 : 8), side_rng);
      else if (choice < 25) axi_write(ADDR_COEF + 12'(4 * address), table_word(address, 1, side_rng));
      else if (choice < 35) axi_read(ADDR_COEF + 12'(4 * address), value);
      else if (choice < 45) axi_write(ADDR_XMAP + 12'(4 * (address >> 6)), table_word(address, 1, side_rng));
      else if (choice < 60) axi_read(ADDR_COUNT, value);
      else if (choice < 68) axi_read(ADDR_STATUS, value);
      else if (choice < 72) axi_read(ADDR_FRAMES, value);
      else if (choice < 76) axi_read(special_address(), value);
      else if (choice < 80) axi_write(special_address(), side_rng.next());
      else if (choice < 84) axi_write(ADDR_COEF + 12'(4 * address), table_word(address, 1, side_rng), 4'(address % 15));
      else if (choice < 88) quiet_write(ADDR_THRESH, 32'(side_rng.range(0, 60)));
      else if (choice < 92) quiet_write(ADDR_GATE, 32'(side_rng.range(8, 300)));
      else if (choice < 96) begin
        int j;
        j = side_rng.below(LINES);
        quiet_write(ADDR_LINE_ROW + 12'(4 * j), 32'(scene.nominal[j] + side_rng.range(-40, 40)));
      end else begin
        quiet_write(ADDR_CTRL, 32'h0);
        wait_cycles(60);
        quiet_write(ADDR_CTRL, 32'h1);
      end
    end
  endtask

  task automatic test_random();
    lpe_scene scene;
    bit table_full;
    int last;
    int thresh;
    int gate;
    int x0_base;
    int x0_step;
    int x1_base;
    int x1_step;
    scene = new();
    last = 0;
    for (int j = 0; j < LINES; j++) begin
      last = last + rng.range(60, 250);
      scene.nominal[j] = last;
      scene.gain[j] = rng.range(2, 14);
      scene.lit[j] = rng.chance(90);
    end
    scene.bump_center = rng.range(0, 200);
    scene.bump_speed = rng.range(-30, 30);
    scene.bump_height = rng.range(0, 40);
    scene.bump_width = rng.range(20, 90);
    scene.tilt = rng.range(-60, 60);
    scene.drift = rng.range(-4, 4);
    scene.weak_percent = rng.range(0, 10);
    scene.flat_percent = rng.range(0, 10);
    scene.double_percent = rng.range(0, 10);
    scene.noise_percent = rng.range(0, 20);
    scene.weak_peak = rng.range(0, 30);
    table_full = (seed % 2 == 1);

    thresh = rng.range(0, 40);
    gate = rng.range(16, 200);
    configure(scene, thresh, gate);
    x0_base = rng.range(0, 4000);
    x0_step = rng.range(0, 8000);
    x1_base = rng.range(-512, 512);
    x1_step = rng.range(-64, 64);
    write_xmap(x0_base, x0_step, x1_base, x1_step);
    load_table(0, table_full ? 63 : 7, 1);
    set_run(1'b1);

    axi_random_delays = 1'b1;
    random_done = 1'b0;
    fork
      begin
        random_traffic(scene, table_full ? 2400 : 1600, table_full, 6);
        random_done = 1'b1;
      end
      random_registers(scene, table_full);
      begin
        int resets;
        resets = 0;
        while (!random_done) begin
          wait_cycles(reset_rng.range(900, 1800));
          if (!random_done && resets < 2 && reset_rng.chance(60)) begin
            to_cfg_edge();
            assert_core_reset();
            repeat (reset_rng.range(2, 4)) @(posedge clk_cfg);
            #1;
            release_core_reset();
            stream.delete();
            push_idle(RESTART_WINDOW + 2);
            resets++;
          end
        end
      end
    join
    axi_idle();
    axi_random_delays = 1'b0;
    settle();
    read_registers();
  endtask

  // SEED RANGES
  // +seed=A:B runs the random test for seeds A to B in one simulation. Each seed starts from both
  // resets with a fresh model, half a core period before a clk_cfg rising edge as a run of its own
  // does, and a seed that fails is named in its own line.
  function automatic void clear_state();
    model = new();
    rng = new(seed);
    side_rng = new(seed + 3000);
    reset_rng = new(seed + 4000);
    junk = new(seed + 1000);
    axi_rng = new(seed + 2000);
    mismatches = 0;
    checking = 1'b0;
    watchdog_cycles = 120000;
    max_latency = 0;
    frame_cycles = 0;
    last_frame_start_cycle = -1;
    frame_columns_seen = 0;
    keep_checked = 1'b0;
    driven_column = 0;
    driven_frames = 0;
    driven_beats = 0;
    last_served = 0;
    offered_together = 1'b0;
    commands_since_cfg_reset = 0;
    axi_random_delays = 1'b0;
    core_release_cfg = -100;
    cfg_release_cfg = -100;
    pause_request = 1'b0;
    stream_paused = 1'b0;
    random_done = 1'b0;
    write_cmd = null;
    read_cmd = null;
    stream.delete();
    write_queue.delete();
    read_queue.delete();
    checked.delete();
  endfunction

  task automatic finish_seed(ref int failed_seeds);
    axi_idle();
    settle();
    foreach (model.expected[n]) begin
      if (model.expected[n].due[0] || model.expected[n].due[1])
        report($sformatf("profile of column %0d never checked", model.expected[n].column));
    end
    if (mismatches == 0 && model.error_count == 0) begin
      $display("seed %0d PASS, columns accepted %0d, dropped %0d", seed, model.accepted_columns, model.dropped_columns);
    end else begin
      $display("seed %0d FAIL: %0d mismatches, %0d model faults", seed, mismatches, model.error_count);
      failed_seeds++;
    end
  endtask

  task automatic run_seed_range(int first_seed, int last_seed);
    int failed_seeds;
    failed_seeds = 0;
    for (seed = first_seed; seed <= last_seed; seed++) begin
      if (seed != first_seed) begin
        @(posedge clk_cfg);
        @(negedge clk_core);
        @(negedge clk_core);
        #1;
        clear_state();
        watchdog_cycles = cycle + 120000;
      end
      $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
      start_bench();
      test_random();
      finish_seed(failed_seeds);
    end
    if (failed_seeds == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d of %0d seeds failed", failed_seeds, last_seed - first_seed + 1);
    $finish;
  endtask

  // MAIN
  initial begin
    string seed_text;
    int first_seed;
    int last_seed;
    test_name = "workload";
    seed = 1;
    trace = $test$plusargs("trace");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    clear_state();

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

    if (test_name == "random" && $value$plusargs("seed=%s", seed_text)
        && $sscanf(seed_text, "%d:%d", first_seed, last_seed) == 2) begin
      seed = first_seed;
      clear_state();
      run_seed_range(first_seed, last_seed);
    end

    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    if (test_name == "second_review") begin
      rst_core_n = 1'b0;
      rst_cfg_n = 1'b0;
      core_in_reset = 1'b1;
      cfg_in_reset = 1'b1;
      repeat (2) @(posedge clk_cfg);
      checking = 1'b1;
    end else begin
      start_bench();
    end

    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "coef": test_coef();
      "axi": test_axi();
      "review": test_review();
      "second_review": test_second_review();
      "random": test_random();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase

    // END OF RUN
    axi_idle();
    settle();
    foreach (model.expected[n]) begin
      if (model.expected[n].due[0] || model.expected[n].due[1])
        report($sformatf("profile of column %0d never checked", model.expected[n].column));
    end
    $display("columns accepted %0d, dropped %0d, cycles %0d", model.accepted_columns, model.dropped_columns, cycle);
    if (max_latency > 0) $display("FIGURE latency_cycles %0d", max_latency);
    if (mismatches == 0 && model.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches, %0d model faults", mismatches, model.error_count);
    end
    $finish;
  end

endmodule
