// Top of the laser profile engine.
module lpe_top #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         col_valid,
  input  logic [159:0] col_data,
  output logic         prof_valid,
  output logic [175:0] prof_data,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // The flow stitches the scan chains.
  assign scan_out = 8'd0;

  // RESETS
  logic core_rst_n;
  logic cfg_rst_n;
  logic link_rst_n;

  lpe_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  lpe_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  lpe_reset_sync u_link_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n)
  );

  // CONFIGURATION
  logic         run;
  logic [7:0]   thresh_level;
  logic [10:0]  gate_rows;
  logic [87:0]  line_row;
  logic [255:0] xmap;
  logic         status_active;
  logic         status_frame_ok;
  logic [3:0]   lab_drops;
  logic [3:0]   drop_inc;
  logic [1:0]   beat_drop_inc;
  logic         frame_inc;
  logic         cm_csb;
  logic         cm_web;
  logic [8:0]   cm_addr;
  logic [31:0]  cm_din;
  logic [31:0]  cm_dout;

  logic [LANES-1:0]      lane_rd_valid;
  logic [LANES-1:0][8:0] lane_rd_addr;

  lpe_cfg #(
    .LANES (LANES)
  ) u_cfg (
    .clk_cfg         (clk_cfg),
    .rst_cfg_n       (cfg_rst_n),
    .clk_core        (clk_core),
    .rst_link_n      (link_rst_n),
    .core_rst_n      (core_rst_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .run             (run),
    .thresh_level    (thresh_level),
    .gate_rows       (gate_rows),
    .line_row        (line_row),
    .xmap            (xmap),
    .status_active   (status_active),
    .status_frame_ok (status_frame_ok),
    .drop_inc        (drop_inc),
    .beat_drop_inc   (beat_drop_inc),
    .frame_inc       (frame_inc),
    .cm_csb          (cm_csb),
    .cm_web          (cm_web),
    .cm_addr         (cm_addr),
    .cm_din          (cm_din),
    .cm_dout         (cm_dout),
    .lane_rd_valid   (lane_rd_valid),
    .lane_rd_addr    (lane_rd_addr)
  );

  // INPUT STAGE
  logic                   rd_valid;
  logic [9:0]             rd_column;
  logic                   record_valid;
  logic                   record_frame_start;
  logic                   record_use_memory;
  logic [9:0]             record_index;
  logic [7:0]             cand_qual;
  logic [87:0]            cand_row;
  logic [LANES-1:0]       fit_in_valid;
  logic [LANES-1:0][10:0] fit_in_row;
  logic [LANES-1:0][7:0]  fit_in_minus;
  logic [LANES-1:0][7:0]  fit_in_peak;
  logic [LANES-1:0][7:0]  fit_in_plus;

  lpe_input #(
    .LANES (LANES)
  ) u_input (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (col_valid),
    .beat_data       (col_data),
    .run             (run),
    .thresh_level    (thresh_level),
    .status_active   (status_active),
    .status_frame_ok (status_frame_ok),
    .beat_drop_inc   (beat_drop_inc),
    .frame_inc       (frame_inc),
    .rd_valid        (rd_valid),
    .rd_column       (rd_column),
    .col_valid       (record_valid),
    .col_frame_start (record_frame_start),
    .col_use_memory  (record_use_memory),
    .col_index       (record_index),
    .cand_qual       (cand_qual),
    .cand_row        (cand_row),
    .fit_valid       (fit_in_valid),
    .fit_row         (fit_in_row),
    .fit_minus       (fit_in_minus),
    .fit_peak        (fit_in_peak),
    .fit_plus        (fit_in_plus)
  );

  // LINE ASSIGNER
  logic         lab_valid;
  logic [7:0]   lab_found;
  logic [23:0]  lab_source;
  logic [3:0]   pm_csb;
  logic [3:0]   pm_web;
  logic [35:0]  pm_addr;
  logic [127:0] pm_din;
  logic [127:0] pm_dout;

  lpe_assign u_assign (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .rd_valid        (rd_valid),
    .rd_column       (rd_column),
    .col_valid       (record_valid),
    .col_frame_start (record_frame_start),
    .col_use_memory  (record_use_memory),
    .col_index       (record_index),
    .cand_qual       (cand_qual),
    .cand_row        (cand_row),
    .gate_rows       (gate_rows),
    .line_row        (line_row),
    .lab_valid       (lab_valid),
    .lab_found       (lab_found),
    .lab_source      (lab_source),
    .lab_drops       (lab_drops),
    .pm_csb          (pm_csb),
    .pm_web          (pm_web),
    .pm_addr         (pm_addr),
    .pm_din          (pm_din),
    .pm_dout         (pm_dout)
  );

  // The assigner holds its drop count between columns.
  assign drop_inc = lab_valid ? lab_drops : 4'd0;

  // PREDICTION MEMORY
  // The assigner registers the read data itself, so dout goes straight to it.
  lpe_sram #(
    .READ_PORT (1'b0)
  ) u_pmem0 (
    .clk      (clk_core),
    .read_clk (1'b0),
    .csb0     (pm_csb[0]),
    .web0     (pm_web[0]),
    .addr0    (pm_addr[8:0]),
    .din0     (pm_din[31:0]),
    .dout0    (pm_dout[31:0]),
    .csb1     (1'b1),
    .addr1    (9'd0),
    .dout1    ()
  );

  lpe_sram #(
    .READ_PORT (1'b0)
  ) u_pmem1 (
    .clk      (clk_core),
    .read_clk (1'b0),
    .csb0     (pm_csb[1]),
    .web0     (pm_web[1]),
    .addr0    (pm_addr[17:9]),
    .din0     (pm_din[63:32]),
    .dout0    (pm_dout[63:32]),
    .csb1     (1'b1),
    .addr1    (9'd0),
    .dout1    ()
  );

  lpe_sram #(
    .READ_PORT (1'b0)
  ) u_pmem2 (
    .clk      (clk_core),
    .read_clk (1'b0),
    .csb0     (pm_csb[2]),
    .web0     (pm_web[2]),
    .addr0    (pm_addr[26:18]),
    .din0     (pm_din[95:64]),
    .dout0    (pm_dout[95:64]),
    .csb1     (1'b1),
    .addr1    (9'd0),
    .dout1    ()
  );

  lpe_sram #(
    .READ_PORT (1'b0)
  ) u_pmem3 (
    .clk      (clk_core),
    .read_clk (1'b0),
    .csb0     (pm_csb[3]),
    .web0     (pm_web[3]),
    .addr0    (pm_addr[35:27]),
    .din0     (pm_din[127:96]),
    .dout0    (pm_dout[127:96]),
    .csb1     (1'b1),
    .addr1    (9'd0),
    .dout1    ()
  );

  // FIT LANES
  logic [LANES-1:0][15:0] fit_u;
  logic [LANES-1:0][7:0]  fit_peak;

  for (genvar k = 0; k < LANES; k++) begin : g_fit
    lpe_fit u_fit (
      .clk       (clk_core),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (fit_in_valid[k]),
      .in_row    (fit_in_row[k]),
      .in_minus  (fit_in_minus[k]),
      .in_peak   (fit_in_peak[k]),
      .in_plus   (fit_in_plus[k]),
      .out_u     (fit_u[k]),
      .out_peak  (fit_peak[k])
    );
  end

  // JOIN
  logic         desc_valid;
  logic [7:0]   desc_found;
  logic [9:0]   desc_column;
  logic         join_valid;
  logic         join_frame_start;
  logic [9:0]   join_column;
  logic [7:0]   join_found;
  logic [127:0] join_u;
  logic [63:0]  join_peak;

  lpe_join #(
    .LANES (LANES)
  ) u_join (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .col_valid        (record_valid),
    .col_frame_start  (record_frame_start),
    .col_index        (record_index),
    .lab_valid        (lab_valid),
    .lab_found        (lab_found),
    .lab_source       (lab_source),
    .fit_u            (fit_u),
    .fit_peak         (fit_peak),
    .desc_valid       (desc_valid),
    .desc_found       (desc_found),
    .desc_column      (desc_column),
    .join_valid       (join_valid),
    .join_frame_start (join_frame_start),
    .join_column      (join_column),
    .join_found       (join_found),
    .join_u           (join_u),
    .join_peak        (join_peak)
  );

  // CALIBRATION LANES
  logic [LANES-1:0]       cal_clk;
  logic [LANES-1:0]       cal_csb;
  logic [LANES-1:0][8:0]  cal_addr;
  logic [LANES-1:0][31:0] cal_data;
  logic [LANES-1:0]       cal_valid;
  logic [LANES-1:0][15:0] cal_z;
  logic [LANES-1:0][15:0] cal_x;
  logic [LANES-1:0][7:0]  cal_peak;

  for (genvar k = 0; k < LANES; k++) begin : g_cal
    lpe_cal #(
      .LANES (LANES),
      .LANE  (k)
    ) u_cal (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .desc_valid  (desc_valid),
      .desc_found  (desc_found),
      .desc_column (desc_column),
      .join_valid  (join_valid),
      .join_found  (join_found),
      .join_u      (join_u),
      .join_peak   (join_peak),
      .join_column (join_column),
      .xmap        (xmap),
      .gclk        (cal_clk[k]),
      .cm_csb      (cal_csb[k]),
      .cm_addr     (cal_addr[k]),
      .cm_data     (cal_data[k]),
      .rd_valid    (lane_rd_valid[k]),
      .rd_addr     (lane_rd_addr[k]),
      .out_valid   (cal_valid[k]),
      .out_z       (cal_z[k]),
      .out_x       (cal_x[k]),
      .out_peak    (cal_peak[k])
    );
  end

  // CALIBRATION TABLES
  // Port 0 writes every copy at once and reads back copy 0 for the
  // configuration unit, which registers the data itself. Port 1 belongs to
  // the lane of the same number.
  lpe_sram u_cmem0 (
    .clk      (clk_core),
    .read_clk (cal_clk[0]),
    .csb0     (cm_csb),
    .web0     (cm_web),
    .addr0    (cm_addr),
    .din0     (cm_din),
    .dout0    (cm_dout),
    .csb1     (cal_csb[0]),
    .addr1    (cal_addr[0]),
    .dout1    (cal_data[0])
  );

  lpe_sram #(
    .READ_BACK (1'b0)
  ) u_cmem1 (
    .clk      (clk_core),
    .read_clk (cal_clk[1]),
    .csb0     (cm_csb),
    .web0     (cm_web),
    .addr0    (cm_addr),
    .din0     (cm_din),
    .dout0    (),
    .csb1     (cal_csb[1]),
    .addr1    (cal_addr[1]),
    .dout1    (cal_data[1])
  );

  lpe_sram #(
    .READ_BACK (1'b0)
  ) u_cmem2 (
    .clk      (clk_core),
    .read_clk (cal_clk[2]),
    .csb0     (cm_csb),
    .web0     (cm_web),
    .addr0    (cm_addr),
    .din0     (cm_din),
    .dout0    (),
    .csb1     (cal_csb[2]),
    .addr1    (cal_addr[2]),
    .dout1    (cal_data[2])
  );

  if (LANES == 4) begin : g_cmem3
    lpe_sram #(
      .READ_BACK (1'b0)
    ) u_cmem3 (
      .clk      (clk_core),
      .read_clk (cal_clk[3]),
      .csb0     (cm_csb),
      .web0     (cm_web),
      .addr0    (cm_addr),
      .din0     (cm_din),
      .dout0    (),
      .csb1     (cal_csb[3]),
      .addr1    (cal_addr[3]),
      .dout1    (cal_data[3])
    );
  end

  // PACKER
  lpe_pack #(
    .LANES (LANES)
  ) u_pack (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .join_valid       (join_valid),
    .join_frame_start (join_frame_start),
    .join_column      (join_column),
    .cal_valid        (cal_valid),
    .cal_z            (cal_z),
    .cal_x            (cal_x),
    .cal_peak         (cal_peak),
    .prof_valid       (prof_valid),
    .prof_data        (prof_data)
  );

endmodule
