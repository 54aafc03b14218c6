// ---------------------------------------------------------------
// rsmp_credit_ram.sv            Credit buffer, one 32x46 register file
// ---------------------------------------------------------------

module rsmp_credit_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data
);

  logic read_clk;
  logic write_clk;

  // The macro draws power at every clock edge, so each port is clocked
  // only in a cycle that uses it.
  rsmp_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  rsmp_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_32x46 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}})
  );

endmodule
