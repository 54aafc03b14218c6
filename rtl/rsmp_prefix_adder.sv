// ---------------------------------------------------------------
// rsmp_prefix_adder.sv          Kogge-Stone adder up to 32 bits
// ---------------------------------------------------------------

module rsmp_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] half_sum;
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
  logic [WIDTH-2:0] carry;

  // bit terms, carry in folded into bit 0
  assign half_sum = first ^ second;
  assign generate_0 = (first & second) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign propagate_0 = half_sum;

  // prefix levels at distances 1, 2, 4, 8 and 16
  assign generate_1 = generate_0 | (propagate_0 & (generate_0 << 1));
  assign propagate_1 = propagate_0 & (propagate_0 << 1);
  assign generate_2 = generate_1 | (propagate_1 & (generate_1 << 2));
  assign propagate_2 = propagate_1 & (propagate_1 << 2);
  assign generate_3 = generate_2 | (propagate_2 & (generate_2 << 4));
  assign propagate_3 = propagate_2 & (propagate_2 << 4);
  assign generate_4 = generate_3 | (propagate_3 & (generate_3 << 8));
  assign propagate_4 = propagate_3 & (propagate_3 << 8);
  assign carry = (WIDTH-1)'(generate_4 | (propagate_4 & (generate_4 << 16)));

  assign sum = half_sum ^ {carry, carry_in};

endmodule
