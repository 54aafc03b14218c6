// ---------------------------------------------------------------
// rsmp_warp.sv                  Warp evaluator, four rows per cycle
// ---------------------------------------------------------------

module rsmp_warp (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        half_full,
  input  logic [1:0][5:0]   half_columns,
  input  logic [1:0]        half_band_end,
  output logic [1:0]        half_release,
  output logic              read_valid,
  output logic              read_half,
  output logic [7:0]        read_address,
  input  logic              read_data_valid,
  input  logic [63:0]       read_data,
  output logic              cand_valid,
  output logic [159:0]      cand_coord,
  output logic [1:0]        cand_tag,
  output logic [13:0]       cand_column,
  input  logic              cand_take
);

  // ---------------------------------------------------------------
  // Stage handshake
  // ---------------------------------------------------------------

  logic loop_valid_q;
  logic rows_valid_q;
  logic cand_valid_q;
  logic slot_full_q;
  logic loop_segment_end_q;

  logic cand_ready;
  logic rows_ready;
  logic loop_ready;
  logic cand_load;
  logic rows_load;
  logic loop_load;
  logic reload;

  assign cand_ready = !cand_valid_q | cand_take;
  assign rows_ready = !rows_valid_q | cand_ready;
  assign loop_ready = !loop_valid_q | rows_ready;
  assign cand_load = rows_valid_q & cand_ready;
  assign rows_load = loop_valid_q & rows_ready;

  // A segment's first group comes from the prefetched words, every other
  // group from the step.
  assign reload = !loop_valid_q | loop_segment_end_q;
  assign loop_load = loop_ready & (slot_full_q | !reload);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid_q <= 1'b0;
      rows_valid_q <= 1'b0;
      cand_valid_q <= 1'b0;
    end else begin
      loop_valid_q <= loop_load | (loop_valid_q & !rows_load);
      rows_valid_q <= rows_load | (rows_valid_q & !cand_load);
      cand_valid_q <= cand_load | (cand_valid_q & !cand_take);
    end
  end

  // ---------------------------------------------------------------
  // Prefetch of the next segment's two words
  // ---------------------------------------------------------------

  logic       fetch_half_q;
  logic [4:0] fetch_column_q;
  logic [1:0] fetch_segment_q;
  logic       fetch_axis_q;
  logic       slot_busy_q;
  logic       slot_half_q;
  logic [1:0] slot_segment_q;
  logic       slot_band_last_q;
  logic       slot_release_q;
  logic       return_axis_q;
  logic [1:0] half_release_q;

  logic       fetch_start;
  logic       fetch_column_last;
  logic       slot_arrival;

  // A column can be fetched once its words are in the half, and it is
  // the half's last only once the half is closed.
  assign fetch_start = !slot_busy_q & !slot_full_q & !fetch_axis_q & ({1'b0, fetch_column_q} < half_columns[fetch_half_q]);
  assign fetch_column_last = half_full[fetch_half_q] & (({1'b0, fetch_column_q} + 6'd1) == half_columns[fetch_half_q]);
  assign slot_arrival = read_data_valid & return_axis_q;

  // Word 8k + j of a half is column k, segment j / 2, axis j mod 2
  assign read_valid = fetch_start | fetch_axis_q;
  assign read_half = fetch_half_q;
  assign read_address = {fetch_column_q, fetch_segment_q, fetch_axis_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_half_q <= 1'b0;
      fetch_column_q <= 5'd0;
      fetch_segment_q <= 2'd0;
      fetch_axis_q <= 1'b0;
      slot_busy_q <= 1'b0;
      slot_full_q <= 1'b0;
      return_axis_q <= 1'b0;
      half_release_q <= 2'b00;
    end else begin
      if (read_valid)
        fetch_axis_q <= !fetch_axis_q;

      // Pointer steps after the y word of a segment
      if (fetch_axis_q) begin
        fetch_segment_q <= fetch_segment_q + 2'd1;
        if ((fetch_segment_q == 2'd3) & fetch_column_last) begin
          fetch_column_q <= 5'd0;
          fetch_half_q <= !fetch_half_q;
        end else if (fetch_segment_q == 2'd3) begin
          fetch_column_q <= fetch_column_q + 5'd1;
        end
      end

      if (fetch_start)
        slot_busy_q <= 1'b1;
      else if (slot_arrival)
        slot_busy_q <= 1'b0;

      if (slot_arrival)
        slot_full_q <= 1'b1;
      else if (loop_load & reload)
        slot_full_q <= 1'b0;

      if (read_data_valid)
        return_axis_q <= !return_axis_q;

      half_release_q[0] <= slot_arrival & slot_release_q & !slot_half_q;
      half_release_q[1] <= slot_arrival & slot_release_q & slot_half_q;
    end
  end

  assign half_release = half_release_q;

  // Slot tags, written with the x request of the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_half_q <= 1'b0;
      slot_segment_q <= 2'd0;
      slot_band_last_q <= 1'b0;
      slot_release_q <= 1'b0;
    end else if (fetch_start) begin
      slot_half_q <= fetch_half_q;
      slot_segment_q <= fetch_segment_q;
      slot_band_last_q <= fetch_column_last & half_band_end[fetch_half_q];
      slot_release_q <= fetch_column_last & (fetch_segment_q == 2'd3);
    end
  end

  // Slot words, x arrives first and is shifted on by y
  logic [63:0] slot_x_q;
  logic [63:0] slot_y_q;
  logic        slot_clk;

  rsmp_clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (read_data_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_x_q <= slot_y_q;
    slot_y_q <= read_data;
  end

  // ---------------------------------------------------------------
  // Step loop
  // ---------------------------------------------------------------

  logic [1:0] loop_segment_q;
  logic [2:0] loop_group_q;
  logic       loop_band_last_q;
  logic [2:0] group_next;
  logic [2:0] group_final;
  logic       loop_column_first;
  logic       loop_band_last;

  assign group_next = loop_group_q + 3'd1;
  assign group_final = (loop_segment_q == 2'd3) ? 3'd5 : 3'd7;
  assign loop_column_first = (loop_segment_q == 2'd0) & (loop_group_q == 3'd0);
  assign loop_band_last = loop_band_last_q & loop_segment_end_q & (loop_segment_q == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_segment_q <= 2'd0;
      loop_group_q <= 3'd0;
      loop_segment_end_q <= 1'b0;
      loop_band_last_q <= 1'b0;
    end else if (loop_load) begin
      if (reload) begin
        loop_segment_q <= slot_segment_q;
        loop_group_q <= 3'd0;
        loop_segment_end_q <= 1'b0;
        loop_band_last_q <= slot_band_last_q;
      end else begin
        loop_group_q <= group_next;
        loop_segment_end_q <= group_next == group_final;
      end
    end
  end

  logic        loop_clk;
  logic [1:0][33:0] state_s;
  logic [1:0][33:0] state_t1;
  logic [1:0][33:0] state_t2;
  logic [1:0][33:0] state_t3;

  rsmp_clock_gate u_gate_loop (
    .clk         (clk),
    .enable      (loop_load),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  rsmp_warp_step u_step_x (
    .clk      (loop_clk),
    .reload   (reload),
    .word     (slot_x_q),
    .state_s  (state_s[0]),
    .state_t1 (state_t1[0]),
    .state_t2 (state_t2[0]),
    .state_t3 (state_t3[0])
  );

  rsmp_warp_step u_step_y (
    .clk      (loop_clk),
    .reload   (reload),
    .word     (slot_y_q),
    .state_s  (state_s[1]),
    .state_t1 (state_t1[1]),
    .state_t2 (state_t2[1]),
    .state_t3 (state_t3[1])
  );

  // ---------------------------------------------------------------
  // In-between rows
  // ---------------------------------------------------------------

  logic [1:0][3:0][19:0] rows_next;

  for (genvar axis = 0; axis < 2; axis++) begin : g_rows
    logic [33:0] s;
    logic [33:0] t1;
    logic [33:0] t2;
    logic [33:0] t3;
    logic [19:0] row1;
    logic [13:0] row1_unused;
    logic [33:0] row2_sum;
    logic [33:0] row2_carry;
    logic [19:0] row2;
    logic [13:0] row2_unused;
    logic [33:0] low_sum;
    logic [33:0] low_carry;
    logic [33:0] high_sum;
    logic [33:0] high_carry;
    logic [33:0] merge_sum;
    logic [33:0] merge_carry;
    logic [33:0] row3_sum;
    logic [33:0] row3_carry;
    logic [19:0] row3;
    logic [13:0] row3_unused;

    assign s = state_s[axis];
    assign t1 = state_t1[axis];
    assign t2 = state_t2[axis];
    assign t3 = state_t3[axis];

    // S + T1, fraction bits below the coordinate dropped
    assign {row1, row1_unused} = s + t1;

    // S + 2 T1 + T2
    rsmp_csa u_row2 (
      .a     (s),
      .b     (t1 << 1),
      .c     (t2),
      .sum   (row2_sum),
      .carry (row2_carry)
    );

    assign {row2, row2_unused} = row2_sum + row2_carry;

    // S + 3 T1 + 3 T2 + T3
    rsmp_csa u_row3_low (
      .a     (s),
      .b     (t1),
      .c     (t1 << 1),
      .sum   (low_sum),
      .carry (low_carry)
    );

    rsmp_csa u_row3_high (
      .a     (t2),
      .b     (t2 << 1),
      .c     (t3),
      .sum   (high_sum),
      .carry (high_carry)
    );

    rsmp_csa u_row3_merge (
      .a     (low_sum),
      .b     (low_carry),
      .c     (high_sum),
      .sum   (merge_sum),
      .carry (merge_carry)
    );

    rsmp_csa u_row3_final (
      .a     (merge_sum),
      .b     (merge_carry),
      .c     (high_carry),
      .sum   (row3_sum),
      .carry (row3_carry)
    );

    assign {row3, row3_unused} = row3_sum + row3_carry;

    assign rows_next[axis][0] = s[33:14];
    assign rows_next[axis][1] = row1;
    assign rows_next[axis][2] = row2;
    assign rows_next[axis][3] = row3;
  end

  logic                  rows_clk;
  logic [1:0][3:0][19:0] rows_q;
  logic [1:0]            rows_tag_q;

  rsmp_clock_gate u_gate_rows (
    .clk         (clk),
    .enable      (rows_load),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    rows_q <= rows_next;
    rows_tag_q <= {loop_band_last, loop_column_first};
  end

  // ---------------------------------------------------------------
  // Candidate: first column and coordinate word
  // ---------------------------------------------------------------

  logic [3:0][19:0] x;
  logic [5:0]       below;
  logic [5:0][18:0] difference_unused;
  logic [2:0]       smallest;
  logic [13:0]      column_next;
  logic [159:0]     coord_next;

  assign x = rows_q[0];

  // Sign of x_j - x_i says x_j < x_i modulo 2^20
  assign {below[0], difference_unused[0]} = x[1] - x[0];
  assign {below[1], difference_unused[1]} = x[2] - x[0];
  assign {below[2], difference_unused[2]} = x[3] - x[0];
  assign {below[3], difference_unused[3]} = x[2] - x[1];
  assign {below[4], difference_unused[4]} = x[3] - x[1];
  assign {below[5], difference_unused[5]} = x[3] - x[2];

  // Lowest pixel index among the smallest x, pixel 3 otherwise
  assign smallest[0] = !below[0] & !below[1] & !below[2];
  assign smallest[1] = below[0] & !below[3] & !below[4];
  assign smallest[2] = below[1] & below[3] & !below[5];

  assign column_next = smallest[0] ? x[0][19:6] :
                       smallest[1] ? x[1][19:6] :
                       smallest[2] ? x[2][19:6] :
                                     x[3][19:6];

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_coord
    assign coord_next[40*pixel+19:40*pixel] = rows_q[0][pixel];
    assign coord_next[40*pixel+39:40*pixel+20] = rows_q[1][pixel];
  end

  logic         cand_clk;
  logic [159:0] cand_coord_q;
  logic [1:0]   cand_tag_q;
  logic [13:0]  cand_column_q;

  rsmp_clock_gate u_gate_cand (
    .clk         (clk),
    .enable      (cand_load),
    .test_enable (scan_en),
    .gated_clk   (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_coord_q <= coord_next;
    cand_tag_q <= rows_tag_q;
    cand_column_q <= column_next;
  end

  assign cand_valid = cand_valid_q;
  assign cand_coord = cand_coord_q;
  assign cand_tag = cand_tag_q;
  assign cand_column = cand_column_q;

endmodule
