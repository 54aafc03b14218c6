// ---------------------------------------------------------------
// rsmp_gather_address.sv        Offset, clamps, window and bank addresses
// ---------------------------------------------------------------

module rsmp_gather_address #(
  parameter int GATHER_COLUMNS = 2
) (
  input  logic                           clk,
  input  logic                           stage_clk,
  input  logic                           rst_n,
  input  logic                           valid,
  input  logic [159:0]                   coord,
  input  logic [1:0]                     tag,
  input  logic [13:0]                    first_column,
  input  logic [13:0]                    last_column,
  input  logic [9:0]                     offset_x,
  input  logic [7:0]                     offset_y,
  output logic [7:0]                     read_enable,
  output logic [7:0][5:0]                read_address,
  output logic [1:0]                     base_bank,
  output logic                           base_word_odd,
  output logic [3:0][GATHER_COLUMNS:1]   column_reach,
  output logic [3:0]                     column_step,
  output logic [3:0]                     row_reach_one,
  output logic [3:0]                     row_reach_two,
  output logic [3:0][2:0]                row_low,
  output logic [3:0]                     row_step,
  output logic [3:0][5:0]                fraction_x,
  output logic [3:0][5:0]                fraction_y,
  output logic [1:0]                     group_tag
);

  localparam int REACH = GATHER_COLUMNS;

  // ---------------------------------------------------------------
  // Group terms
  // ---------------------------------------------------------------

  logic [19:0]           offset_x_wide;
  logic [5:0]            first_high;
  logic [20:0]           first_biased;
  logic [22:0]           last_scaled;
  logic [13:0]           span;
  logic [REACH:0]        span_reaches;
  logic                  last_not_below;
  logic                  band_wraps;

  assign offset_x_wide = {{10{offset_x[9]}}, offset_x};

  // 2^20 + 2^15 - 64 F - 1, so that the sum below holds the column
  // distance plus 512. Its wrap count then steps only outside the range of
  // the distance, from -512 to 2^14 - 513, and the pairwise order holds
  // across the whole band.
  assign first_high = {1'b0, ~first_column[13:9]} + 6'd1;
  assign first_biased = {first_high, ~first_column[8:0], 6'h3f};

  // 64 (-L - 1) in 23 bits
  assign last_scaled = {3'b111, ~last_column, 6'd0};

  rsmp_prefix_adder #(
    .WIDTH (14)
  ) u_span (
    .first    (last_column),
    .second   (~first_column),
    .carry_in (1'b1),
    .sum      (span)
  );

  for (genvar n = 0; n <= REACH; n++) begin : g_span
    if (n == 0) begin : g_zero
      assign span_reaches[n] = 1'b1;
    end else begin : g_positive
      assign span_reaches[n] = span >= 14'(n);
    end
  end

  rsmp_prefix_compare #(
    .WIDTH (14)
  ) u_band_wraps (
    .first         (last_column),
    .second        (first_column),
    .greater_equal (last_not_below)
  );

  assign band_wraps = ~last_not_below;

  // ---------------------------------------------------------------
  // Per pixel column terms
  // ---------------------------------------------------------------

  // The column clamps compare sums of the coordinate and the offset
  // with F and L. Each compare is one carry-save sum against L whose
  // modular wraps are settled from the carries of x + OFFSET_X and of
  // the sum against F, so no compare waits for a finished adder.
  logic [3:0][21:0]        biased;
  logic [3:0][13:0]        distance;
  logic [3:0]              negative;
  logic [3:0]              offset_carry;
  logic [3:0]              before_first;
  logic [3:0][REACH:0]     headroom;
  logic [3:0][REACH:1]     start_reach;
  logic [3:0]              fraction_carry;
  logic [3:0][4:0]         source_slot;
  logic [3:0][5:0]         fraction_x_next;

  for (genvar p = 0; p < 4; p++) begin : g_column
    logic [19:0] x;
    logic [20:0] column_sum;
    logic [20:0] column_carry;
    logic [22:0] limit_sum;
    logic [22:0] limit_carry;
    logic        offset_not_below;

    assign x = coord[40*p +: 20];

    // x + OFFSET_X - 64 F + 2^19, wrap count of the biased sum in 21:20
    assign column_sum = {1'b0, x} ^ {1'b0, offset_x_wide} ^ first_biased;
    assign column_carry = ({1'b0, x} & {1'b0, offset_x_wide}) | ({1'b0, x} & first_biased) | ({1'b0, offset_x_wide} & first_biased);

    rsmp_prefix_adder #(
      .WIDTH (22)
    ) u_relative (
      .first    ({1'b0, column_sum}),
      .second   ({column_carry, 1'b1}),
      .carry_in (1'b0),
      .sum      (biased[p])
    );

    assign distance[p] = {biased[p][19:15] - 5'd1, biased[p][14:6]};
    assign negative[p] = biased[p][19:15] == 5'd0;
    assign fraction_x_next[p] = biased[p][5:0];

    // wrap of x + OFFSET_X, then cx < F
    rsmp_prefix_compare #(
      .WIDTH (20)
    ) u_offset_carry (
      .first         (~offset_x_wide),
      .second        (x),
      .greater_equal (offset_not_below)
    );

    // before_first is needed only where the distance is not negative
    assign offset_carry[p] = ~offset_not_below;
    assign before_first[p] = ~biased[p][21] & (offset_carry[p] | ~biased[p][20]);

    // x + OFFSET_X - 64 (L - n + 1) for n = 0 to G
    assign limit_sum = {3'b000, x} ^ {3'b000, offset_x_wide} ^ last_scaled;
    assign limit_carry = (({3'b000, x} & {3'b000, offset_x_wide}) | ({3'b000, x} & last_scaled) | ({3'b000, offset_x_wide} & last_scaled)) << 1;

    for (genvar n = 0; n <= REACH; n++) begin : g_headroom
      logic [22:0] limit;
      logic [2:0]  limit_top;
      logic        below_zero;
      logic        below_range;
      logic        in_band_before;
      logic        in_band_after;
      logic        in_band;

      if (n == 0) begin : g_zero
        rsmp_prefix_adder #(
          .WIDTH (23)
        ) u_limit (
          .first    (limit_sum),
          .second   (limit_carry),
          .carry_in (1'b0),
          .sum      (limit)
        );
      end else begin : g_positive
        logic [22:0] step;
        logic [22:0] step_sum;
        logic [22:0] step_carry;

        assign step = 23'(64 * n);
        assign step_sum = limit_sum ^ limit_carry ^ step;
        assign step_carry = ((limit_sum & limit_carry) | (limit_sum & step) | (limit_carry & step)) << 1;

        rsmp_prefix_adder #(
          .WIDTH (23)
        ) u_limit (
          .first    (step_sum),
          .second   (step_carry),
          .carry_in (1'b0),
          .sum      (limit)
        );
      end

      // d <= e - n from cx <= L - n and the two band wraps
      assign limit_top = 3'(limit >> 20);
      assign below_zero = limit_top[2];
      assign below_range = limit_top[2] | ~(limit_top[1] | limit_top[0]);
      assign in_band_before = band_wraps & (offset_carry[p] ? below_range : below_zero);
      assign in_band_after = band_wraps ? (offset_carry[p] | below_range) : (offset_carry[p] ? below_range : below_zero);
      assign in_band = before_first[p] ? in_band_before : in_band_after;
      assign headroom[p][n] = span_reaches[n] & ~negative[p] & in_band;
    end

    for (genvar n = 1; n <= REACH; n++) begin : g_start
      assign start_reach[p][n] = ~negative[p] & span_reaches[n] & (distance[p] >= 14'(n));
    end

    // slot of the source column and carry out of the fraction
    assign fraction_carry[p] = x[5:0] > ~offset_x[5:0];
    assign source_slot[p] = x[10:6] + offset_x_wide[10:6] + {4'd0, fraction_carry[p]};
  end

  // ---------------------------------------------------------------
  // Per pixel row terms
  // ---------------------------------------------------------------

  logic [20:0]       offset_y_biased;
  logic [3:0][21:0]  line;
  logic [3:0][6:0]   row_source;
  logic [3:0]        row_step_next;
  logic [3:0][3:0]   word;
  logic [3:0][5:0]   fraction_y_next;

  assign offset_y_biased = {offset_y[7], ~offset_y[7], {11{offset_y[7]}}, offset_y};

  for (genvar p = 0; p < 4; p++) begin : g_row
    logic [19:0] y;
    logic        line_negative;
    logic        line_high;
    logic        line_last;

    assign y = coord[40*p+20 +: 20];

    // y + OFFSET_Y + 2^19, the signed sum with its sign bit inverted
    rsmp_prefix_adder #(
      .WIDTH (22)
    ) u_line (
      .first    ({2'b00, y}),
      .second   ({1'b0, offset_y_biased}),
      .carry_in (1'b0),
      .sum      (line[p])
    );

    // r0 = clamp(ry, 0, 127) and r1 = r0 + row_step
    assign fraction_y_next[p] = line[p][5:0];
    assign line_negative = ~line[p][19];
    assign line_high = line[p][19] & (|line[p][18:13]);
    assign line_last = line_high | (line[p][19] & (&line[p][12:6]));
    assign row_source[p] = line_negative ? 7'd0 : (line_high ? 7'd127 : line[p][12:6]);
    assign row_step_next[p] = ~line_negative & ~line_last;
    assign word[p] = row_source[p][6:3];
  end

  // ---------------------------------------------------------------
  // Pairwise order
  // ---------------------------------------------------------------

  // column_before[p][q]: p is left of q, or level with q and p <= q.
  // The order is taken on the full offset sum, which refines the
  // column order. column_ahead[p][q][n]: column of p minus column of
  // q is at least n. word_before and word_ahead likewise for rows.
  logic [3:0][3:0]           column_before;
  logic [3:0][3:0][REACH:1]  column_ahead;
  logic [3:0][3:0]           word_before;
  logic [3:0][3:0][2:1]      word_ahead;

  for (genvar p = 0; p < 4; p++) begin : g_self
    assign column_before[p][p] = 1'b1;
    assign column_ahead[p][p] = '0;
    assign word_before[p][p] = 1'b1;
    assign word_ahead[p][p] = '0;
  end

  for (genvar i = 0; i < 4; i++) begin : g_first
    for (genvar j = 0; j < 4; j++) begin : g_second
      if (j > i) begin : g_pair
        logic [1:0]          wrap_first;
        logic [1:0]          wrap_second;
        logic                coord_not_below;
        logic                later_left;
        logic [1:0]          line_wrap_first;
        logic [1:0]          line_wrap_second;
        logic                line_not_below;
        logic                later_above;
        logic [13:0]         pair_sum;
        logic [13:0]         pair_carry;
        logic [2*REACH:0]    difference_is;
        logic [2*REACH-2:0]  gap_is;
        logic                same_carry;
        logic                carry_up;
        logic                carry_down;

        // Two offset sums differ by x_j - x_i, so their order follows
        // from the raw coordinates and the wrap counts of the sums.
        assign wrap_first = biased[i][21:20];
        assign wrap_second = biased[j][21:20];

        rsmp_prefix_compare #(
          .WIDTH (20)
        ) u_coord_order (
          .first         (coord[40*j +: 20]),
          .second        (coord[40*i +: 20]),
          .greater_equal (coord_not_below)
        );

        assign later_left = (wrap_second > wrap_first) | ((wrap_second == wrap_first) & ~coord_not_below);
        assign column_before[j][i] = later_left;
        assign column_before[i][j] = ~later_left;

        assign line_wrap_first = line[i][21:20];
        assign line_wrap_second = line[j][21:20];

        rsmp_prefix_compare #(
          .WIDTH (20)
        ) u_line_order (
          .first         (coord[40*j+20 +: 20]),
          .second        (coord[40*i+20 +: 20]),
          .greater_equal (line_not_below)
        );

        assign later_above = (line_wrap_second > line_wrap_first) | ((line_wrap_second == line_wrap_first) & ~line_not_below);
        assign word_before[j][i] = later_above;
        assign word_before[i][j] = ~later_above;

        // difference_is[k]: (x_i - x_j)[19:6] == k - G, tested without
        // carry propagation as x_i + ~x_j + 1 - (k - G) == 0 modulo 2^14.
        // gap_is[k]: the column difference is k - G + 1.
        assign pair_sum = coord[40*i+6 +: 14] ^ ~coord[40*j+6 +: 14];
        assign pair_carry = coord[40*i+6 +: 14] & ~coord[40*j+6 +: 14];
        for (genvar k = 0; k <= 2 * REACH; k++) begin : g_difference
          logic [13:0] constant;
          logic [13:0] test_sum;
          logic [13:0] test_carry;

          assign constant = 14'(1 + REACH - k);
          assign test_sum = pair_sum ^ constant;
          assign test_carry = (pair_carry | (pair_sum & constant)) << 1;
          assign difference_is[k] = (test_sum ^ test_carry) == ((test_sum | test_carry) << 1);
        end

        // the fraction carries move the column difference by one
        assign same_carry = fraction_carry[i] == fraction_carry[j];
        assign carry_up = fraction_carry[i] & ~fraction_carry[j];
        assign carry_down = ~fraction_carry[i] & fraction_carry[j];
        for (genvar k = 0; k <= 2 * REACH - 2; k++) begin : g_gap
          assign gap_is[k] = (same_carry & difference_is[k+1]) | (carry_up & difference_is[k]) | (carry_down & difference_is[k+2]);
        end
        for (genvar n = 1; n <= REACH; n++) begin : g_reach
          assign column_ahead[i][j][n] = column_before[j][i] & ~(|gap_is[REACH-1 +: n]);
          assign column_ahead[j][i][n] = column_before[i][j] & ~(|gap_is[REACH-n +: n]);
        end

        for (genvar n = 1; n <= 2; n++) begin : g_word
          assign word_ahead[i][j][n] = {1'b0, word[i]} >= {1'b0, word[j]} + 5'(n);
          assign word_ahead[j][i][n] = {1'b0, word[j]} >= {1'b0, word[i]} + 5'(n);
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Window base and per pixel window reach
  // ---------------------------------------------------------------

  logic              any_negative;
  logic [REACH:1]    column_room;
  logic [3:0]        column_minimum;
  logic [3:0]        word_minimum;
  logic [3:0][REACH:1] column_reach_next;
  logic [3:0]        row_reach_one_next;
  logic [3:0]        row_reach_two_next;

  assign any_negative = |negative;

  for (genvar n = 1; n <= REACH; n++) begin : g_room
    assign column_room[n] = headroom[0][n] | headroom[1][n] | headroom[2][n] | headroom[3][n];
  end

  // k0 - B >= n, kept as a thermometer code
  for (genvar p = 0; p < 4; p++) begin : g_window
    assign column_minimum[p] = &column_before[p];
    assign word_minimum[p] = &word_before[p];
    for (genvar n = 1; n <= REACH; n++) begin : g_reach
      assign column_reach_next[p][n] = any_negative ? start_reach[p][n] : ((column_ahead[p][0][n] | column_ahead[p][1][n] | column_ahead[p][2][n] | column_ahead[p][3][n]) & column_room[n]);
    end
    assign row_reach_one_next[p] = word_ahead[p][0][1] | word_ahead[p][1][1] | word_ahead[p][2][1] | word_ahead[p][3][1];
    assign row_reach_two_next[p] = word_ahead[p][0][2] | word_ahead[p][1][2] | word_ahead[p][2][2] | word_ahead[p][3][2];
  end

  // ---------------------------------------------------------------
  // Bank read addresses
  // ---------------------------------------------------------------

  // Bank column q reads the slot of the window that is q modulo 4.
  // Each pixel offers the slot of its clamped column k0, F where it is
  // before the band or L beyond it, and the leftmost pixel's offer is
  // taken. Clamping keeps the order, so the unclamped order serves.
  logic [3:0][1:0]       pixel_bank;
  logic [3:0][2:0]       column_row;
  logic [3:0]            column_read;
  logic [1:0]            base_bank_next;
  logic [3:0]            base_odd_candidate;
  logic [3:0][2:0]       word_even_candidate;
  logic [3:0][2:0]       word_odd_candidate;
  logic                  base_word_odd_next;
  logic [2:0]            word_even;
  logic [2:0]            word_odd;
  logic [7:0]            read_enable_next;
  logic [7:0][5:0]       read_address_next;

  // {read, slot[4:2]} of the window slot held by bank column q
  function automatic logic [3:0] bank_slot(input logic [4:0] slot, input logic [1:0] bank_column);
    logic [1:0] offset;
    logic       wraps;
    offset = bank_column - slot[1:0];
    wraps = slot[1:0] > bank_column;
    bank_slot = {{1'b0, offset} < 3'(REACH), slot[4:2] + {2'd0, wraps}};
  endfunction

  for (genvar q = 0; q < 4; q++) begin : g_column_bank
    logic [3:0]      first_slot;
    logic [3:0]      last_slot;
    logic [3:0][3:0] edge_slot;
    logic [3:0][3:0] offered_slot;

    assign first_slot = bank_slot(first_column[4:0], 2'(q));
    assign last_slot = bank_slot(last_column[4:0], 2'(q));

    for (genvar p = 0; p < 4; p++) begin : g_pixel_slot
      assign edge_slot[p] = negative[p] ? first_slot : last_slot;
      assign offered_slot[p] = {4{column_minimum[p]}} & (headroom[p][0] ? bank_slot(source_slot[p], 2'(q)) : edge_slot[p]);
    end

    assign {column_read[q], column_row[q]} = offered_slot[0] | offered_slot[1] | offered_slot[2] | offered_slot[3];
  end

  for (genvar p = 0; p < 4; p++) begin : g_pixel_bank
    logic [1:0] edge_bank;

    assign edge_bank = negative[p] ? first_column[1:0] : last_column[1:0];
    assign pixel_bank[p] = {2{column_minimum[p]}} & (headroom[p][0] ? source_slot[p][1:0] : edge_bank);
  end
  assign base_bank_next = pixel_bank[0] | pixel_bank[1] | pixel_bank[2] | pixel_bank[3];

  // W and W + 1 fall in the two row banks
  for (genvar p = 0; p < 4; p++) begin : g_word_candidate
    assign base_odd_candidate[p] = word_minimum[p] & word[p][0];
    assign word_even_candidate[p] = {3{word_minimum[p]}} & (word[p][3:1] + {2'd0, word[p][0]});
    assign word_odd_candidate[p] = {3{word_minimum[p]}} & word[p][3:1];
  end
  assign base_word_odd_next = |base_odd_candidate;
  assign word_even = word_even_candidate[0] | word_even_candidate[1] | word_even_candidate[2] | word_even_candidate[3];
  assign word_odd = word_odd_candidate[0] | word_odd_candidate[1] | word_odd_candidate[2] | word_odd_candidate[3];

  for (genvar q = 0; q < 4; q++) begin : g_bank_address
    assign read_enable_next[2*q] = valid & column_read[q];
    assign read_enable_next[2*q+1] = valid & column_read[q];
    assign read_address_next[2*q] = {column_row[q], word_even};
    assign read_address_next[2*q+1] = {column_row[q], word_odd};
  end

  // ---------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------

  // read enables return to 0 between groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      read_enable <= read_enable_next;
    end
  end

  always_ff @(posedge stage_clk) begin
    read_address <= read_address_next;
    base_bank <= base_bank_next;
    base_word_odd <= base_word_odd_next;
    column_reach <= column_reach_next;
    column_step <= {headroom[3][1], headroom[2][1], headroom[1][1], headroom[0][1]};
    row_reach_one <= row_reach_one_next;
    row_reach_two <= row_reach_two_next;
    row_low <= {row_source[3][2:0], row_source[2][2:0], row_source[1][2:0], row_source[0][2:0]};
    row_step <= row_step_next;
    fraction_x <= fraction_x_next;
    fraction_y <= fraction_y_next;
    group_tag <= tag;
  end

endmodule
