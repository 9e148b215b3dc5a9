// Line assigner of the laser profile engine.
module lpe_assign (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_valid,
  input  logic [9:0]   rd_column,
  input  logic         col_valid,
  input  logic         col_frame_start,
  input  logic         col_use_memory,
  input  logic [9:0]   col_index,
  input  logic [7:0]   cand_qual,
  input  logic [87:0]  cand_row,
  input  logic [10:0]  gate_rows,
  input  logic [87:0]  line_row,
  output logic         lab_valid,
  output logic [7:0]   lab_found,
  output logic [23:0]  lab_source,
  output logic [3:0]   lab_drops,
  output logic [3:0]   pm_csb,
  output logic [3:0]   pm_web,
  output logic [35:0]  pm_addr,
  output logic [127:0] pm_din,
  input  logic [127:0] pm_dout
);

  // ROW ARITHMETIC
  function automatic logic [10:0] clamp_sum(input logic [10:0] base, input logic [11:0] offset);
    logic [12:0] sum;
    sum = {2'b00, base} + {offset[11], offset};
    if (sum[12])
      clamp_sum = 11'd0;
    else if (sum[11])
      clamp_sum = 11'd2047;
    else
      clamp_sum = sum[10:0];
  endfunction

  function automatic logic [10:0] row_distance(input logic [10:0] row, input logic [10:0] prediction);
    logic [11:0] below;
    logic [10:0] above;
    below = {1'b0, row} - {1'b0, prediction};
    above = prediction - row;
    row_distance = below[11] ? above : below[10:0];
  endfunction

  // Every pair of lines is compared at once, and ties go to the lower line.
  function automatic logic [13:0] nearest(input logic [7:0][10:0] distance);
    logic [7:0][7:0] nearer;
    logic [7:0]      best;
    logic [2:0]      line;
    logic [10:0]     span;
    for (int j = 0; j < 8; j++)
      for (int k = 0; k < 8; k++)
        if (k > j)
          nearer[j][k] = distance[j] <= distance[k];
        else if (k < j)
          nearer[j][k] = !nearer[k][j];
        else
          nearer[j][k] = 1'b1;
    line = 3'd0;
    span = 11'd0;
    for (int j = 0; j < 8; j++) begin
      best[j] = &nearer[j];
      if (best[j]) begin
        line = line | 3'(j);
        span = span | distance[j];
      end
    end
    nearest = {line, span};
  endfunction

  // REGISTERS
  logic             read_issued;
  logic [9:0]       read_column;
  logic             tight_forward;              // same index as the column one ahead
  logic [7:0][7:0]  stored_rows;                // coarse rows, memory or forwarded

  logic             match_valid;
  logic             match_frame_start;
  logic [9:0]       match_index;
  logic [7:0]       match_qualified;
  logic [7:0][10:0] match_row;
  logic [7:0][2:0]  match_line;
  logic [7:0][10:0] match_distance;
  logic [7:0][10:0] match_base;

  logic [7:0][11:0] correction;
  logic [7:0][10:0] result_base;
  logic [9:0]       result_index;

  logic             writeback_valid;            // holds a column since reset
  logic             writeback_pending;
  logic [9:0]       writeback_index;
  logic [7:0][7:0]  writeback_rows;

  logic             buffer_pending;
  logic [9:0]       buffer_index;
  logic [7:0][7:0]  buffer_rows;

  // READ REQUEST
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_issued <= 1'b0;
    else
      read_issued <= rd_valid;

  always_ff @(posedge clk)
    if (rd_valid)
      read_column <= rd_column;

  // WRITE-BACK ROWS
  logic [7:0][10:0] writeback_sum;
  logic [7:0][7:0]  writeback_next;

  always_comb
    for (int j = 0; j < 8; j++) begin
      writeback_sum[j] = clamp_sum(result_base[j], correction[j]);
      writeback_next[j] = writeback_sum[j][10:3];
    end

  // FORWARDING
  // The read went out last cycle, so the memory word lacks every write from now
  // on. The newest match among stage 5, the write-back stage and a pending buffer
  // entry replaces it. The write-back stage always holds the newest finished
  // column, so it is used even after its write. A match still in stage 4 is
  // handled at the adders in cycle 3.
  logic            result_hit;
  logic            writeback_hit;
  logic            buffer_hit;
  logic [7:0][7:0] memory_rows;
  logic [7:0][7:0] forward_rows;

  assign result_hit = lab_valid && result_index == read_column;
  assign writeback_hit = writeback_valid && writeback_index == read_column;
  assign buffer_hit = buffer_pending && buffer_index == read_column;
  assign memory_rows = read_column[0] ? pm_dout[127:64] : pm_dout[63:0];

  always_comb
    if (result_hit)
      forward_rows = writeback_next;
    else if (writeback_hit)
      forward_rows = writeback_rows;
    else if (buffer_hit)
      forward_rows = buffer_rows;
    else
      forward_rows = memory_rows;

  always_ff @(posedge clk)
    if (read_issued)
      stored_rows <= forward_rows;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      tight_forward <= 1'b0;
    else
      tight_forward <= read_issued && match_valid && match_index == read_column;

  // PREDICTIONS
  // A column that directly follows its own index (a frame of one column) needs
  // rows that are not stored yet. The previous column's base and new correction
  // go into the adders instead, and clearing the low bits gives the coarse row.
  // Such a column starts a frame, so its own correction is zero and its
  // prediction equals its base.
  logic             use_forward;
  logic [7:0][10:0] base_row;
  logic [7:0][10:0] adder_base;
  logic [7:0][11:0] adder_offset;
  logic [7:0][10:0] adder_sum;
  logic [7:0][10:0] prediction;
  logic [7:0][10:0] column_base;

  assign use_forward = tight_forward && col_use_memory;

  always_comb
    for (int j = 0; j < 8; j++) begin
      base_row[j] = col_use_memory ? {stored_rows[j], 3'b000} : line_row[11*j +: 11];
      adder_base[j] = use_forward ? result_base[j] : base_row[j];
      adder_offset[j] = (col_frame_start && !use_forward) ? 12'd0 : correction[j];
      adder_sum[j] = clamp_sum(adder_base[j], adder_offset[j]);
      prediction[j] = use_forward ? {adder_sum[j][10:3], 3'b000} : adder_sum[j];
      column_base[j] = use_forward ? prediction[j] : base_row[j];
    end

  // NEAREST LINE
  logic [7:0][7:0][10:0] line_distance;
  logic [7:0][2:0]       nearest_line;
  logic [7:0][10:0]      nearest_distance;

  always_comb
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++)
        line_distance[i][j] = row_distance(cand_row[11*i +: 11], prediction[j]);
      {nearest_line[i], nearest_distance[i]} = nearest(line_distance[i]);
    end

  // STAGE 4
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      match_valid <= 1'b0;
    else
      match_valid <= col_valid;

  always_ff @(posedge clk)
    if (col_valid) begin
      match_frame_start <= col_frame_start;
      match_index <= col_index;
      match_qualified <= cand_qual;
      match_row <= cand_row;
      match_line <= nearest_line;
      match_distance <= nearest_distance;
      match_base <= column_base;
    end

  // CONFLICTS
  logic [7:0]      in_gate;
  logic [7:0][7:0] closer;                      // [i][k]: i beats k on a shared line
  logic [7:0]      winner;
  logic [7:0]      kept;

  always_comb begin
    for (int i = 0; i < 8; i++)
      in_gate[i] = match_qualified[i] && match_distance[i] <= gate_rows;

    for (int i = 0; i < 8; i++)
      for (int k = 0; k < 8; k++)
        if (k > i)
          closer[i][k] = match_distance[i] <= match_distance[k];
        else if (k < i)
          closer[i][k] = !closer[k][i];
        else
          closer[i][k] = 1'b0;

    for (int i = 0; i < 8; i++) begin
      winner[i] = in_gate[i];
      for (int k = 0; k < 8; k++)
        if (in_gate[k] && match_line[k] == match_line[i] && closer[k][i])
          winner[i] = 1'b0;
    end
  end

  // RISING LABELS
  // Comparing against every earlier winner at once is the prefix maximum.
  always_comb
    for (int i = 0; i < 8; i++) begin
      kept[i] = winner[i];
      for (int k = 0; k < i; k++)
        if (winner[k] && match_line[k] >= match_line[i])
          kept[i] = 1'b0;
    end

  // FOUND LINES
  logic [7:0][7:0]  chosen;                     // [i][j]: candidate i labels line j
  logic [7:0]       found;
  logic [7:0][2:0]  source;
  logic [7:0][11:0] candidate_offset;
  logic [7:0][11:0] found_offset;
  logic [3:0]       drops;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++)
        chosen[i][j] = kept[i] && match_line[i] == 3'(j);
      candidate_offset[i] = {1'b0, match_row[i]} - {1'b0, match_base[match_line[i]]};
    end

    for (int j = 0; j < 8; j++) begin
      found[j] = 1'b0;
      source[j] = 3'd0;
      found_offset[j] = 12'd0;
      for (int i = 0; i < 8; i++)
        if (chosen[i][j]) begin
          found[j] = 1'b1;
          source[j] = source[j] | 3'(i);
          found_offset[j] = found_offset[j] | candidate_offset[i];
        end
    end

    drops = 4'd0;
    for (int i = 0; i < 8; i++)
      drops = drops + 4'(match_qualified[i] && !kept[i]);
  end

  // CORRECTIONS
  // A missing line takes the offset of the found line nearest in index, the
  // lower one on a tie.
  logic [7:0][7:0]  donor;                      // [j][k]: line j takes line k
  logic [7:0]       settled;
  logic [7:0][11:0] new_correction;

  always_comb
    for (int j = 0; j < 8; j++) begin
      donor[j] = 8'd0;
      donor[j][j] = found[j];
      settled[j] = found[j];
      for (int step = 1; step < 8; step++) begin
        if (j - step >= 0) begin
          donor[j][j-step] = !settled[j] && found[j-step];
          settled[j] = settled[j] || found[j-step];
        end
        if (j + step < 8) begin
          donor[j][j+step] = !settled[j] && found[j+step];
          settled[j] = settled[j] || found[j+step];
        end
      end

      new_correction[j] = 12'd0;
      if (!settled[j])
        new_correction[j] = match_frame_start ? 12'd0 : correction[j];
      for (int k = 0; k < 8; k++)
        if (donor[j][k])
          new_correction[j] = new_correction[j] | found_offset[k];
    end

  // STAGE 5
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lab_valid <= 1'b0;
      correction <= '0;
    end else begin
      lab_valid <= match_valid;
      if (match_valid)
        correction <= new_correction;
    end

  always_ff @(posedge clk)
    if (match_valid) begin
      lab_found <= found;
      lab_source <= source;
      lab_drops <= drops;
      result_base <= match_base;
      result_index <= match_index;
    end

  // WRITE SCHEDULE
  // Reads go first, and the buffer goes before the write-back stage on its pair
  // to keep writes of one index in order. Dropped beats can issue a read in
  // every cycle, but each accepted column leaves one cycle without a read (its
  // beat 1). A blocked write-back therefore moves into the buffer as soon as it
  // is free, and the two places never overflow.
  logic [1:0] pair_read;
  logic       buffer_write;
  logic       writeback_write;
  logic       writeback_move;

  assign pair_read[0] = rd_valid && !rd_column[0];
  assign pair_read[1] = rd_valid && rd_column[0];
  assign buffer_write = buffer_pending && !pair_read[buffer_index[0]];
  assign writeback_write = writeback_pending && !pair_read[writeback_index[0]]
                           && !(buffer_pending && buffer_index[0] == writeback_index[0]);
  assign writeback_move = writeback_pending && !writeback_write && (!buffer_pending || buffer_write);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      writeback_pending <= 1'b0;
      buffer_pending <= 1'b0;
    end else begin
      writeback_valid <= writeback_valid || lab_valid;
      writeback_pending <= lab_valid || (writeback_pending && !writeback_write && !writeback_move);
      buffer_pending <= writeback_move || (buffer_pending && !buffer_write);
    end

  always_ff @(posedge clk) begin
    if (lab_valid) begin
      writeback_index <= result_index;
      writeback_rows <= writeback_next;
    end
    if (writeback_move) begin
      buffer_index <= writeback_index;
      buffer_rows <= writeback_rows;
    end
  end

  // MEMORY PORTS
  always_comb
    for (int m = 0; m < 4; m++) begin
      logic read_here;
      logic buffer_here;
      logic writeback_here;
      read_here = pair_read[m/2];
      buffer_here = buffer_write && buffer_index[0] == 1'(m/2);
      writeback_here = writeback_write && writeback_index[0] == 1'(m/2);
      pm_csb[m] = !(read_here || buffer_here || writeback_here);
      pm_web[m] = !(buffer_here || writeback_here);
      if (read_here)
        pm_addr[9*m +: 9] = rd_column[9:1];
      else if (buffer_here)
        pm_addr[9*m +: 9] = buffer_index[9:1];
      else
        pm_addr[9*m +: 9] = writeback_index[9:1];
      if (buffer_here)
        pm_din[32*m +: 32] = buffer_rows[4*(m%2) +: 4];
      else
        pm_din[32*m +: 32] = writeback_rows[4*(m%2) +: 4];
    end

  // ASSERTIONS
  // Checked at clock edges only, so that a random start state before the
  // first reset edge does not trip them.
  always_ff @(posedge clk)
    if (rst_n) begin
      no_lost_write: assert (!lab_valid || !writeback_pending || writeback_write || writeback_move);
      one_write_a_pair: assert (!(buffer_write && writeback_write && buffer_index[0] == writeback_index[0]));
      columns_apart: assert (!(col_valid && match_valid));
      read_before_column: assert (!col_valid || read_column == col_index);
      tight_only_at_frame_start: assert (!(col_valid && use_forward) || col_frame_start);
      for (int i = 0; i < 8; i++)
        for (int k = i + 1; k < 8; k++)
          assert (!(match_valid && kept[i] && kept[k]) || (match_line[i] < match_line[k] && match_row[i] < match_row[k]));
    end

endmodule
