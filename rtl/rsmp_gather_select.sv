// ---------------------------------------------------------------
// rsmp_gather_select.sv         Bank data register and byte crossbar
// ---------------------------------------------------------------

module rsmp_gather_select #(
  parameter int GATHER_COLUMNS = 2
) (
  input  logic                           read_clk,
  input  logic                           data_clk,
  input  logic                           row_clk,
  input  logic                           column_clk,
  input  logic [1:0]                     base_bank,
  input  logic                           base_word_odd,
  input  logic [3:0][GATHER_COLUMNS:1]   column_reach,
  input  logic [3:0]                     column_step,
  input  logic [3:0]                     row_reach_one,
  input  logic [3:0]                     row_reach_two,
  input  logic [3:0][2:0]                row_low,
  input  logic [3:0]                     row_step,
  input  logic [3:0][5:0]                fraction_x,
  input  logic [3:0][5:0]                fraction_y,
  input  logic [1:0]                     group_tag,
  input  logic [7:0][63:0]               bank_data,
  output logic [3:0][7:0]                corner,
  output logic [3:0][8:0]                corner_slope,
  output logic [3:0][8:0]                corner_step,
  output logic [3:0][9:0]                slope_step,
  output logic [3:0][5:0]                column_fraction_x,
  output logic [3:0][5:0]                column_fraction_y,
  output logic [5:0]                     column_tag
);

  localparam int WINDOW = GATHER_COLUMNS;

  // ---------------------------------------------------------------
  // Stage 4, window indices during the read
  // ---------------------------------------------------------------

  logic [1:0]        read_base_bank;
  logic [3:0][1:0]   read_column_first;
  logic [3:0][1:0]   read_column_second;
  logic [3:0][3:0]   read_byte_first;
  logic [3:0][3:0]   read_byte_second;
  logic [3:0][5:0]   read_fraction_x;
  logic [3:0][5:0]   read_fraction_y;
  logic [5:0]        read_tag;
  logic [3:0][1:0]   column_first;
  logic [3:0][1:0]   column_second;
  logic [3:0][3:0]   byte_first;
  logic [3:0][3:0]   byte_second;
  logic [3:0]        clamped;

  for (genvar p = 0; p < 4; p++) begin : g_index
    logic [WINDOW:0] reach;
    logic [WINDOW:0] reach_next;
    logic [3:1]      count_first;
    logic [3:1]      count_second;
    logic [3:0]      row_first;
    logic [3:0]      row_second;
    logic            row_clamped;

    // columns k0 - B and k1 - B, limited to G - 1
    assign reach = {column_reach[p], 1'b1};
    assign reach_next[0] = 1'b1;
    for (genvar n = 1; n <= WINDOW; n++) begin : g_reach_next
      assign reach_next[n] = reach[n] | (reach[n-1] & column_step[p]);
    end
    for (genvar n = 1; n <= 3; n++) begin : g_count
      if (n < WINDOW) begin : g_used
        assign count_first[n] = reach[n];
        assign count_second[n] = reach_next[n];
      end else begin : g_unused
        assign count_first[n] = 1'b0;
        assign count_second[n] = 1'b0;
      end
    end
    assign column_first[p] = {count_first[2], count_first[1] ^ count_first[2] ^ count_first[3]};
    assign column_second[p] = {count_second[2], count_second[1] ^ count_second[2] ^ count_second[3]};

    // rows r0 - 8W and r1 - 8W, limited to 15
    assign row_first = row_reach_two[p] ? 4'd15 : {row_reach_one[p], row_low[p]};
    assign row_clamped = row_reach_two[p] | (row_reach_one[p] & (&row_low[p]) & row_step[p]);
    assign row_second = row_clamped ? 4'd15 : row_first + {3'd0, row_step[p]};

    // Row t of the window is byte t[2:0] of row bank W[0] ^ t[3].
    assign byte_first[p] = {row_first[3] ^ base_word_odd, row_first[2:0]};
    assign byte_second[p] = {row_second[3] ^ base_word_odd, row_second[2:0]};

    assign clamped[p] = reach_next[WINDOW] | row_clamped;
  end

  always_ff @(posedge read_clk) begin
    read_base_bank <= base_bank;
    read_column_first <= column_first;
    read_column_second <= column_second;
    read_byte_first <= byte_first;
    read_byte_second <= byte_second;
    read_fraction_x <= fraction_x;
    read_fraction_y <= fraction_y;
    read_tag <= {clamped, group_tag};
  end

  // ---------------------------------------------------------------
  // Stage 5, bank data register
  // ---------------------------------------------------------------

  logic [7:0][63:0]  data_bank;
  logic [1:0]        data_base_bank;
  logic [3:0][1:0]   data_column_first;
  logic [3:0][1:0]   data_column_second;
  logic [3:0][3:0]   data_byte_first;
  logic [3:0][3:0]   data_byte_second;
  logic [3:0][5:0]   data_fraction_x;
  logic [3:0][5:0]   data_fraction_y;
  logic [5:0]        data_tag;

  always_ff @(posedge data_clk) begin
    data_bank <= bank_data;
    data_base_bank <= read_base_bank;
    data_column_first <= read_column_first;
    data_column_second <= read_column_second;
    data_byte_first <= read_byte_first;
    data_byte_second <= read_byte_second;
    data_fraction_x <= read_fraction_x;
    data_fraction_y <= read_fraction_y;
    data_tag <= read_tag;
  end

  // ---------------------------------------------------------------
  // Stage 6, row select
  // ---------------------------------------------------------------

  logic [WINDOW-1:0][127:0]        window;
  logic [3:0][WINDOW-1:0][7:0]     top_next;
  logic [3:0][WINDOW-1:0][7:0]     bottom_next;
  logic [3:0][WINDOW-1:0][7:0]     row_top;
  logic [3:0][WINDOW-1:0][7:0]     row_bottom;
  logic [3:0][1:0]                 row_column_first;
  logic [3:0][1:0]                 row_column_second;
  logic [3:0][5:0]                 row_fraction_x;
  logic [3:0][5:0]                 row_fraction_y;
  logic [5:0]                      row_tag;

  // window column j is bank column (Bs + j) mod 4
  for (genvar j = 0; j < WINDOW; j++) begin : g_window
    logic [1:0] bank_column;

    assign bank_column = data_base_bank + 2'(j);
    assign window[j] = {data_bank[{bank_column, 1'b1}], data_bank[{bank_column, 1'b0}]};

    for (genvar p = 0; p < 4; p++) begin : g_pixel
      assign top_next[p][j] = window[j][8*data_byte_first[p] +: 8];
      assign bottom_next[p][j] = window[j][8*data_byte_second[p] +: 8];
    end
  end

  always_ff @(posedge row_clk) begin
    row_top <= top_next;
    row_bottom <= bottom_next;
    row_column_first <= data_column_first;
    row_column_second <= data_column_second;
    row_fraction_x <= data_fraction_x;
    row_fraction_y <= data_fraction_y;
    row_tag <= data_tag;
  end

  // ---------------------------------------------------------------
  // Stage 7, column select and corner differences
  // ---------------------------------------------------------------

  function automatic logic [7:0] pick(input logic [WINDOW-1:0][7:0] bytes, input logic [1:0] index);
    pick = '0;
    for (int j = 0; j < WINDOW; j++) begin
      pick = pick | (bytes[j] & {8{index == 2'(j)}});
    end
  endfunction

  logic [3:0][7:0]   corner_next;
  logic [3:0][8:0]   corner_slope_next;
  logic [3:0][8:0]   corner_step_next;
  logic [3:0][9:0]   slope_step_next;

  for (genvar p = 0; p < 4; p++) begin : g_corner
    logic [7:0] top_left;
    logic [7:0] top_right;
    logic [7:0] bottom_left;
    logic [7:0] bottom_right;
    logic [9:0] step_sum;
    logic [9:0] step_carry;
    logic [9:0] step_sum_two;
    logic [9:0] step_carry_two;

    assign top_left = pick(row_top[p], row_column_first[p]);
    assign top_right = pick(row_top[p], row_column_second[p]);
    assign bottom_left = pick(row_bottom[p], row_column_first[p]);
    assign bottom_right = pick(row_bottom[p], row_column_second[p]);

    assign corner_next[p] = top_left;
    assign corner_slope_next[p] = {1'b0, top_right} - {1'b0, top_left};
    assign corner_step_next[p] = {1'b0, bottom_left} - {1'b0, top_left};

    // a - b - c + d as a + d + ~b + ~c + 2, two carry-save levels
    assign step_sum = {2'b00, top_left} ^ {2'b00, bottom_right} ^ ~{2'b00, top_right};
    assign step_carry = ((({2'b00, top_left} & {2'b00, bottom_right}) | ({2'b00, top_left} & ~{2'b00, top_right}) | ({2'b00, bottom_right} & ~{2'b00, top_right})) << 1) | 10'd1;
    assign step_sum_two = step_sum ^ step_carry ^ ~{2'b00, bottom_left};
    assign step_carry_two = (((step_sum & step_carry) | (step_sum & ~{2'b00, bottom_left}) | (step_carry & ~{2'b00, bottom_left})) << 1) | 10'd1;
    assign slope_step_next[p] = step_sum_two + step_carry_two;
  end

  always_ff @(posedge column_clk) begin
    corner <= corner_next;
    corner_slope <= corner_slope_next;
    corner_step <= corner_step_next;
    slope_step <= slope_step_next;
    column_fraction_x <= row_fraction_x;
    column_fraction_y <= row_fraction_y;
    column_tag <= row_tag;
  end

endmodule
