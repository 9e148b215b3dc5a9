// Reset crossing check, nothing outside a reset's domain moves before the clk_core edge.
`timescale 1ns/1ps

`define WATCH(signal) begin values.push_back(256'(signal)); names.push_back(`"signal`"); end

`define WATCH_SRAM(wrapper) begin \
  `WATCH(wrapper.port0_enable) \
  `WATCH(wrapper.port1_enable) \
  `WATCH(wrapper.u_macro.csb0) \
  `WATCH(wrapper.u_macro.web0) \
  `WATCH(wrapper.u_macro.addr0) \
  `WATCH(wrapper.u_macro.din0) \
  `WATCH(wrapper.u_macro.csb1) \
  `WATCH(wrapper.u_macro.addr1) \
end

module reset_crossing_tb;
  localparam realtime SETTLE = 0.1;             // snapshot after each clk_core rising edge
  localparam realtime EARLY = 3.0;              // pin after the edge
  localparam realtime LATE = 0.04;              // pin before the next edge
  localparam realtime NUDGE = 0.01;             // first look after the pin
  localparam realtime STEP = 0.5;               // between looks
  localparam realtime LAST_LOOK = 0.005;        // last look before the next edge
  localparam int      LIMIT = 400;              // clk_cfg cycles a handshake may take
  localparam int      TRIES = 24;               // COEF writes offered for one reset
  localparam int      WAIT_CYCLES = 400;        // clk_core cycles to wait for columns in flight
  localparam int      PULSE = 4;                // clk_cfg cycles of each reset pulse

  // CLOCKS AND PORTS
  real          period_ns = 13.02;
  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         col_valid = 1'b0;
  logic [159:0] col_data = '0;
  wire          prof_valid;
  wire  [175:0] prof_data;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  lpe_top #(
    .LANES (4)
  ) dut (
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clk_cfg is clk_core divided by two with rising edges aligned.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core) clk_cfg <= ~clk_cfg;

  // EDGE TIMES
  realtime last_edge = 0.0;
  realtime cycle_time = 13.02;

  always @(posedge clk_core) begin
    cycle_time = $realtime - last_edge;
    last_edge = $realtime;
  end

  // WATCHED SIGNALS
  function automatic void capture(ref logic [255:0] values [$], ref string names [$]);
    values.delete();
    names.delete();
    `WATCH(dut.u_cfg.perform)
    `WATCH(dut.u_cfg.finish)
    `WATCH(dut.u_cfg.write_blocked)
    `WATCH(dut.u_cfg.lane_hits)
    `WATCH(dut.u_cfg.cm_csb)
    `WATCH(dut.u_cfg.cm_web)
    `WATCH(dut.u_cfg.cm_addr)
    `WATCH(dut.u_cfg.cm_din)
    `WATCH(dut.u_cfg.core_up)
    `WATCH(dut.u_cfg.command_held)
    `WATCH(dut.u_cfg.table_reading)
    `WATCH(dut.u_cfg.acknowledge)
    `WATCH(dut.u_cfg.acknowledge ^ dut.u_cfg.finish)
    `WATCH(dut.u_cfg.run)
    `WATCH(dut.u_cfg.thresh_level)
    `WATCH(dut.u_cfg.gate_rows)
    `WATCH(dut.u_cfg.line_row)
    `WATCH(dut.u_cfg.xmap)
    `WATCH(dut.u_cfg.predict_nominal)
    `WATCH(dut.lane_rd_valid)
    `WATCH(dut.lane_rd_addr)
    `WATCH_SRAM(dut.u_pmem0)
    `WATCH_SRAM(dut.u_pmem1)
    `WATCH_SRAM(dut.u_pmem2)
    `WATCH_SRAM(dut.u_pmem3)
    `WATCH_SRAM(dut.u_cmem0)
    `WATCH_SRAM(dut.u_cmem1)
    `WATCH_SRAM(dut.u_cmem2)
    `WATCH_SRAM(dut.g_cmem3.u_cmem3)
  endfunction

  logic [255:0] snapshot [$];
  string        watched [$];

  always @(posedge clk_core) begin
    #(SETTLE);
    capture(snapshot, watched);
  end

  // CROSSING CHECK
  // From just after a reset pin falls to just before the next clk_core rising edge, every watched
  // signal is compared with its snapshot every STEP. A signal that moves counts once for that
  // reset. The reset must then reach the watched signals by the third edge, or it proves nothing.
  string scenario = "";
  string timing = "";
  bit    checking = 1'b0;
  int    changes [string];
  int    problems = 0;

  task automatic compare(input string pin, input realtime fell, ref logic [255:0] held [$], ref bit moved [int]);
    logic [255:0] values [$];
    string        names [$];
    capture(values, names);
    foreach (values[i])
      if (values[i] !== held[i] && !moved.exists(i)) begin
        moved[i] = 1'b1;
        changes[scenario]++;
        changes[{scenario, " ", timing}]++;
        $display("CROSSING CHANGE %0.3f ns, scenario %s %s, %0.3f ns after %s fell: %s %0h -> %0h", $realtime,
                 scenario, timing, $realtime - fell, pin, names[i], held[i], values[i]);
      end
  endtask

  task automatic check_crossing(input string pin);
    realtime      fell;
    realtime      offset;
    realtime      next_edge;
    logic [255:0] held [$];
    logic [255:0] later [$];
    string        names [$];
    bit           moved [int];
    int           reached = 0;

    fell = $realtime;
    offset = fell - last_edge;
    next_edge = last_edge + cycle_time;
    held = snapshot;
    if (offset <= SETTLE) begin
      problems++;
      $display("CROSSING SETUP %0.3f ns, scenario %s %s: %s fell before the snapshot", fell, scenario, timing, pin);
    end

    #(NUDGE);
    compare(pin, fell, held, moved);
    while ($realtime + STEP < next_edge - LAST_LOOK) begin
      #(STEP);
      compare(pin, fell, held, moved);
    end
    #(next_edge - LAST_LOOK - $realtime);
    compare(pin, fell, held, moved);

    repeat (3) @(posedge clk_core);
    #(2 * SETTLE);
    capture(later, names);
    foreach (later[i]) reached += later[i] !== held[i];
    $display("CROSSING PLACED %0.3f ns, scenario %s %s: %s fell %0.3f ns after an edge, %0d watched signals moved by the third edge",
             fell, scenario, timing, pin, offset, reached);
    if (reached == 0) begin
      problems++;
      $display("CROSSING SETUP scenario %s %s: %s reached no watched signal", scenario, timing, pin);
    end
  endtask

  always @(negedge rst_core_n) if (checking) check_crossing("rst_core_n");
  always @(negedge rst_cfg_n) if (checking) check_crossing("rst_cfg_n");

  // RESULT
  string order [4] = '{"a", "b", "c", "d"};
  string situation [string] = '{
    "a": "core reset, COEF write blocked by a lane read",
    "b": "core reset, COEF write performed",
    "c": "configuration reset, COEF write performed",
    "d": "configuration reset, columns in flight"
  };
  int placed [string];

  task automatic conclude();
    int total = 0;
    foreach (order[i]) begin
      string name = order[i];
      int count = changes.exists(name) ? changes[name] : 0;
      int early = changes.exists({name, " early"}) ? changes[{name, " early"}] : 0;
      int late = changes.exists({name, " late"}) ? changes[{name, " late"}] : 0;
      int resets = placed.exists(name) ? placed[name] : 0;
      $display("CROSSING SCENARIO %s: %0d of 2 resets placed, %0d changes (early %0d, late %0d), %s", name, resets,
               count, early, late, situation[name]);
      total += count;
      if (resets != 2) problems++;
    end
    if (total > 0 || problems > 0) begin
      $display("CROSSING FAIL: %0d changes", total);
      $fatal(1);
    end
    $display("CROSSING PASS");
    $finish;
  endtask

  task automatic stall(input string what);
    problems++;
    $display("CROSSING ERROR %0.3f ns, scenario %s: %s", $realtime, scenario, what);
    conclude();
  endtask

  // AXI4-LITE
  // Valid is raised at a falling edge of clk_cfg, and a ready seen at a falling edge completes the
  // handshake at the next rising edge. Both response readies stay high. A configuration reset
  // resets the master too, so an access that it meets is given up.
  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(negedge clk_cfg);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge clk_cfg);
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    while (s_axil_awready !== 1'b1 && rst_cfg_n) begin
      @(negedge clk_cfg);
      if (++waited > LIMIT) stall($sformatf("write to %h never taken", address));
    end
    @(negedge clk_cfg);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (s_axil_bvalid !== 1'b1 && rst_cfg_n) begin
      @(negedge clk_cfg);
      if (++waited > LIMIT) stall($sformatf("write to %h never answered", address));
    end
    @(negedge clk_cfg);
  endtask

  // Registers away from their reset values, so that a clear shows.
  task automatic configure();
    axi_write(12'h008, 32'h20);
    axi_write(12'h00C, 32'h50);
    for (int line = 0; line < 8; line++) begin
      axi_write(12'h040 + 12'(4 * line), 32'(130 + 256 * line));
      axi_write(12'h060 + 12'(4 * line), 32'h0200_0010 + 32'(line));
      axi_write(12'h800 + 12'(256 * line), 32'h0001_0100 + 32'(line));
    end
    axi_write(12'h404, 32'd1);
    axi_write(12'h004, 32'd1);
  endtask

  // COLUMNS
  // Column 0 of a frame again and again, one candidate on each nominal line row (128 + 256 j), so
  // that lane k reads COEF words {k, 0} and {k + 4, 0} on alternate cycles.
  bit streaming = 1'b0;

  function automatic logic [159:0] column_beat(input bit beat);
    logic [159:0] data = '0;
    data[159] = 1'b1;
    data[158] = beat;
    for (int k = 0; k < 4; k++) begin
      data[36*k + 35] = 1'b1;
      data[36*k + 24 +: 11] = 11'(128 + 256 * (4 * beat + k));
      data[36*k + 16 +: 8] = 8'd40;
      data[36*k + 8 +: 8] = 8'd200;
      data[36*k +: 8] = 8'd60;
    end
    return data;
  endfunction

  initial forever begin
    @(negedge clk_core);
    col_valid = streaming;
    col_data = streaming ? column_beat(1'b0) : '0;
    if (streaming) begin
      @(negedge clk_core);
      col_data = column_beat(1'b1);
    end
  end

  // RESET PLACEMENT
  typedef enum {BLOCKED_WRITE, TABLE_WRITE, TRAFFIC} moment_t;

  bit fired;
  bit given_up;

  function automatic bit moment_seen(input moment_t moment);
    case (moment)
      BLOCKED_WRITE: return dut.u_cfg.write_blocked === 1'b1;
      TABLE_WRITE: return dut.u_cfg.perform === 1'b1 && dut.u_cfg.table_write === 1'b1;
      default: return dut.u_cfg.run === 1'b1 && (|dut.lane_rd_valid) === 1'b1;
    endcase
  endfunction

  // The pin falls in the cycle in which the moment is seen, EARLY after its edge or LATE before
  // the next one.
  task automatic reset_at(input bit core_pin, input moment_t moment, input bit late);
    while (!fired && !given_up) begin
      @(posedge clk_core);
      #(SETTLE);
      if (moment_seen(moment)) begin
        #((late ? cycle_time - LATE : EARLY) - SETTLE);
        fired = 1'b1;
        if (core_pin) rst_core_n = 1'b0;
        else rst_cfg_n = 1'b0;
        repeat (PULSE) @(posedge clk_cfg);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_cfg_n = 1'b1;
      end
    end
  endtask

  // COEF words {0, 0} and {4, 0} in turn, one of which lane 0 reads in any cycle.
  task automatic offer_writes();
    for (int attempt = 0; attempt < TRIES && !fired; attempt++)
      axi_write(attempt % 2 ? 12'hC00 : 12'h800, 32'h0001_0200 + 32'(attempt));
    given_up = 1'b1;
  endtask

  task automatic wait_for_traffic();
    for (int waited = 0; waited < WAIT_CYCLES && !fired; waited++)
      @(posedge clk_core);
    given_up = 1'b1;
  endtask

  task automatic run_scenario(input string name, input bit core_pin, input moment_t moment, input bit late);
    scenario = name;
    timing = late ? "late" : "early";
    fired = 1'b0;
    given_up = 1'b0;
    fork
      if (moment == TRAFFIC) wait_for_traffic();
      else offer_writes();
      reset_at(core_pin, moment, late);
    join
    if (fired) placed[name]++;
    else $display("CROSSING SETUP scenario %s %s: the reset could not be placed (%s)", name, timing, situation[name]);
    wait_cfg(16);
    if (!core_pin) configure();
    wait_cfg(16);
  endtask

  // SEQUENCE
  initial begin
    wait_cfg(8);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    wait_cfg(12);
    configure();
    streaming = 1'b1;
    wait_cfg(20);
    checking = 1'b1;

    for (int late = 0; late < 2; late++) begin
      run_scenario("a", 1'b1, BLOCKED_WRITE, late);
      run_scenario("b", 1'b1, TABLE_WRITE, late);
      run_scenario("c", 1'b0, TABLE_WRITE, late);
      run_scenario("d", 1'b0, TRAFFIC, late);
    end

    conclude();
  end

endmodule
