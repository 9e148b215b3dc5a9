// Probe of the cycles at which COUNT takes candidate drops and dropped beats.
`timescale 1ns/1ps
module probe_tb;
  logic clk_core = 0, clk_cfg = 0, rst_core_n = 0, rst_cfg_n = 0;
  logic col_valid = 0; logic [159:0] col_data = 0;
  wire prof_valid; wire [175:0] prof_data;
  logic awvalid = 0, wvalid = 0, bready = 1, arvalid = 0, rready = 1;
  logic [11:0] awaddr = 0, araddr = 0; logic [31:0] wdata = 0; logic [3:0] wstrb = 4'hF;
  wire awready, wready, bvalid, arready, rvalid; wire [1:0] bresp, rresp; wire [31:0] rdata;
  wire [7:0] scan_out;
  lpe_top dut (.clk_core, .clk_cfg, .rst_core_n, .rst_cfg_n, .col_valid, .col_data, .prof_valid, .prof_data,
    .s_axil_awvalid(awvalid), .s_axil_awready(awready), .s_axil_awaddr(awaddr), .s_axil_wvalid(wvalid),
    .s_axil_wready(wready), .s_axil_wdata(wdata), .s_axil_wstrb(wstrb), .s_axil_bvalid(bvalid), .s_axil_bready(bready),
    .s_axil_bresp(bresp), .s_axil_arvalid(arvalid), .s_axil_arready(arready), .s_axil_araddr(araddr),
    .s_axil_rvalid(rvalid), .s_axil_rready(rready), .s_axil_rdata(rdata), .s_axil_rresp(rresp),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h0), .scan_out(scan_out));
  // CLOCKS
  always #6.51 clk_core = ~clk_core;
  always @(posedge clk_core) clk_cfg <= ~clk_cfg;
  int edges = 0; always @(posedge clk_core) edges++;
  int c0 = -1000;
  int last_d = -1, last_b = -1;
  always @(negedge clk_core) begin
    if (dut.u_cfg.drops != last_d || dut.u_cfg.beats != last_b)
      $display("cycle %0d: drops %0d beats %0d", edges - c0, dut.u_cfg.drops, dut.u_cfg.beats);
    last_d = dut.u_cfg.drops; last_b = dut.u_cfg.beats;
  end
  function automatic logic [159:0] beat(bit fs, bit b, int col, int r0, int r1);
    logic [159:0] d = 0;
    d[159] = fs; d[158] = b; d[157:148] = col;
    if (r0 >= 0) begin d[35] = 1; d[34:24] = r0; d[23:16] = 50; d[15:8] = 100; d[7:0] = 50; end
    if (r1 >= 0) begin d[71] = 1; d[70:60] = r1; d[59:52] = 50; d[51:44] = 100; d[43:36] = 50; end
    return d;
  endfunction
  task send(logic [159:0] d); @(negedge clk_core); col_valid = 1; col_data = d; endtask
  task idle(int n); repeat (n) begin @(negedge clk_core); col_valid = 0; end endtask
  initial begin
    repeat (4) @(posedge clk_core); rst_core_n = 1; rst_cfg_n = 1;
    repeat (10) @(posedge clk_core);
    @(posedge clk_cfg); #1 awvalid = 1; wvalid = 1; awaddr = 12'h004; wdata = 1;
    do @(posedge clk_cfg); while (!(awready && wready)); #1 awvalid = 0; wvalid = 0;
    do @(posedge clk_cfg); while (!bvalid);
    repeat (10) @(posedge clk_core);
    // column 0 frame_start with two candidates near line 0: one dropped
    @(negedge clk_core); col_valid = 1; col_data = beat(1, 0, 0, 128, 130); c0 = edges + 1 - 1;
    $display("column 0 beat 0 at cycle 0");
    send(beat(1, 1, 0, -1, -1));
    idle(1);
    send(beat(0, 1, 7, -1, -1)); $display("lone beat 1 at cycle 3");
    idle(6);
    send(beat(0, 0, 1, 300, -1)); $display("unpaired beat 0 at cycle 10");
    idle(6);
    send(beat(0, 0, 9, 300, -1)); $display("index-rule column at cycle 17");
    send(beat(0, 1, 9, -1, -1));
    idle(20);
    $finish;
  end
endmodule
