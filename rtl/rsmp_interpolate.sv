// ---------------------------------------------------------------
// rsmp_interpolate.sv           Bilinear interpolation and rounding
// ---------------------------------------------------------------

module rsmp_interpolate (
  input  logic              horizontal_clk,
  input  logic              output_clk,
  input  logic [3:0][7:0]   corner,
  input  logic [3:0][8:0]   corner_slope,
  input  logic [3:0][8:0]   corner_step,
  input  logic [3:0][9:0]   slope_step,
  input  logic [3:0][5:0]   fraction_x,
  input  logic [3:0][5:0]   fraction_y,
  input  logic [5:0]        pixel_tag,
  output logic [39:0]       pixel_data,
  output logic [5:0]        pixel_tag_out
);

  // ---------------------------------------------------------------
  // Stage 8, horizontal
  // ---------------------------------------------------------------

  // h0 = 64 a + (b - a) fx and h1 - h0 = 64 (c - a) + (d - c - b + a) fx,
  // seven rows each, through 4:2 compressors into one adder
  logic [3:0][13:0]  upper_next;
  logic [3:0][14:0]  difference_next;
  logic [3:0][13:0]  upper;
  logic [3:0][14:0]  difference;
  logic [3:0][5:0]   horizontal_fraction_y;
  logic [5:0]        horizontal_tag;

  for (genvar p = 0; p < 4; p++) begin : g_horizontal
    logic [7:0][13:0] upper_row;
    logic [7:0][14:0] difference_row;
    logic [13:0]      slope_wide;
    logic [14:0]      step_wide;

    assign slope_wide = {{5{corner_slope[p][8]}}, corner_slope[p]};
    assign step_wide = {{5{slope_step[p][9]}}, slope_step[p]};
    assign upper_row[6] = {corner[p], 6'd0};
    assign upper_row[7] = '0;
    assign difference_row[6] = {corner_step[p], 6'd0};
    assign difference_row[7] = '0;
    for (genvar i = 0; i < 6; i++) begin : g_product
      assign upper_row[i] = {14{fraction_x[p][i]}} & (slope_wide << i);
      assign difference_row[i] = {15{fraction_x[p][i]}} & (step_wide << i);
    end

    rsmp_interpolate_tree #(
      .WIDTH (14)
    ) u_upper (
      .rows  (upper_row),
      .total (upper_next[p])
    );

    rsmp_interpolate_tree #(
      .WIDTH (15)
    ) u_difference (
      .rows  (difference_row),
      .total (difference_next[p])
    );
  end

  always_ff @(posedge horizontal_clk) begin
    upper <= upper_next;
    difference <= difference_next;
    horizontal_fraction_y <= fraction_y;
    horizontal_tag <= pixel_tag;
  end

  // ---------------------------------------------------------------
  // Stage 9, vertical and rounding
  // ---------------------------------------------------------------

  // v + 512 = 64 h0 + (h1 - h0) fy + 512, eight rows
  logic [39:0] pixel_next;

  for (genvar p = 0; p < 4; p++) begin : g_vertical
    logic [7:0][19:0] vertical_row;
    logic [19:0]      difference_wide;
    logic [19:0]      vertical;

    assign difference_wide = {{5{difference[p][14]}}, difference[p]};
    assign vertical_row[6] = {upper[p], 6'd0};
    assign vertical_row[7] = 20'd512;
    for (genvar i = 0; i < 6; i++) begin : g_product
      assign vertical_row[i] = {20{horizontal_fraction_y[p][i]}} & (difference_wide << i);
    end

    rsmp_interpolate_tree #(
      .WIDTH (20)
    ) u_vertical (
      .rows  (vertical_row),
      .total (vertical)
    );

    assign pixel_next[10*p +: 10] = 10'(vertical >> 10);
  end

  always_ff @(posedge output_clk) begin
    pixel_data <= pixel_next;
    pixel_tag_out <= horizontal_tag;
  end

endmodule
