// Calibration lane of the laser profile engine.
module lpe_cal #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         desc_valid,              // cycle JOIN - 3
  input  logic [7:0]   desc_found,
  input  logic [9:0]   desc_column,
  input  logic         join_valid,              // cycle JOIN
  input  logic [7:0]   join_found,
  input  logic [127:0] join_u,                  // u[18:3] of each line
  input  logic [63:0]  join_peak,
  input  logic [9:0]   join_column,
  input  logic [255:0] xmap,
  output logic         gclk,                    // also clocks the table's read register
  output logic         cm_csb,                  // port 1 of the lane's table copy
  output logic [8:0]   cm_addr,
  input  logic [31:0]  cm_data,                 // read register, cycle JOIN + s
  output logic         rd_valid,
  output logic [8:0]   rd_addr,
  output logic         out_valid,               // cycle JOIN + 4 + s
  output logic [15:0]  out_z,
  output logic [15:0]  out_x,
  output logic [7:0]   out_peak
);

  // Slot s of this lane serves line LANES * s + LANE.
  localparam int LINES = (8 - LANE + LANES - 1) / LANES;

  function automatic logic [15:0] clamp_u16(input logic signed [18:0] value);
    if (value < 0)
      clamp_u16 = 16'd0;
    else if (value > 19'sd65535)
      clamp_u16 = 16'hFFFF;
    else
      clamp_u16 = value[15:0];
  endfunction

  // READ REQUESTS
  logic [LINES-1:0] read_phase;
  logic [LINES-1:1] read_later;
  logic [LINES-1:0] read_line;
  logic             request;
  logic [8:0]       request_addr;
  logic             read_wait;                  // data arrives this cycle

  assign read_phase = {read_later, desc_valid};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_later <= '0;
    else
      read_later <= read_phase[LINES-2:0];

  always_comb begin
    request_addr = {3'(LANE), desc_column[9:4]};
    for (int s = 0; s < LINES; s++) begin
      read_line[s] = read_phase[s] && desc_found[LANES*s + LANE];
      if (read_phase[s])
        request_addr = {3'(LANES*s + LANE), desc_column[9:4]};
    end
  end

  assign request = |read_line;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cm_csb <= 1'b1;
      read_wait <= 1'b0;
    end else begin
      cm_csb <= !request;
      read_wait <= !cm_csb;
    end

  always_ff @(posedge gclk)
    cm_addr <= request_addr;

  assign rd_valid = !cm_csb;
  assign rd_addr = cm_addr;

  // POINT SELECT
  logic [LINES-1:0] point_phase;
  logic [LINES-1:1] point_later;
  logic [LINES-1:0] point_line;
  logic             point_valid;
  logic [15:0]      point_t;
  logic [7:0]       point_peak;

  assign point_phase = {point_later, join_valid};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      point_later <= '0;
    else
      point_later <= point_phase[LINES-2:0];

  always_comb begin
    point_t = join_u[16*LANE +: 16];
    point_peak = join_peak[8*LANE +: 8];
    for (int s = 0; s < LINES; s++) begin
      point_line[s] = point_phase[s] && join_found[LANES*s + LANE];
      if (point_phase[s]) begin
        point_t = join_u[16*(LANES*s + LANE) +: 16];
        point_peak = join_peak[8*(LANES*s + LANE) +: 8];
      end
    end
  end

  assign point_valid = |point_line;

  // VALIDS
  logic square_valid;
  logic product_valid;
  logic sum_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      square_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      square_valid <= point_valid;
      product_valid <= square_valid;
      sum_valid <= product_valid;
      out_valid <= sum_valid;
    end

  // CLOCK GATE
  lpe_clock_gate u_clock (
    .clk     (clk),
    .enable  (request || read_wait || point_valid || square_valid || product_valid || sum_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // SQUARE
  logic [31:0]        t_square;
  logic [15:0]        square_t;
  logic [15:0]        square_t2;
  logic signed [8:0]  square_c2;
  logic signed [10:0] square_c1;
  logic signed [11:0] square_c0;
  logic [9:0]         square_column;
  logic [LINES-1:1]   square_line;               // later slots; slot 0 by default
  logic [7:0]         square_peak;

  assign t_square = point_t * point_t;

  always_ff @(posedge gclk) begin
    square_t <= point_t;
    square_t2 <= t_square[31:16];
    square_c2 <= cm_data[31:23];
    square_c1 <= cm_data[22:12];
    square_c0 <= cm_data[11:0];
    square_column <= join_column;
    square_line <= point_phase[LINES-1:1];
    square_peak <= point_peak;
  end

  // PRODUCTS
  // Both halves of the line's XMAP are taken in the same cycle, so a write
  // never mixes an old x1 with a new x0.
  logic signed [26:0] linear_term;
  logic signed [24:0] square_term;
  logic signed [25:0] lateral_term;
  logic [31:0]        square_map;

  always_comb begin
    square_map = xmap[32*LANE +: 32];
    for (int s = 1; s < LINES; s++)
      if (square_line[s])
        square_map = xmap[32*(LANES*s + LANE) +: 32];
  end

  assign linear_term = square_c1 * $signed({1'b0, square_t});
  assign square_term = square_c2 * $signed({1'b0, square_t2});
  assign lateral_term = $signed(square_map[31:16]) * $signed({1'b0, square_column});

  logic signed [16:0] product_linear;           // c1 * t >>> 10
  logic signed [16:0] product_square;           // c2 * t2 >>> 8
  logic signed [17:0] product_lateral;          // x1 * column >>> 8
  logic signed [11:0] product_c0;
  logic [15:0]        product_x0;
  logic [7:0]         product_peak;

  always_ff @(posedge gclk) begin
    product_linear <= linear_term[26:10];
    product_square <= square_term[24:8];
    product_lateral <= lateral_term[25:8];
    product_c0 <= square_c0;
    product_x0 <= square_map[15:0];
    product_peak <= square_peak;
  end

  // SUMS
  logic signed [18:0] sum_z;
  logic signed [18:0] sum_x;
  logic [7:0]         sum_peak;

  always_ff @(posedge gclk) begin
    sum_z <= 19'($signed({product_c0, 4'd0})) + 19'(product_linear) + 19'(product_square);
    sum_x <= $signed({3'd0, product_x0}) + 19'(product_lateral);
    sum_peak <= product_peak;
  end

  // RESULT
  always_ff @(posedge gclk) begin
    out_z <= clamp_u16(sum_z);
    out_x <= clamp_u16(sum_x);
    out_peak <= sum_peak;
  end

  // ASSERTIONS
  data_meets_point: assert property (@(posedge clk) disable iff (!rst_n)
    read_wait |=> point_valid);

  point_was_read: assert property (@(posedge clk) disable iff (!rst_n)
    point_valid |-> $past(read_wait));

endmodule
