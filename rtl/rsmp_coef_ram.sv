// ---------------------------------------------------------------
// rsmp_coef_ram.sv              Coefficient half, one 256x64 SRAM
// ---------------------------------------------------------------

module rsmp_coef_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clk;

  // The macro draws power at every clock edge, so it is clocked only in a
  // cycle that selects it.
  rsmp_clock_gate u_gate_ram (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (ram_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
