// ---------------------------------------------------------------
// rsmp_ingest.sv                Swath input and bank-write streams
// ---------------------------------------------------------------

module rsmp_ingest (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             swath_valid,
  output logic             swath_ready,
  input  logic [255:0]     swath_data,
  input  logic             swath_last,

  input  logic [13:0]      low_mark,
  input  logic             band_end_pop,

  output logic             bank_wr_valid,
  output logic [4:0]       bank_wr_slot,
  output logic [3:0]       bank_wr_word,
  output logic [3:0][63:0] bank_wr_data,

  output logic [13:0]      complete_count,
  output logic             band_end_valid,
  output logic [13:0]      band_end_col
);

  logic              head_valid;
  logic [256:0]      head_beat;
  logic              head_last;
  logic [255:0]      head_data;

  logic [13:0]       write_column_q;
  logic [3:0]        write_word_q;
  logic [13:0]       window_offset;
  logic              window_open;
  logic              ends_band;
  logic              band_space;
  logic              accept;

  logic              band_end_q;
  logic              column_done_a_q;
  logic              band_done_a_q;
  logic              column_done_b_q;
  logic              band_done_b_q;
  logic [13:0]       complete_count_q;

  logic [13:0]       band_fifo_q [4];
  logic [13:0]       band_fifo_shift [4];
  logic [2:0]        band_count_q;
  logic [2:0]        band_reserved_q;
  logic              band_push;
  logic              band_pop;
  logic              band_fifo_clk;

  // Input register and skid
  rsmp_skid_buffer #(
    .WIDTH (257)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (swath_valid),
    .in_ready  (swath_ready),
    .in_data   ({swath_last, swath_data}),
    .out_valid (head_valid),
    .out_ready (accept),
    .out_data  (head_beat)
  );

  assign head_last = head_beat[256];
  assign head_data = head_beat[255:0];

  // Acceptance
  assign window_offset = write_column_q - low_mark;
  assign window_open = window_offset < 14'd32;
  assign ends_band = (write_word_q == 4'd15) & head_last;
  assign band_space = band_reserved_q != 3'd4;
  assign accept = head_valid & ((write_word_q != 4'd0) | window_open) & (!ends_band | band_space);

  // Column and beat counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_column_q <= 14'd0;
      write_word_q <= 4'd0;
    end else if (accept) begin
      write_word_q <= write_word_q + 4'd1;
      if (write_word_q == 4'd15)
        write_column_q <= write_column_q + 14'd1;
    end
  end

  // Bank write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wr_valid <= 1'b0;
      band_end_q <= 1'b0;
    end else begin
      bank_wr_valid <= accept;
      band_end_q <= accept & ends_band;
    end
  end

  always_ff @(posedge clk) begin
    bank_wr_slot <= write_column_q[4:0];
    bank_wr_word <= write_word_q;
  end

  // One data copy beside each partition
  for (genvar ink = 0; ink < 4; ink++) begin : g_copy
    logic        copy_clk;
    logic [63:0] copy_q;

    rsmp_clock_gate u_gate_copy (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_q <= head_data[64*ink +: 64];
    end

    assign bank_wr_data[ink] = copy_q;
  end

  // Column completion
  // The partitions write a beat into their banks two edges after it leaves
  // this register. The count advances one edge later still, so a column is
  // never reported before every partition holds it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_done_a_q <= 1'b0;
      band_done_a_q <= 1'b0;
      column_done_b_q <= 1'b0;
      band_done_b_q <= 1'b0;
      complete_count_q <= 14'd0;
    end else begin
      column_done_a_q <= bank_wr_valid & (bank_wr_word == 4'd15);
      band_done_a_q <= band_end_q;
      column_done_b_q <= column_done_a_q;
      band_done_b_q <= band_done_a_q;
      complete_count_q <= complete_count_q + {13'd0, column_done_b_q};
    end
  end

  assign complete_count = complete_count_q;

  // Band-end FIFO
  // Entries are reserved when the band's last beat is accepted, so the
  // push two cycles after the bank write always finds room.
  assign band_push = column_done_b_q & band_done_b_q;
  assign band_pop = band_end_pop & (band_count_q != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_count_q <= 3'd0;
      band_reserved_q <= 3'd0;
    end else begin
      band_count_q <= band_count_q + {2'd0, band_push} - {2'd0, band_pop};
      band_reserved_q <= band_reserved_q + {2'd0, accept & ends_band} - {2'd0, band_pop};
    end
  end

  rsmp_clock_gate u_gate_band_fifo (
    .clk         (clk),
    .enable      (band_push | band_pop),
    .test_enable (scan_en),
    .gated_clk   (band_fifo_clk)
  );

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      band_fifo_shift[entry] = band_fifo_q[entry + 1];
    end
    band_fifo_shift[3] = band_fifo_q[3];
  end

  always_ff @(posedge band_fifo_clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (band_pop) begin
        if (band_push && (3'(entry) == band_count_q - 3'd1))
          band_fifo_q[entry] <= complete_count_q;
        else
          band_fifo_q[entry] <= band_fifo_shift[entry];
      end else if (band_push && (3'(entry) == band_count_q)) begin
        band_fifo_q[entry] <= complete_count_q;
      end
    end
  end

  assign band_end_valid = band_count_q != 3'd0;
  assign band_end_col = band_fifo_q[0];

endmodule
