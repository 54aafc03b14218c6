// ---------------------------------------------------------------
// rsmp_warp_step.sv             Four-row forward-difference step
// ---------------------------------------------------------------

module rsmp_warp_step (
  input  logic        clk,
  input  logic        reload,
  input  logic [63:0] word,
  output logic [33:0] state_s,
  output logic [33:0] state_t1,
  output logic [33:0] state_t2,
  output logic [33:0] state_t3
);

  // ---------------------------------------------------------------
  // Segment word
  // ---------------------------------------------------------------

  logic [33:0] load_s;
  logic [33:0] load_t1;
  logic [33:0] load_t2;
  logic [33:0] load_t3;

  assign load_s = {word[19:0], 14'd0};
  assign load_t1 = {{8{word[37]}}, word[37:20], 8'd0};
  assign load_t2 = {{16{word[51]}}, word[51:38], 4'd0};
  assign load_t3 = {{22{word[63]}}, word[63:52]};

  // ---------------------------------------------------------------
  // S + 4 T1 + 6 T2 + 4 T3
  // ---------------------------------------------------------------

  logic [33:0] s_sum1;
  logic [33:0] s_carry1;
  logic [33:0] s_sum2;
  logic [33:0] s_carry2;
  logic [33:0] s_sum3;
  logic [33:0] s_carry3;
  logic [33:0] s_step;

  rsmp_csa u_s_row1 (
    .a     (state_s),
    .b     (state_t1 << 2),
    .c     (state_t2 << 2),
    .sum   (s_sum1),
    .carry (s_carry1)
  );

  rsmp_csa u_s_row2 (
    .a     (s_sum1),
    .b     (s_carry1),
    .c     (state_t2 << 1),
    .sum   (s_sum2),
    .carry (s_carry2)
  );

  rsmp_csa u_s_row3 (
    .a     (s_sum2),
    .b     (s_carry2),
    .c     (state_t3 << 2),
    .sum   (s_sum3),
    .carry (s_carry3)
  );

  assign s_step = s_sum3 + s_carry3;

  // ---------------------------------------------------------------
  // T1 + 4 T2 + 6 T3
  // ---------------------------------------------------------------

  logic [33:0] t1_sum1;
  logic [33:0] t1_carry1;
  logic [33:0] t1_sum2;
  logic [33:0] t1_carry2;
  logic [33:0] t1_step;

  rsmp_csa u_t1_row1 (
    .a     (state_t1),
    .b     (state_t2 << 2),
    .c     (state_t3 << 2),
    .sum   (t1_sum1),
    .carry (t1_carry1)
  );

  rsmp_csa u_t1_row2 (
    .a     (t1_sum1),
    .b     (t1_carry1),
    .c     (state_t3 << 1),
    .sum   (t1_sum2),
    .carry (t1_carry2)
  );

  assign t1_step = t1_sum2 + t1_carry2;

  // ---------------------------------------------------------------
  // T2 + 4 T3
  // ---------------------------------------------------------------

  logic [33:0] t2_step;

  assign t2_step = state_t2 + (state_t3 << 2);

  // ---------------------------------------------------------------
  // State registers
  // ---------------------------------------------------------------

  // The clock is gated by the loop's load enable, so a held group keeps
  // its state without a feedback mux in the loop.
  always_ff @(posedge clk) begin
    state_s <= reload ? load_s : s_step;
    state_t1 <= reload ? load_t1 : t1_step;
    state_t2 <= reload ? load_t2 : t2_step;
    state_t3 <= reload ? load_t3 : state_t3;
  end

endmodule
