// ---------------------------------------------------------------
// rsmp_reset_sync.sv            Reset synchronizer, two flops
// ---------------------------------------------------------------

module rsmp_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // Plain flops, because the scan cells have no asynchronous reset, so
  // assertion is also delayed by two edges.
  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    second_stage <= first_stage;
  end

  assign rst_n = second_stage;

endmodule
