// ---------------------------------------------------------------
// rsmp_issue.sv                 Group issue, credits and broadcast
// ---------------------------------------------------------------

module rsmp_issue #(
  parameter int GATHER_COLUMNS = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cand_valid,
  input  logic [159:0]      cand_coord,
  input  logic [1:0]        cand_tag,
  input  logic [13:0]       cand_column,
  output logic              cand_take,
  input  logic [13:0]       complete_count,
  input  logic              band_end_valid,
  input  logic [13:0]       band_end_col,
  output logic              band_end_pop,
  output logic [13:0]       low_mark,
  input  logic              credit_return,
  input  logic              commit_waiting,
  output logic              setup_load,
  output logic [3:0]        coord_valid,
  output logic [3:0][159:0] coord_data,
  output logic [3:0][1:0]   coord_tag,
  output logic [3:0][13:0]  coord_first_col,
  output logic [3:0][13:0]  coord_last_col
);

  localparam logic [13:0] WINDOW_OFFSET = 14'(-(GATHER_COLUMNS + 4));
  localparam logic [13:0] LOW_BACK = 14'd6;
  localparam logic [2:0]  MARK_DELAY = 3'd6;
  localparam logic [3:0]  QUIET_CYCLES = 4'd10;

  logic        take;
  logic        band_start_q;
  logic        band_closing_q;
  logic        band_end_pop_q;
  logic [13:0] first_col_q;
  logic [5:0]  credit_q;
  logic [3:0]  quiet_q;
  logic        setup_load_q;

  // ---------------------------------------------------------------
  // Issue condition
  // ---------------------------------------------------------------

  logic        slack_negative;
  logic [12:0] slack_unused;
  logic        window_ready;
  logic        credit_free;
  logic        setup_hold;

  // complete_count - c0 - (G + 5) >= 0 says c0 + G + 4 < complete_count
  assign {slack_negative, slack_unused} = complete_count + ~cand_column + WINDOW_OFFSET;
  assign window_ready = !slack_negative | band_end_valid;
  assign credit_free = credit_q != 6'd0;
  assign setup_hold = band_start_q & commit_waiting;

  assign take = cand_valid & credit_free & window_ready & !setup_hold & !band_closing_q & !band_end_pop_q;
  assign cand_take = take;

  // ---------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_q <= 6'd32;
    else
      credit_q <= credit_q - {5'd0, take} + {5'd0, credit_return};
  end

  // ---------------------------------------------------------------
  // Band first column and band end
  // ---------------------------------------------------------------

  logic        band_last_take;
  logic        close_now;
  logic [13:0] first_col_next;

  // A band's last group may leave on the window rule before its last
  // column is complete. Nothing more is taken until the band end is
  // known, because the next band's F depends on it.
  assign band_last_take = take & cand_tag[1];
  assign close_now = band_end_valid & (band_closing_q | band_last_take);
  assign first_col_next = close_now ? band_end_col + 14'd1 : first_col_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_start_q <= 1'b1;
      band_closing_q <= 1'b0;
      band_end_pop_q <= 1'b0;
      first_col_q <= 14'd0;
    end else begin
      if (band_last_take)
        band_start_q <= 1'b1;
      else if (take)
        band_start_q <= 1'b0;
      band_closing_q <= (band_closing_q | band_last_take) & !close_now;
      band_end_pop_q <= close_now;
      first_col_q <= first_col_next;
    end
  end

  assign band_end_pop = band_end_pop_q;

  // ---------------------------------------------------------------
  // Setup gate
  // ---------------------------------------------------------------

  // commit_waiting falls in the cycle after the load, so setup_hold also
  // keeps the load cycle itself free of issue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= QUIET_CYCLES;
      setup_load_q <= 1'b0;
    end else begin
      if (take)
        quiet_q <= 4'd0;
      else if (quiet_q != QUIET_CYCLES)
        quiet_q <= quiet_q + 4'd1;
      setup_load_q <= setup_hold & (quiet_q == QUIET_CYCLES) & !setup_load_q;
    end
  end

  assign setup_load = setup_load_q;

  // ---------------------------------------------------------------
  // Low mark
  // ---------------------------------------------------------------

  logic [13:0] column_origin;
  logic [13:0] column_back;
  logic [13:0] back_distance;
  logic [13:0] last_distance;
  logic        back_below_first;
  logic        back_beyond_last;
  logic [13:0] column_mark;
  logic [2:0]  column_timer_q;
  logic [13:0] column_mark_q;
  logic [2:0]  close_timer_q;
  logic        tracking_q;
  logic [13:0] low_mark_q;

  // max(F, min(X0 - 6, L)) as distances from F, which run from -512
  // to 2^14 - 513. The mark stops at L once L is known, because groups
  // past the band still read column L through the clamp.
  assign column_origin = cand_coord[19:6];
  assign column_back = column_origin - LOW_BACK;
  assign back_distance = column_back - first_col_q;
  assign last_distance = band_end_col - first_col_q;
  assign back_below_first = &back_distance[13:9];
  assign back_beyond_last = band_end_valid & (back_distance > last_distance);
  assign column_mark = back_below_first ? first_col_q : (back_beyond_last ? band_end_col : column_back);

  // Both marks wait until the group that set them has passed its SRAM
  // read. If the band end is still unknown then, low_mark follows the
  // complete count until it is.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_timer_q <= 3'd0;
      close_timer_q <= 3'd0;
      tracking_q <= 1'b0;
      low_mark_q <= 14'd0;
    end else begin
      if (take & cand_tag[0])
        column_timer_q <= MARK_DELAY;
      else if (column_timer_q != 3'd0)
        column_timer_q <= column_timer_q - 3'd1;

      if (band_last_take)
        close_timer_q <= MARK_DELAY;
      else if (close_timer_q != 3'd0)
        close_timer_q <= close_timer_q - 3'd1;

      if ((close_timer_q == 3'd1) | tracking_q) begin
        tracking_q <= band_closing_q & !close_now;
        low_mark_q <= (band_closing_q & !close_now) ? complete_count : first_col_next;
      end else if (column_timer_q == 3'd1) begin
        low_mark_q <= column_mark_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take & cand_tag[0])
      column_mark_q <= column_mark;
  end

  assign low_mark = low_mark_q;

  // ---------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------

  logic         issue_valid_q;
  logic         issue_clk;
  logic [159:0] issue_coord_q;
  logic [1:0]   issue_tag_q;
  logic [13:0]  issue_first_q;
  logic [13:0]  issue_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_valid_q <= 1'b0;
    else
      issue_valid_q <= take;
  end

  rsmp_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_coord_q <= cand_coord;
    issue_tag_q <= cand_tag;
    issue_first_q <= first_col_q;
    issue_last_q <= band_end_valid ? band_end_col : complete_count - 14'd1;
  end


  // ---------------------------------------------------------------
  // Broadcast registers, one copy beside each partition
  // ---------------------------------------------------------------

  for (genvar ink = 0; ink < 4; ink++) begin : g_broadcast
    logic         valid_q;
    logic         broadcast_clk;
    logic [159:0] data_q;
    logic [1:0]   tag_q;
    logic [13:0]  first_q;
    logic [13:0]  last_q;

    // Kept apart in synthesis, so each copy stays beside its partition
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_q <= 1'b0;
      else
        valid_q <= issue_valid_q;
    end

    rsmp_clock_gate u_gate_broadcast (
      .clk         (clk),
      .enable      (issue_valid_q),
      .test_enable (scan_en),
      .gated_clk   (broadcast_clk)
    );

    always_ff @(posedge broadcast_clk) begin
      data_q <= issue_coord_q;
      tag_q <= issue_tag_q;
      first_q <= issue_first_q;
      last_q <= issue_last_q;
    end

    assign coord_valid[ink] = valid_q;
    assign coord_data[ink] = data_q;
    assign coord_tag[ink] = tag_q;
    assign coord_first_col[ink] = first_q;
    assign coord_last_col[ink] = last_q;
  end

endmodule
