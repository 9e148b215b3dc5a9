// Four-state reset check, no unknown control output after each reset.
`timescale 1ns/1ps

module reset_check_tb;
  localparam real CORE_HALF = 6.51;             // 13.02 ns
  localparam int  LIMIT = 400;                  // clk_cfg cycles a handshake may take

  // CLOCKS AND PORTS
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clk_cfg is clk_core divided by two with rising edges aligned.
  always #(CORE_HALF) clk_core = ~clk_core;
  always @(posedge clk_core) clk_cfg <= ~clk_cfg;

  // OUTPUT CHECK
  // Outputs are sampled at the falling edge of clk_core, away from both clocks' rising edges.
  string phase = "start";
  bit    checking = 1'b0;
  int    samples [string];
  int    unknowns [string];
  int    beats [string];
  int    reported = 0;

  task automatic report_unknown(input string name, input string value);
    unknowns[phase]++;
    if (reported++ < 20) $display("RESET FAIL %0.2f ns, %s: %s unknown (%s)", $realtime, phase, name, value);
  endtask

  always @(negedge clk_core) if (checking) begin
    samples[phase]++;
    if ($isunknown(prof_valid)) report_unknown("prof_valid", $sformatf("%b", prof_valid));
    if ($isunknown(s_axil_awready)) report_unknown("s_axil_awready", $sformatf("%b", s_axil_awready));
    if ($isunknown(s_axil_wready)) report_unknown("s_axil_wready", $sformatf("%b", s_axil_wready));
    if ($isunknown(s_axil_bvalid)) report_unknown("s_axil_bvalid", $sformatf("%b", s_axil_bvalid));
    if ($isunknown(s_axil_arready)) report_unknown("s_axil_arready", $sformatf("%b", s_axil_arready));
    if ($isunknown(s_axil_rvalid)) report_unknown("s_axil_rvalid", $sformatf("%b", s_axil_rvalid));
    if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
    if ($isunknown(prof_data)) report_unknown(prof_valid === 1'b1 ? "prof_data with prof_valid" : "prof_data", $sformatf("%h", prof_data));
    if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) report_unknown("s_axil_bresp", $sformatf("%b", s_axil_bresp));
    if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rresp)) report_unknown("s_axil_rresp", $sformatf("%b", s_axil_rresp));
    if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata)) report_unknown("s_axil_rdata", $sformatf("%h", s_axil_rdata));
    if (prof_valid === 1'b1) beats[phase]++;
  end

  // AXI4-LITE
  // Valid is raised at a falling edge of clk_cfg, and a ready seen at a falling edge completes the
  // handshake at the next rising edge. Both response readies stay high.
  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(negedge clk_cfg);
  endtask

  // A configuration reset resets the master too, so an access that it meets is given up.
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
      if (++waited > LIMIT) $fatal(1, "RESET FAIL write to %h never taken", address);
    end
    @(negedge clk_cfg);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (s_axil_bvalid !== 1'b1 && rst_cfg_n) begin
      @(negedge clk_cfg);
      if (++waited > LIMIT) $fatal(1, "RESET FAIL write to %h never answered", address);
    end
    @(negedge clk_cfg);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge clk_cfg);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    while (s_axil_arready !== 1'b1 && rst_cfg_n) begin
      @(negedge clk_cfg);
      if (++waited > LIMIT) $fatal(1, "RESET FAIL read of %h never taken", address);
    end
    @(negedge clk_cfg);
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && rst_cfg_n) begin
      @(negedge clk_cfg);
      if (++waited > LIMIT) $fatal(1, "RESET FAIL read of %h never answered", address);
    end
    data = s_axil_rdata;
    @(negedge clk_cfg);
  endtask

  // COLUMNS
  // Column 0 of a frame, one candidate on each nominal line row (128 + 256 j).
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

  task automatic send_column();
    @(negedge clk_core);
    col_valid = 1'b1;
    col_data = column_beat(1'b0);
    @(negedge clk_core);
    col_data = column_beat(1'b1);
    @(negedge clk_core);
    col_valid = 1'b0;
    col_data = '0;
  endtask

  task automatic start_engine();
    // Coefficients of segment 0 for every line, the words that column 0 reads.
    for (int line = 0; line < 8; line++)
      axi_write(12'h800 + 12'(4 * 64 * line), 32'h0001_0100 + 32'(line));
    axi_write(12'h004, 32'd1);
  endtask

  // SEQUENCE
  logic [31:0] word;
  string phases [3] = '{"both resets", "rst_core_n alone", "rst_cfg_n alone"};

  initial begin
    // Both resets from power-up, with every register unknown.
    phase = phases[0];
    repeat (2) @(negedge clk_cfg);
    checking = 1'b1;
    wait_cfg(6);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    wait_cfg(12);
    axi_read(12'h000, word);
    $display("RESET INFO %s: ID reads %h", phase, word);
    start_engine();
    send_column();
    wait_cfg(30);

    // Core reset alone, with a column in flight and a read taken just before it.
    phase = phases[1];
    send_column();
    fork
      axi_read(12'h008, word);
      begin
        repeat (6) @(negedge clk_core);
        rst_core_n = 1'b0;
        wait_cfg(6);
        rst_core_n = 1'b1;
      end
    join
    $display("RESET INFO %s: THRESH reads %h", phase, word);
    wait_cfg(12);
    send_column();
    wait_cfg(30);

    // Configuration reset alone, with a column in flight and a write offered.
    phase = phases[2];
    send_column();
    fork
      axi_write(12'h00C, 32'h20);
      begin
        repeat (3) @(negedge clk_core);
        rst_cfg_n = 1'b0;
        wait_cfg(6);
        rst_cfg_n = 1'b1;
      end
    join
    wait_cfg(12);
    axi_read(12'h004, word);
    $display("RESET INFO %s: CTRL reads %h", phase, word);
    start_engine();
    send_column();
    wait_cfg(30);
    checking = 1'b0;

    // RESULT
    begin
      int failed;
      string name;
      bit bad;
      failed = 0;
      foreach (phases[i]) begin
        name = phases[i];
        bad = unknowns.exists(name) || !beats.exists(name);
        $display("RESET %s %s: %0d samples, %0d unknown values, %0d profile beats",
                 bad ? "FAIL" : "PASS", name, samples.exists(name) ? samples[name] : 0,
                 unknowns.exists(name) ? unknowns[name] : 0, beats.exists(name) ? beats[name] : 0);
        failed += bad;
      end
      if (failed) $fatal(1, "RESET FAIL %0d of 3 phases", failed);
    end
    $display("RESET CHECK PASS");
    $finish;
  end

endmodule
