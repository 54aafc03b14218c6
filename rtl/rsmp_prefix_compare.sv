// ---------------------------------------------------------------
// rsmp_prefix_compare.sv        Unsigned compare, log-depth carry tree
// ---------------------------------------------------------------

module rsmp_prefix_compare #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic             greater_equal
);

  logic [WIDTH-1:0] generate_0;
  logic [WIDTH-1:0] propagate_0;
  logic [WIDTH-1:0] generate_1;
  logic [WIDTH-1:0] propagate_1;
  logic [WIDTH-1:0] generate_2;
  logic [WIDTH-1:0] propagate_2;
  logic [WIDTH-1:0] generate_3;
  logic [WIDTH-1:0] propagate_3;
  logic [WIDTH-1:0] generate_4;
  logic [WIDTH-1:0] propagate_4;
  logic [WIDTH-1:0] carry;

  // first - second as first + ~second + 1, the carry in folded into bit 0
  assign generate_0 = (first & ~second) | {{(WIDTH-1){1'b0}}, first[0] | ~second[0]};
  assign propagate_0 = first | ~second;

  assign generate_1 = generate_0 | (propagate_0 & (generate_0 << 1));
  assign propagate_1 = propagate_0 & (propagate_0 << 1);
  assign generate_2 = generate_1 | (propagate_1 & (generate_1 << 2));
  assign propagate_2 = propagate_1 & (propagate_1 << 2);
  assign generate_3 = generate_2 | (propagate_2 & (generate_2 << 4));
  assign propagate_3 = propagate_2 & (propagate_2 << 4);
  assign generate_4 = generate_3 | (propagate_3 & (generate_3 << 8));
  assign propagate_4 = propagate_3 & (propagate_3 << 8);
  assign carry = generate_4 | (propagate_4 & (generate_4 << 16));

  assign greater_equal = 1'(carry >> (WIDTH-1));

endmodule
