// ---------------------------------------------------------------
// rsmp_interpolate_compress.sv  Row of 4:2 compressors
// ---------------------------------------------------------------

module rsmp_interpolate_compress #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  input  logic [WIDTH-1:0] fourth,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] partial;
  logic [WIDTH-1:0] across;
  logic [WIDTH-1:0] across_in;

  // The carry across to the next bit depends only on the first three
  // rows, so it is ready before the partial sum and costs no level.
  assign partial = first ^ second ^ third;
  assign across = (first & second) | (first & third) | (second & third);
  assign across_in = across << 1;
  assign sum = partial ^ (fourth ^ across_in);
  assign carry = ((partial & fourth) | (partial & across_in) | (fourth & across_in)) << 1;

endmodule
