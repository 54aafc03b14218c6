// ---------------------------------------------------------------
// rsmp_sync.sv                  Two-flop synchronizer
// ---------------------------------------------------------------

module rsmp_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  // two stages per bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= '0;
      second_stage <= '0;
    end else begin
      first_stage <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
