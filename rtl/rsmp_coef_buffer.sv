// ---------------------------------------------------------------
// rsmp_coef_buffer.sv           Coefficient ping-pong buffer
// ---------------------------------------------------------------

module rsmp_coef_buffer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            coef_valid,
  output logic            coef_ready,
  input  logic [63:0]     coef_data,
  input  logic            coef_last,
  output logic [1:0]      half_full,
  output logic [1:0][5:0] half_columns,
  output logic [1:0]      half_band_end,
  input  logic [1:0]      half_release,
  input  logic            read_valid,
  input  logic            read_half,
  input  logic [7:0]      read_address,
  output logic            read_data_valid,
  output logic [63:0]     read_data
);

  // ---------------------------------------------------------------
  // Pin registers and skid
  // ---------------------------------------------------------------

  logic        word_valid;
  logic        word_take;
  logic [64:0] word;

  rsmp_skid_buffer #(
    .WIDTH (65)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (coef_valid),
    .in_ready  (coef_ready),
    .in_data   ({coef_last, coef_data}),
    .out_valid (word_valid),
    .out_ready (word_take),
    .out_data  (word)
  );

  // ---------------------------------------------------------------
  // Fill and hand-over
  // ---------------------------------------------------------------

  logic            write_half_q;
  logic [7:0]      write_count_q;
  logic [1:0]      half_full_q;
  logic [1:0][5:0] half_columns_q;
  logic [1:0]      half_band_end_q;
  logic            word_final;

  // The warp may read each column of a half as soon as its eight words
  // are in. A half is closed when full or at the band's last word, and a
  // partial last column still counts, so that a band never ends without
  // its last group. The macro has one port, so a write waits while the
  // warp reads the same half.
  assign word_take = word_valid & !half_full_q[write_half_q] & !(read_valid & (read_half == write_half_q));
  assign word_final = word[64] | (write_count_q == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_half_q <= 1'b0;
      write_count_q <= 8'd0;
      half_full_q <= 2'b00;
      half_columns_q <= '0;
      half_band_end_q <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (half_release[h]) begin
          half_full_q[h] <= 1'b0;
          half_columns_q[h] <= 6'd0;
        end
      end

      if (word_take)
        write_count_q <= word_final ? 8'd0 : write_count_q + 8'd1;

      if (word_take & (word_final | (write_count_q[2:0] == 3'd7)))
        half_columns_q[write_half_q] <= {1'b0, write_count_q[7:3]} + 6'd1;

      if (word_take & word_final) begin
        half_full_q[write_half_q] <= 1'b1;
        half_band_end_q[write_half_q] <= word[64];
        write_half_q <= !write_half_q;
      end
    end
  end

  assign half_full = half_full_q;
  assign half_columns = half_columns_q;
  assign half_band_end = half_band_end_q;

  // ---------------------------------------------------------------
  // SRAM pin registers
  // ---------------------------------------------------------------

  // A write and a read never meet on one half in one cycle, because the
  // write waits.
  logic [1:0]       access_write;
  logic [1:0]       access_read;
  logic [1:0]       chip_enable_q;
  logic [1:0]       write_enable_q;
  logic [1:0][7:0]  address_q;
  logic [63:0]      write_data_q;
  logic [1:0][63:0] ram_data;
  logic             write_data_clk;

  rsmp_clock_gate u_gate_write_data (
    .clk         (clk),
    .enable      (word_take),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= word[63:0];
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic address_clk;

    assign access_write[h] = word_take & (write_half_q == 1'(h));
    assign access_read[h] = read_valid & (read_half == 1'(h));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chip_enable_q[h] <= 1'b0;
        write_enable_q[h] <= 1'b0;
      end else begin
        chip_enable_q[h] <= access_write[h] | access_read[h];
        write_enable_q[h] <= access_write[h];
      end
    end

    rsmp_clock_gate u_gate_address (
      .clk         (clk),
      .enable      (access_write[h] | access_read[h]),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address_q[h] <= access_write[h] ? write_count_q : read_address;
    end
  end

  rsmp_coef_ram u_half0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable_q[0]),
    .write_enable (write_enable_q[0]),
    .address      (address_q[0]),
    .write_data   (write_data_q),
    .read_data    (ram_data[0])
  );

  rsmp_coef_ram u_half1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable_q[1]),
    .write_enable (write_enable_q[1]),
    .address      (address_q[1]),
    .write_data   (write_data_q),
    .read_data    (ram_data[1])
  );

  // ---------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------

  logic [1:0] read_valid_q;
  logic [1:0] read_half_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 2'b00;
      read_half_q <= 2'b00;
    end else begin
      read_valid_q <= {read_valid_q[0], read_valid};
      read_half_q <= {read_half_q[0], read_half};
    end
  end

  assign read_data_valid = read_valid_q[1];
  assign read_data = read_half_q[1] ? ram_data[1] : ram_data[0];

endmodule
