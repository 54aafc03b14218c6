// ---------------------------------------------------------------
// rsmp_plane.sv                 Gather partition for one ink
// ---------------------------------------------------------------

module rsmp_plane #(
  parameter int GATHER_COLUMNS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         coord_valid,
  input  logic [159:0] coord_data,
  input  logic [1:0]   coord_tag,
  input  logic [13:0]  coord_first_col,
  input  logic [13:0]  coord_last_col,
  input  logic         bank_wr_valid,
  input  logic [4:0]   bank_wr_slot,
  input  logic [3:0]   bank_wr_word,
  input  logic [63:0]  bank_wr_data,
  input  logic [9:0]   cfg_offset_x,
  input  logic [7:0]   cfg_offset_y,
  output logic         pix_valid,
  output logic [39:0]  pix_data,
  output logic [5:0]   pix_tag,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Scan chains are stitched after placement
  logic [1:0] scan_in_unused;

  assign scan_in_unused = scan_in;
  assign scan_out = 2'b00;

  // ---------------------------------------------------------------
  // Valid pipeline and stage clock gates
  // ---------------------------------------------------------------

  logic valid_input;
  logic valid_address;
  logic valid_read;
  logic valid_data;
  logic valid_row;
  logic valid_column;
  logic valid_horizontal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_input <= 1'b0;
      valid_address <= 1'b0;
      valid_read <= 1'b0;
      valid_data <= 1'b0;
      valid_row <= 1'b0;
      valid_column <= 1'b0;
      valid_horizontal <= 1'b0;
      pix_valid <= 1'b0;
    end else begin
      valid_input <= coord_valid;
      valid_address <= valid_input;
      valid_read <= valid_address;
      valid_data <= valid_read;
      valid_row <= valid_data;
      valid_column <= valid_row;
      valid_horizontal <= valid_column;
      pix_valid <= valid_horizontal;
    end
  end

  logic coord_clk;
  logic write_clk;
  logic address_clk;
  logic read_clk;
  logic data_clk;
  logic row_clk;
  logic column_clk;
  logic horizontal_clk;
  logic output_clk;

  rsmp_clock_gate u_gate_coord (
    .clk         (clk),
    .enable      (coord_valid),
    .test_enable (scan_en),
    .gated_clk   (coord_clk)
  );

  rsmp_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (bank_wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  rsmp_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (valid_input),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  rsmp_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (valid_address),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  rsmp_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (valid_read),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  rsmp_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (valid_data),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  rsmp_clock_gate u_gate_column (
    .clk         (clk),
    .enable      (valid_row),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  rsmp_clock_gate u_gate_horizontal (
    .clk         (clk),
    .enable      (valid_column),
    .test_enable (scan_en),
    .gated_clk   (horizontal_clk)
  );

  rsmp_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (valid_horizontal),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // ---------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------

  logic [159:0] coord_data_q;
  logic [1:0]   coord_tag_q;
  logic [13:0]  coord_first_col_q;
  logic [13:0]  coord_last_col_q;
  logic [9:0]   cfg_offset_x_q;
  logic [7:0]   cfg_offset_y_q;

  // The offsets are taken with each group, beside its coordinates.
  always_ff @(posedge coord_clk) begin
    coord_data_q <= coord_data;
    coord_tag_q <= coord_tag;
    coord_first_col_q <= coord_first_col;
    coord_last_col_q <= coord_last_col;
    cfg_offset_x_q <= cfg_offset_x;
    cfg_offset_y_q <= cfg_offset_y;
  end

  // Bank write enables are decoded ahead of the input register, so
  // that every write pin of the macros comes straight from a flop.
  logic [7:0]   write_select;
  logic [7:0]   write_enable_q;
  logic [5:0]   write_address_q;
  logic [63:0]  write_data_q;

  for (genvar b = 0; b < 8; b++) begin : g_write_select
    assign write_select[b] = bank_wr_valid & (bank_wr_slot[1:0] == 2'(b / 2)) & (bank_wr_word[0] == 1'(b % 2));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= '0;
    end else begin
      write_enable_q <= write_select;
    end
  end

  always_ff @(posedge write_clk) begin
    write_address_q <= {bank_wr_slot[4:2], bank_wr_word[3:1]};
    write_data_q <= bank_wr_data;
  end

  // ---------------------------------------------------------------
  // Stage 3, window and bank addresses
  // ---------------------------------------------------------------

  logic [7:0]                         read_enable;
  logic [7:0][5:0]                    read_address;
  logic [1:0]                         base_bank;
  logic                               base_word_odd;
  logic [3:0][GATHER_COLUMNS:1]       column_reach;
  logic [3:0]                         column_step;
  logic [3:0]                         row_reach_one;
  logic [3:0]                         row_reach_two;
  logic [3:0][2:0]                    row_low;
  logic [3:0]                         row_step;
  logic [3:0][5:0]                    fraction_x;
  logic [3:0][5:0]                    fraction_y;
  logic [1:0]                         group_tag;

  rsmp_gather_address #(
    .GATHER_COLUMNS (GATHER_COLUMNS)
  ) u_address (
    .clk            (clk),
    .stage_clk      (address_clk),
    .rst_n          (rst_n),
    .valid          (valid_input),
    .coord          (coord_data_q),
    .tag            (coord_tag_q),
    .first_column   (coord_first_col_q),
    .last_column    (coord_last_col_q),
    .offset_x       (cfg_offset_x_q),
    .offset_y       (cfg_offset_y_q),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .base_bank      (base_bank),
    .base_word_odd  (base_word_odd),
    .column_reach   (column_reach),
    .column_step    (column_step),
    .row_reach_one  (row_reach_one),
    .row_reach_two  (row_reach_two),
    .row_low        (row_low),
    .row_step       (row_step),
    .fraction_x     (fraction_x),
    .fraction_y     (fraction_y),
    .group_tag      (group_tag)
  );

  // ---------------------------------------------------------------
  // Column banks, bank (q, r) is u_bank{2q+r}
  // ---------------------------------------------------------------

  logic [7:0][63:0] bank_data;

  rsmp_bank u_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (bank_data[0]),
    .write_enable  (write_enable_q[0]),
    .write_address (write_address_q),
    .write_data    (write_data_q)
  );

  rsmp_bank u_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (bank_data[1]),
    .write_enable  (write_enable_q[1]),
    .write_address (write_address_q),
    .write_data    (write_data_q)
  );

  rsmp_bank u_bank2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (bank_data[2]),
    .write_enable  (write_enable_q[2]),
    .write_address (write_address_q),
    .write_data    (write_data_q)
  );

  rsmp_bank u_bank3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (bank_data[3]),
    .write_enable  (write_enable_q[3]),
    .write_address (write_address_q),
    .write_data    (write_data_q)
  );

  rsmp_bank u_bank4 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[4]),
    .read_address  (read_address[4]),
    .read_data     (bank_data[4]),
    .write_enable  (write_enable_q[4]),
    .write_address (write_address_q),
    .write_data    (write_data_q)
  );

  rsmp_bank u_bank5 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[5]),
    .read_address  (read_address[5]),
    .read_data     (bank_data[5]),
    .write_enable  (write_enable_q[5]),
    .write_address (write_address_q),
    .write_data    (write_data_q)
  );

  rsmp_bank u_bank6 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[6]),
    .read_address  (read_address[6]),
    .read_data     (bank_data[6]),
    .write_enable  (write_enable_q[6]),
    .write_address (write_address_q),
    .write_data    (write_data_q)
  );

  rsmp_bank u_bank7 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[7]),
    .read_address  (read_address[7]),
    .read_data     (bank_data[7]),
    .write_enable  (write_enable_q[7]),
    .write_address (write_address_q),
    .write_data    (write_data_q)
  );

  // ---------------------------------------------------------------
  // Stages 4 to 7, byte crossbar
  // ---------------------------------------------------------------

  logic [3:0][7:0]   corner;
  logic [3:0][8:0]   corner_slope;
  logic [3:0][8:0]   corner_step;
  logic [3:0][9:0]   slope_step;
  logic [3:0][5:0]   column_fraction_x;
  logic [3:0][5:0]   column_fraction_y;
  logic [5:0]        column_tag;

  rsmp_gather_select #(
    .GATHER_COLUMNS (GATHER_COLUMNS)
  ) u_select (
    .read_clk          (read_clk),
    .data_clk          (data_clk),
    .row_clk           (row_clk),
    .column_clk        (column_clk),
    .base_bank         (base_bank),
    .base_word_odd     (base_word_odd),
    .column_reach      (column_reach),
    .column_step       (column_step),
    .row_reach_one     (row_reach_one),
    .row_reach_two     (row_reach_two),
    .row_low           (row_low),
    .row_step          (row_step),
    .fraction_x        (fraction_x),
    .fraction_y        (fraction_y),
    .group_tag         (group_tag),
    .bank_data         (bank_data),
    .corner            (corner),
    .corner_slope      (corner_slope),
    .corner_step       (corner_step),
    .slope_step        (slope_step),
    .column_fraction_x (column_fraction_x),
    .column_fraction_y (column_fraction_y),
    .column_tag        (column_tag)
  );

  // ---------------------------------------------------------------
  // Stages 8 and 9, interpolation and output register
  // ---------------------------------------------------------------

  rsmp_interpolate u_interpolate (
    .horizontal_clk (horizontal_clk),
    .output_clk     (output_clk),
    .corner         (corner),
    .corner_slope   (corner_slope),
    .corner_step    (corner_step),
    .slope_step     (slope_step),
    .fraction_x     (column_fraction_x),
    .fraction_y     (column_fraction_y),
    .pixel_tag      (column_tag),
    .pixel_data     (pix_data),
    .pixel_tag_out  (pix_tag)
  );

endmodule
