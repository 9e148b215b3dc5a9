// Scan flush test of the stitched netlist, a shift through all eight chains.
`timescale 1ns/1ps

module scan_flush_tb;
  localparam int CHAINS = 8;
  localparam int EXTRA = 128;                   // bits shifted beyond the longest chain
  localparam int MARKER = 10;
  localparam real HALF_PERIOD = 25.0;           // 50 ns shift clock

  logic       clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire        prof_valid;
  wire [175:0] prof_data;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire        s_axil_bvalid;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_arready;
  wire        s_axil_rvalid;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;

  // Both clock ports take one net, so they are in phase by construction.
  lpe_top dut (
    .clk_core       (clock),
    .clk_cfg        (clock),
    .rst_core_n     (1'b1),
    .rst_cfg_n      (1'b1),
    .col_valid      (1'b0),
    .col_data       (160'd0),
    .prof_valid     (prof_valid),
    .prof_data      (prof_data),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(HALF_PERIOD) clock = ~clock;

  // CHAIN LIST
  int listed [CHAINS];

  task automatic read_chain_list(input string path);
    int file;
    int seen [CHAINS];
    string line;
    int index, flops, lockups;
    string clocks;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL cannot open chain list %s", path);
    foreach (seen[i]) seen[i] = 0;
    while ($fgets(line, file)) begin
      if (line == "\n" || line == "") continue;
      if ($sscanf(line, "chain %d flops %d lockups %d clocks %s", index, flops, lockups, clocks) != 4)
        $fatal(1, "SCAN FAIL unreadable line in chain list: %s", line);
      if (index < 0 || index >= CHAINS || seen[index] || flops < 1)
        $fatal(1, "SCAN FAIL bad chain entry: %s", line);
      seen[index] = 1;
      listed[index] = flops;
    end
    $fclose(file);
    foreach (seen[i])
      if (!seen[i]) $fatal(1, "SCAN FAIL chain %0d is missing from %s", i, path);
  endtask

  // PATTERN
  // Each chain gets a marker of five ones, a zero, its own index in three bits and a zero, then
  // 0011 repeated from a phase of its own. Five ones in a row occur only in the marker, so its
  // place at the output gives the chain length, and a swapped or shorted chain shows its index.
  function automatic bit pattern(int chain, int position);
    bit [MARKER-1:0] marker;
    marker = {5'b11111, 1'b0, 3'(chain), 1'b0};
    if (position < MARKER) return marker[MARKER-1-position];
    return ((position - MARKER + chain) % 4) >= 2;
  endfunction

  // SHIFT
  logic observed [CHAINS][];
  int   errors = 0;

  initial begin
    string list_path;
    int total, longest;

    if (!$value$plusargs("chains=%s", list_path)) $fatal(1, "SCAN FAIL no +chains=FILE");
    read_chain_list(list_path);
    longest = 0;
    foreach (listed[i]) if (listed[i] > longest) longest = listed[i];
    total = longest + MARKER + EXTRA;
    foreach (observed[i]) observed[i] = new[total];

    // Input changes and output samples fall at the negative edge, half a period from the shift.
    for (int t = 0; t < total; t++) begin
      @(negedge clock);
      for (int i = 0; i < CHAINS; i++) begin
        observed[i][t] = scan_out[i];
        scan_in[i] = pattern(i, t);
      end
    end

    // CHECK
    // The bit shifted in before edge t appears at the output sample of step t + length.
    for (int i = 0; i < CHAINS; i++) begin
      int measured, wrong, unknown, first_bad;

      measured = -1;
      wrong = 0;
      unknown = 0;
      first_bad = -1;

      // The last match counts, since a two-state simulator starts the chain with random bits.
      for (int t = total - MARKER; t >= 0 && measured < 0; t--) begin
        bit found;
        found = 1'b1;
        for (int m = 0; m < MARKER; m++)
          if (observed[i][t + m] !== 1'(pattern(i, m))) found = 1'b0;
        if (found) measured = t;
      end

      for (int t = listed[i]; t < total; t++) begin
        if ($isunknown(observed[i][t])) unknown++;
        else if (observed[i][t] !== 1'(pattern(i, t - listed[i]))) wrong++;
        if (observed[i][t] !== 1'(pattern(i, t - listed[i])) && first_bad < 0) first_bad = t - listed[i];
      end

      if (measured != listed[i] || wrong || unknown) begin
        errors++;
        $display("SCAN FAIL chain %0d: length %0d, listed %0d, %0d wrong and %0d unknown of %0d bits, first bad bit %0d",
                 i, measured, listed[i], wrong, unknown, total - listed[i], first_bad);
      end else begin
        $display("SCAN PASS chain %0d: length %0d, %0d bits out as shifted in", i, measured, total - listed[i]);
      end
    end

    if (errors) $fatal(1, "SCAN FAIL %0d of %0d chains", errors, CHAINS);
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
