// Input stage of the laser profile engine.
module lpe_input #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                beat_valid,       // column stream at the pins
  input  logic [159:0]        beat_data,
  input  logic                run,
  input  logic [7:0]          thresh_level,
  output logic                status_active,
  output logic                status_frame_ok,
  output logic [1:0]          beat_drop_inc,
  output logic                frame_inc,
  output logic                rd_valid,         // cycle 1
  output logic [9:0]          rd_column,
  output logic                col_valid,        // cycle 3
  output logic                col_frame_start,
  output logic                col_use_memory,
  output logic [9:0]          col_index,
  output logic [7:0]          cand_qual,
  output logic [87:0]         cand_row,
  output logic [LANES-1:0]    fit_valid,        // cycle 2 + s
  output logic [11*LANES-1:0] fit_row,
  output logic [8*LANES-1:0]  fit_minus,
  output logic [8*LANES-1:0]  fit_peak,
  output logic [8*LANES-1:0]  fit_plus
);

  localparam int SLOTS = (8 + LANES - 1) / LANES;

  // PIN REGISTERS
  logic         pin_clk;
  logic         pin_valid;
  logic [155:0] pin_data;                       // reserved bits 147:144 left out

  lpe_clock_gate u_pin_clock (
    .clk     (clk),
    .enable  (beat_valid),
    .scan_en (scan_en),
    .gclk    (pin_clk)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pin_valid <= 1'b0;
    else
      pin_valid <= beat_valid;

  always_ff @(posedge pin_clk)
    pin_data <= {beat_data[159:148], beat_data[143:0]};

  // BEAT FIELDS
  logic                  pin_frame_start;
  logic                  pin_beat;
  logic [9:0]            pin_column;
  logic [3:0]            pin_present;
  logic [3:0][10:0]      pin_row;
  logic [3:0][7:0]       pin_minus;
  logic [3:0][7:0]       pin_peak;
  logic [3:0][7:0]       pin_plus;

  assign pin_frame_start = pin_data[155];
  assign pin_beat = pin_data[154];
  assign pin_column = pin_data[153:144];

  always_comb
    for (int p = 0; p < 4; p++) begin
      pin_present[p] = pin_data[36*p+35];
      pin_row[p] = pin_data[36*p+24 +: 11];
      pin_minus[p] = pin_data[36*p+16 +: 8];
      pin_peak[p] = pin_data[36*p+8 +: 8];
      pin_plus[p] = pin_data[36*p +: 8];
    end

  // FRAME STATE
  logic       active;
  logic       frame_ok;
  logic       expect_ok;                        // a column may follow the last one
  logic [9:0] expect_column;

  assign status_active = active;
  assign status_frame_ok = frame_ok;

  // QUALIFICATION
  // Beat 1 continues the order check from the last qualified row of beat 0.
  logic             first_any;
  logic [10:0]      first_last_row;
  logic             prior_any;
  logic [3:0]       qual_now;
  logic [3:0]       above_prior;
  logic [3:0][3:0]  above;                      // [p][k]: row p above row k
  logic [3:0]       passing;
  logic             last_any;
  logic [10:0]      last_row;

  assign prior_any = pin_beat && first_any;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      passing[p] = pin_present[p] && pin_peak[p] >= thresh_level
                  && pin_peak[p] >= pin_minus[p] && pin_peak[p] >= pin_plus[p];
      above_prior[p] = !prior_any || pin_row[p] > first_last_row;
      for (int k = 0; k < 4; k++)
        above[p][k] = pin_row[p] > pin_row[k];
    end

    for (int p = 0; p < 4; p++) begin
      qual_now[p] = passing[p] && above_prior[p];
      for (int k = 0; k < p; k++)
        if (qual_now[k] && !above[p][k])
          qual_now[p] = 1'b0;
    end

    last_any = |qual_now;
    last_row = pin_row[0];
    for (int p = 1; p < 4; p++)
      if (qual_now[p])
        last_row = pin_row[p];
  end

  // BEAT 0 CHECKS
  // The read request leaves out the index and spacing checks to keep logic off
  // the path to the macro address pins. A column that fails them never
  // reaches the assigner, which then ignores the read.
  logic counting;
  logic column_ok;
  logic spacing_ok;
  logic first_ok;

  assign counting = active && run;
  assign column_ok = pin_frame_start ? pin_column == 10'd0
                                     : active && expect_ok && pin_column == expect_column;
  assign first_ok = pin_valid && !pin_beat && run && column_ok && spacing_ok;

  assign rd_valid = pin_valid && !pin_beat && run && (pin_frame_start || active);
  assign rd_column = pin_column;

  // BEAT 0 HOLD
  logic            first_clk;
  logic            first_seen;                  // any beat 0 was on the pins last cycle
  logic            first_passed;
  logic            first_counted;
  logic            first_frame_start;
  logic [9:0]      first_column;
  logic [3:0]      first_qual;
  logic [3:0][10:0] first_row;

  lpe_clock_gate u_first_clock (
    .clk     (clk),
    .enable  (first_ok),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      first_seen <= 1'b0;
      first_passed <= 1'b0;
      first_counted <= 1'b0;
    end else begin
      first_seen <= pin_valid && !pin_beat;
      first_passed <= first_ok;
      first_counted <= counting;
    end

  always_ff @(posedge first_clk) begin
    first_frame_start <= pin_frame_start;
    first_column <= pin_column;
    first_qual <= qual_now;
    first_row <= pin_row;
    first_any <= last_any;
    first_last_row <= last_row;
  end

  // PAIRING
  logic second_seen;
  logic accept;
  logic drop_first;
  logic drop_second;

  assign second_seen = pin_valid && pin_beat;
  assign accept = first_passed && second_seen
                  && pin_column == first_column && pin_frame_start == first_frame_start;
  assign drop_first = first_seen && !accept && first_counted;
  assign drop_second = second_seen && !accept && counting;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active <= 1'b0;
      frame_ok <= 1'b0;
      expect_ok <= 1'b0;
      expect_column <= 10'd0;
      beat_drop_inc <= 2'd0;
      frame_inc <= 1'b0;
      col_valid <= 1'b0;
      col_use_memory <= 1'b0;
    end else begin
      if (!run) begin
        active <= 1'b0;
        frame_ok <= 1'b0;
      end else if (accept) begin
        active <= 1'b1;
        frame_ok <= frame_ok || first_column == 10'd1023;
      end
      if (accept) begin
        expect_ok <= first_column != 10'd1023;
        expect_column <= first_column + 10'd1;
      end
      beat_drop_inc <= {drop_first && drop_second, drop_first != drop_second};
      frame_inc <= accept && first_column == 10'd1023;
      col_valid <= accept;
      col_use_memory <= frame_ok;
    end

  // SPACING
  // At three lanes a beat 0 right after an accepted column comes too early.
  if (LANES == 3) begin : g_spacing
    logic recent;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        recent <= 1'b0;
      else
        recent <= accept;

    assign spacing_ok = !recent;
  end else begin : g_free
    assign spacing_ok = 1'b1;
  end

  // BEAT 1 HOLD
  logic             second_clk;
  logic [3:0]       second_qual;
  logic [3:0][10:0] second_row;

  lpe_clock_gate u_second_clock (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_qual <= qual_now;
    second_row <= pin_row;
  end

  // COLUMN RECORD
  assign col_frame_start = first_frame_start;
  assign col_index = first_column;
  assign cand_qual = {second_qual, first_qual};
  assign cand_row = {second_row, first_row};

  // HELD SAMPLES
  // At three lanes candidates 3, 6 and 7 enter the fit a cycle after their
  // beat has left the pins, so their samples are kept here.
  for (genvar i = 0; i < 8; i++) begin : g_hold
    if (i / LANES == i / 4 + 1) begin : g_keep
      logic [23:0] samples;

      if (i < 4) begin : g_first
        always_ff @(posedge first_clk)
          samples <= {pin_minus[i%4], pin_peak[i%4], pin_plus[i%4]};
      end else begin : g_second
        always_ff @(posedge second_clk)
          samples <= {pin_minus[i%4], pin_peak[i%4], pin_plus[i%4]};
      end
    end
  end

  // FIT SLOTS
  // Slot s of every lane is loaded in cycle 1 + s: from the beat 0 checks,
  // from the pairing and, at three lanes, from the column record.
  logic [SLOTS-1:0] phase;

  assign phase[0] = first_ok;
  assign phase[1] = accept;
  if (SLOTS > 2) begin : g_third
    assign phase[2] = col_valid;
  end

  logic                   fit_clk;
  logic [LANES-1:0]       next_valid;
  logic [LANES-1:0][34:0] next_source;          // {row, minus, peak, plus}

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [SLOTS-1:0]       slot_qual;
    logic [SLOTS-1:0][34:0] slot_source;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      localparam int I = LANES * s + k;
      localparam int P = I % 4;

      if (I >= 8) begin : g_empty
        assign slot_qual[s] = 1'b0;
        assign slot_source[s] = '0;
      end else if (s == I / 4) begin : g_pins
        assign slot_qual[s] = qual_now[P];
        assign slot_source[s] = {pin_row[P], pin_minus[P], pin_peak[P], pin_plus[P]};
      end else if (I < 4) begin : g_first
        assign slot_qual[s] = first_qual[P];
        assign slot_source[s] = {first_row[P], g_hold[I].g_keep.samples};
      end else begin : g_second
        assign slot_qual[s] = second_qual[P];
        assign slot_source[s] = {second_row[P], g_hold[I].g_keep.samples};
      end
    end

    assign next_valid[k] = |(phase & slot_qual);

    always_comb begin
      next_source[k] = slot_source[0];
      for (int s = 1; s < SLOTS; s++)
        if (phase[s])
          next_source[k] = slot_source[s];
    end
  end

  always_ff @(posedge fit_clk)
    for (int k = 0; k < LANES; k++)
      {fit_row[11*k +: 11], fit_minus[8*k +: 8], fit_peak[8*k +: 8], fit_plus[8*k +: 8]} <= next_source[k];

  lpe_clock_gate u_fit_clock (
    .clk     (clk),
    .enable  (|next_valid),
    .scan_en (scan_en),
    .gclk    (fit_clk)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      fit_valid <= '0;
    else
      fit_valid <= next_valid;

  // ASSERTIONS
  one_slot_a_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(phase));

  if (LANES == 3) begin : g_apart
    columns_three_apart: assert property (@(posedge clk) disable iff (!rst_n)
      accept |=> !first_ok);
  end

endmodule
