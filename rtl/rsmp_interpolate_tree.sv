// ---------------------------------------------------------------
// rsmp_interpolate_tree.sv      Eight-row 4:2 compressor sum and adder
// ---------------------------------------------------------------

module rsmp_interpolate_tree #(
  parameter int WIDTH = 16
) (
  input  logic [7:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      total
);

  logic [WIDTH-1:0] low_sum;
  logic [WIDTH-1:0] low_carry;
  logic [WIDTH-1:0] high_sum;
  logic [WIDTH-1:0] high_carry;
  logic [WIDTH-1:0] final_sum;
  logic [WIDTH-1:0] final_carry;

  // rows 0 to 3 and rows 4 to 7
  rsmp_interpolate_compress #(
    .WIDTH (WIDTH)
  ) u_low (
    .first  (rows[0]),
    .second (rows[1]),
    .third  (rows[2]),
    .fourth (rows[3]),
    .sum    (low_sum),
    .carry  (low_carry)
  );

  rsmp_interpolate_compress #(
    .WIDTH (WIDTH)
  ) u_high (
    .first  (rows[4]),
    .second (rows[5]),
    .third  (rows[6]),
    .fourth (rows[7]),
    .sum    (high_sum),
    .carry  (high_carry)
  );

  rsmp_interpolate_compress #(
    .WIDTH (WIDTH)
  ) u_final (
    .first  (low_sum),
    .second (low_carry),
    .third  (high_sum),
    .fourth (high_carry),
    .sum    (final_sum),
    .carry  (final_carry)
  );

  rsmp_prefix_adder #(
    .WIDTH (WIDTH)
  ) u_add (
    .first    (final_sum),
    .second   (final_carry),
    .carry_in (1'b0),
    .sum      (total)
  );

endmodule
