// Join of the laser profile engine, which routes fit results to their lines.
module lpe_join #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                col_valid,        // cycle 3
  input  logic                col_frame_start,
  input  logic [9:0]          col_index,
  input  logic                lab_valid,        // cycle 5
  input  logic [7:0]          lab_found,
  input  logic [23:0]         lab_source,
  input  logic [16*LANES-1:0] fit_u,            // cycle 12 + s, u[18:3]
  input  logic [8*LANES-1:0]  fit_peak,
  output logic                desc_valid,       // cycle JOIN - 3
  output logic [7:0]          desc_found,
  output logic [9:0]          desc_column,
  output logic                join_valid,       // cycle JOIN
  output logic                join_frame_start,
  output logic [9:0]          join_column,
  output logic [7:0]          join_found,
  output logic [127:0]        join_u,
  output logic [63:0]         join_peak
);

  localparam int SLOTS = (8 + LANES - 1) / LANES;
  localparam int JOIN = 12 + SLOTS;
  localparam int DESC = JOIN - 3;

  // COLUMN HEADER
  logic [1:0]      header_frame_start;          // cycles 4 and 5
  logic [1:0][9:0] header_index;

  always_ff @(posedge clk) begin
    header_frame_start <= {header_frame_start[0], col_frame_start};
    header_index <= {header_index[0], col_index};
  end

  // LABEL BUFFER
  // Columns come at least two cycles apart and stay here for at most six
  // cycles, so four entries never overflow.
  logic [3:0]       entry_frame_start;
  logic [3:0][9:0]  entry_index;
  logic [3:0][7:0]  entry_found;
  logic [3:0][23:0] entry_source;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [JOIN:6]    stage_valid;                // a column at cycle c

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      stage_valid <= '0;
    end else begin
      if (lab_valid)
        write_pointer <= write_pointer + 2'd1;
      if (stage_valid[DESC-1])
        read_pointer <= read_pointer + 2'd1;
      stage_valid <= {stage_valid[JOIN-1:6], lab_valid};
    end

  always_ff @(posedge clk)
    if (lab_valid) begin
      entry_frame_start[write_pointer] <= header_frame_start[1];
      entry_index[write_pointer] <= header_index[1];
      entry_found[write_pointer] <= lab_found;
      entry_source[write_pointer] <= lab_source;
    end

  // DESCRIPTOR
  // Held from cycle DESC for SLOTS cycles, while the lanes issue their reads.
  logic        desc_frame_start;
  logic [23:0] desc_source;

  always_ff @(posedge clk)
    if (stage_valid[DESC-1]) begin
      desc_frame_start <= entry_frame_start[read_pointer];
      desc_column <= entry_index[read_pointer];
      desc_found <= entry_found[read_pointer];
      desc_source <= entry_source[read_pointer];
    end

  assign desc_valid = stage_valid[DESC];

  // At four lanes the next descriptor arrives before the join, so the join
  // keeps its own copy.
  logic        late_frame_start;
  logic [9:0]  late_column;
  logic [7:0]  late_found;
  logic [23:0] late_source;

  if (SLOTS == 2) begin : g_copy
    always_ff @(posedge clk)
      if (stage_valid[JOIN-2]) begin
        late_frame_start <= desc_frame_start;
        late_column <= desc_column;
        late_found <= desc_found;
        late_source <= desc_source;
      end
  end else begin : g_direct
    assign late_frame_start = desc_frame_start;
    assign late_column = desc_column;
    assign late_found = desc_found;
    assign late_source = desc_source;
  end

  // EARLY SLOTS
  // Results of every slot but the last are caught as they leave the fit.
  logic [7:0][15:0] cand_u;
  logic [7:0][7:0]  cand_peak;

  for (genvar i = 0; i < 8; i++) begin : g_cand
    localparam int K = i % LANES;
    localparam int S = i / LANES;

    if (S == SLOTS - 1) begin : g_live
      assign cand_u[i] = fit_u[16*K +: 16];
      assign cand_peak[i] = fit_peak[8*K +: 8];
    end else begin : g_caught
      logic [15:0] caught_u;
      logic [7:0]  caught_peak;

      always_ff @(posedge clk)
        if (stage_valid[12+S]) begin
          caught_u <= fit_u[16*K +: 16];
          caught_peak <= fit_peak[8*K +: 8];
        end

      assign cand_u[i] = caught_u;
      assign cand_peak[i] = caught_peak;
    end
  end

  // JOIN
  always_ff @(posedge clk)
    if (stage_valid[JOIN-1]) begin
      join_frame_start <= late_frame_start;
      join_column <= late_column;
      join_found <= late_found;
      for (int j = 0; j < 8; j++) begin
        join_u[16*j +: 16] <= cand_u[late_source[3*j +: 3]];
        join_peak[8*j +: 8] <= cand_peak[late_source[3*j +: 3]];
      end
    end

  assign join_valid = stage_valid[JOIN];

  // ASSERTIONS
  labels_follow_columns: assert property (@(posedge clk) disable iff (!rst_n)
    lab_valid == $past(col_valid, 2));

endmodule
