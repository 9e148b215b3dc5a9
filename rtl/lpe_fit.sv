// Fit lane of the laser profile engine.
module lpe_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,                 // cycle 2 + s
  input  logic [10:0] in_row,
  input  logic [7:0]  in_minus,
  input  logic [7:0]  in_peak,
  input  logic [7:0]  in_plus,
  output logic [18:3] out_u,                    // cycle 12 + s, without the bits that t drops
  output logic [7:0]  out_peak
);

  localparam int STEPS = 8;

  // Leading-one logarithm in U3.7, with a zero sample taken as 1.
  function automatic logic [9:0] log_u37(input logic [7:0] sample);
    logic [7:0] value;
    logic [2:0] exponent;
    logic [7:0] aligned;
    value = (sample == 8'd0) ? 8'd1 : sample;
    exponent = 3'd0;
    for (int i = 1; i < 8; i++)
      if (value[i])
        exponent = 3'(i);
    aligned = value << (3'd7 - exponent);
    log_u37 = {exponent, aligned[6:0]};
  endfunction

  // VALIDS
  logic             log_valid;
  logic             ratio_valid;
  logic [STEPS-2:0] step_valid;                 // step k registered at cycle 5 + s + k

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      log_valid <= 1'b0;
      ratio_valid <= 1'b0;
      step_valid <= '0;
    end else begin
      log_valid <= in_valid;
      ratio_valid <= log_valid;
      step_valid <= {step_valid[STEPS-3:0], ratio_valid};
    end

  // CLOCK GATE
  logic gclk;
  logic busy;

  assign busy = in_valid || log_valid || ratio_valid || |step_valid;

  lpe_clock_gate u_clock (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // LOGARITHMS
  logic [9:0]  log_minus;
  logic [9:0]  log_peak;
  logic [9:0]  log_plus;
  logic [10:0] log_row;
  logic [7:0]  log_sample;

  always_ff @(posedge gclk) begin
    log_minus <= log_u37(in_minus);
    log_peak <= log_u37(in_peak);
    log_plus <= log_u37(in_plus);
    log_row <= in_row;
    log_sample <= in_peak;
  end

  // NUMERATOR AND DENOMINATOR
  logic signed [10:0] numerator;
  logic [10:0]        curvature;                // 2b - a - c
  logic [11:0]        denominator;
  logic               zero_denominator;

  assign numerator = $signed({1'b0, log_plus}) - $signed({1'b0, log_minus});
  assign curvature = {log_peak, 1'b0} - {1'b0, log_minus} - {1'b0, log_plus};
  assign denominator = {curvature, 1'b0};
  assign zero_denominator = denominator == 12'd0;

  logic        ratio_sign;
  logic [11:0] ratio_remainder;
  logic [11:0] ratio_divisor;
  logic [10:0] ratio_row;
  logic [7:0]  ratio_sample;

  // A zero denominator divides 0 by 1, which gives the offset 0 that it needs.
  always_ff @(posedge gclk) begin
    ratio_sign <= numerator[10];
    ratio_remainder <= zero_denominator ? 12'd0 : 12'(numerator[10] ? -numerator : numerator);
    ratio_divisor <= zero_denominator ? 12'd1 : denominator;
    ratio_row <= log_row;
    ratio_sample <= log_sample;
  end

  // DIVIDER
  // Step k makes quotient bit 7 - k. The remainder stays below the divisor
  // because a qualified peak bounds |n| by q / 2.
  for (genvar k = 0; k < STEPS - 1; k++) begin : g_step
    logic [11:0] remainder_in;
    logic [11:0] divisor_in;
    logic [12:0] difference;
    logic [11:0] remainder;
    logic [11:0] divisor;
    logic [k:0]  quotient;
    logic        sign;
    logic [10:0] row;
    logic [7:0]  sample;

    if (k == 0) begin : g_first
      assign remainder_in = ratio_remainder;
      assign divisor_in = ratio_divisor;

      always_ff @(posedge gclk) begin
        quotient <= !difference[12];
        sign <= ratio_sign;
        row <= ratio_row;
        sample <= ratio_sample;
      end
    end else begin : g_next
      assign remainder_in = g_step[k-1].remainder;
      assign divisor_in = g_step[k-1].divisor;

      always_ff @(posedge gclk) begin
        quotient <= {g_step[k-1].quotient, !difference[12]};
        sign <= g_step[k-1].sign;
        row <= g_step[k-1].row;
        sample <= g_step[k-1].sample;
      end
    end

    assign difference = {remainder_in, 1'b0} - {1'b0, divisor_in};

    always_ff @(posedge gclk) begin
      remainder <= difference[12] ? {remainder_in[10:0], 1'b0} : difference[11:0];
      divisor <= divisor_in;
    end
  end

  // FINE ROW
  // 256 * 2047 + 128 stays below 2^19, so only the lower clamp can act.
  logic [12:0]        last_difference;
  logic [7:0]         fraction;
  logic [7:0]         magnitude;
  logic signed [8:0]  offset;
  logic signed [19:0] fine_row;

  assign last_difference = {g_step[STEPS-2].remainder, 1'b0} - {1'b0, g_step[STEPS-2].divisor};
  assign fraction = {g_step[STEPS-2].quotient, !last_difference[12]};
  assign magnitude = (fraction > 8'd128) ? 8'd128 : fraction;
  assign offset = g_step[STEPS-2].sign ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  assign fine_row = $signed({1'b0, g_step[STEPS-2].row, 8'd0}) + 20'(offset);

  always_ff @(posedge gclk) begin
    out_u <= fine_row[19] ? 16'd0 : fine_row[18:3];
    out_peak <= g_step[STEPS-2].sample;
  end

  // ASSERTIONS
  half_ratio: assert property (@(posedge clk) disable iff (!rst_n)
    ratio_valid |-> {ratio_remainder, 1'b0} <= {1'b0, ratio_divisor});

endmodule
