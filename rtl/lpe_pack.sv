// Packer of the laser profile engine, which sends both profile beats.
module lpe_pack #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                join_valid,       // cycle JOIN
  input  logic                join_frame_start,
  input  logic [9:0]          join_column,
  input  logic [LANES-1:0]    cal_valid,        // cycle JOIN + 4 + s
  input  logic [16*LANES-1:0] cal_z,
  input  logic [16*LANES-1:0] cal_x,
  input  logic [8*LANES-1:0]  cal_peak,
  output logic                prof_valid,
  output logic [175:0]        prof_data
);

  localparam int FIRST_SLOT = 3 / LANES;        // last slot that beat 0 waits for
  localparam int DELAY = 4 + FIRST_SLOT;        // join to the cycle that builds beat 0

  // A line's point waits a cycle when its slot comes before the beat is built.
  function automatic int line_wait(input int line);
    return FIRST_SLOT + line / 4 - line / LANES;
  endfunction

  function automatic bit lane_waits(input int lane);
    lane_waits = 1'b0;
    for (int j = lane; j < 8; j += LANES)
      if (line_wait(j) == 1)
        lane_waits = 1'b1;
  endfunction

  // HEADER
  logic [DELAY:1]      header_valid;
  logic [DELAY:1]      header_frame_start;
  logic [DELAY:1][9:0] header_column;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      header_valid <= '0;
    else
      header_valid <= {header_valid[DELAY-1:1], join_valid};

  always_ff @(posedge clk) begin
    header_frame_start <= {header_frame_start[DELAY-1:1], join_frame_start};
    header_column <= {header_column[DELAY-1:1], join_column};
  end

  // POINTS
  // A line that was not found is all zeros.
  logic [LANES-1:0][40:0] lane_point;
  logic [LANES-1:0][40:0] lane_held;
  logic [7:0][40:0]       line_point;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign lane_point[k] = cal_valid[k] ? {1'b1, cal_z[16*k +: 16], cal_x[16*k +: 16], cal_peak[8*k +: 8]} : 41'd0;

    if (lane_waits(k)) begin : g_held
      logic [40:0] held;

      always_ff @(posedge clk)
        held <= lane_point[k];

      assign lane_held[k] = held;
    end else begin : g_direct
      assign lane_held[k] = lane_point[k];
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_line
    if (line_wait(j) == 1) begin : g_held
      assign line_point[j] = lane_held[j % LANES];
    end else begin : g_direct
      assign line_point[j] = lane_point[j % LANES];
    end
  end

  // BEATS
  logic build_first;
  logic build_second;

  assign build_first = header_valid[DELAY];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      build_second <= 1'b0;
      prof_valid <= 1'b0;
      prof_data <= '0;
    end else begin
      build_second <= build_first;
      prof_valid <= build_first || build_second;
      if (build_first)
        prof_data <= {header_frame_start[DELAY], 1'b0, header_column[DELAY],
                      line_point[3], line_point[2], line_point[1], line_point[0]};
      else if (build_second)
        prof_data <= {prof_data[175], 1'b1, prof_data[173:164],
                      line_point[7], line_point[6], line_point[5], line_point[4]};
      else
        prof_data <= '0;
    end

  // ASSERTIONS
  beats_in_pairs: assert property (@(posedge clk) disable iff (!rst_n)
    prof_valid && !prof_data[174] |=> prof_valid && prof_data[174]);

  second_beat_follows: assert property (@(posedge clk) disable iff (!rst_n)
    prof_valid && prof_data[174] |-> $past(prof_valid && !prof_data[174]));

  zero_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !prof_valid |-> prof_data == '0);

endmodule
