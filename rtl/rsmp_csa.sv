// ---------------------------------------------------------------
// rsmp_csa.sv                   Row of 3:2 compressors
// ---------------------------------------------------------------

module rsmp_csa #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] low_a;
  logic [WIDTH-2:0] low_b;
  logic [WIDTH-2:0] low_c;

  assign sum = a ^ b ^ c;

  // The carry out of the top bit is dropped, since every sum is taken
  // modulo 2^WIDTH.
  assign low_a = a[WIDTH-2:0];
  assign low_b = b[WIDTH-2:0];
  assign low_c = c[WIDTH-2:0];
  assign carry = {(low_a & low_b) | (low_a & low_c) | (low_b & low_c), 1'b0};

endmodule
