// ---------------------------------------------------------------
// check_xprop.sv                Four-state reset run of the top
// ---------------------------------------------------------------

`timescale 1ns/100fs

module check_xprop;

  localparam real CLK_HALF  = 0.4715;
  localparam real RING_HALF = 5.0;
  localparam real RESET_NS  = 80.0;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [15:0]  ring_in_data = 16'h0000;
  logic         ring_in_frame = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;
  logic         swath_valid = 1'b0;
  logic         swath_ready;
  logic [255:0] swath_data = 'x;
  logic         swath_last = 1'bx;
  logic         coef_valid = 1'b0;
  logic         coef_ready;
  logic [63:0]  coef_data = 'x;
  logic         coef_last = 1'bx;
  logic         half_valid;
  logic         half_ready = 1'b1;
  logic [159:0] half_data;
  logic         half_first;
  logic         half_last;

  rsmp_top dut (.*);

  always #(CLK_HALF) clk = !clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  // ---------------------------------------------------------------
  // Unknown control outputs
  // ---------------------------------------------------------------

  // Checking starts once the first reset has been held for its
  // minimum length, and stays on through the later resets.
  logic   checking = 1'b0;
  integer core_samples = 0;
  integer ring_samples = 0;
  integer unknown_samples = 0;
  integer id_words = 0;

  task automatic report_unknown(input string name, input string value);
    unknown_samples = unknown_samples + 1;
    if (unknown_samples <= 40) begin
      $display("XPROP UNKNOWN %0.3f ns %s = %s", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_samples = core_samples + 1;
      if ($isunknown(swath_ready)) report_unknown("swath_ready", $sformatf("%b", swath_ready));
      if ($isunknown(coef_ready)) report_unknown("coef_ready", $sformatf("%b", coef_ready));
      if ($isunknown(half_valid)) report_unknown("half_valid", $sformatf("%b", half_valid));
      if ($isunknown(half_first)) report_unknown("half_first", $sformatf("%b", half_first));
      if ($isunknown(half_last)) report_unknown("half_last", $sformatf("%b", half_last));
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples = ring_samples + 1;
      if ($isunknown(ring_out_frame)) report_unknown("ring_out_frame", $sformatf("%b", ring_out_frame));
      if ($isunknown(ring_out_data)) report_unknown("ring_out_data", $sformatf("%b", ring_out_data));
      if (ring_out_data === 16'h5253) id_words = id_words + 1;
    end
  end

  // ---------------------------------------------------------------
  // Ring words
  // ---------------------------------------------------------------

  task automatic ring_word(input logic frame, input logic [15:0] data);
    @(posedge ring_clk);
    #1;
    ring_in_frame = frame;
    ring_in_data = data;
  endtask

  task automatic ring_packet(input logic write, input logic [7:0] address, input logic [15:0] data);
    ring_word(1'b1, {write, 7'h10, address});
    ring_word(1'b0, data);
    ring_word(1'b0, 16'h0000);
  endtask

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  initial begin
    // Both resets together from power-up
    #(RESET_NS);
    checking = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(400.0);

    // Register traffic, with a commit crossing to the core
    ring_packet(1'b0, 8'h00, 16'h0000);
    ring_packet(1'b1, 8'h10, 16'h0040);
    ring_packet(1'b1, 8'h02, 16'h0001);
    ring_packet(1'b0, 8'h01, 16'h0000);
    #(400.0);

    // Core reset alone
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #(300.0);

    // Ring reset alone, then a read after it
    ring_rst_n = 1'b0;
    #(RESET_NS);
    ring_rst_n = 1'b1;
    #(100.0);
    ring_packet(1'b0, 8'h24, 16'h0000);
    #(300.0);

    // The ID read shows that the clocks reached the station
    $display("XPROP SUMMARY %0d clk samples, %0d ring_clk samples, %0d unknown, %0d ID words",
             core_samples, ring_samples, unknown_samples, id_words);
    $finish;
  end

endmodule
