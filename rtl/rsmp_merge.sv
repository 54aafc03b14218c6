// ---------------------------------------------------------------
// rsmp_merge.sv                 Credit buffer and halftone output
// ---------------------------------------------------------------

module rsmp_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,


  input  logic [3:0]       pix_valid,
  input  logic [3:0][39:0] pix_data,
  input  logic [3:0][5:0]  pix_tag,

  output logic             half_valid,
  input  logic             half_ready,
  output logic [159:0]     half_data,
  output logic             half_first,
  output logic             half_last,

  output logic             credit_return,
  output logic [3:0][2:0]  clamp_add,
  output logic             band_done
);

  // Beat layout in the queue and output register
  localparam int DATA_LSB  = 0;
  localparam int FLAGS_LSB = 160;
  localparam int FIRST_BIT = 176;
  localparam int LAST_BIT  = 177;
  localparam int BEAT_BITS = 178;

  logic [4:0]            write_pointer_q;
  logic [4:0]            read_pointer_q;
  logic                  read_enable_q;
  logic                  read_valid_q;
  logic [5:0]            unread_count_q;
  logic [45:0]           read_data [4];
  logic [BEAT_BITS-1:0]  ram_beat;

  logic [2:0]            pending_beats;
  logic                  entry_available;
  logic                  read_next;

  logic [BEAT_BITS-1:0]  queue_q [4];
  logic [2:0]            queue_count_q;
  logic [1:0]            queue_head_q;
  logic [1:0]            queue_tail_q;
  logic                  queue_stored;
  logic                  queue_push;
  logic                  queue_pop;

  logic [FIRST_BIT-1:0]  output_beat_q;
  logic                  output_first_q;
  logic                  output_last_q;
  logic [3:0][2:0]       clamp_count;
  logic                  output_valid_q;
  logic                  output_load;
  logic                  output_fill;
  logic [BEAT_BITS-1:0]  output_next;
  logic                  output_clk;
  logic                  transfer;

  // Credit buffer, one register file per ink
  rsmp_credit_ram u_credit0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (pix_valid[0]),
    .write_address (write_pointer_q),
    .write_data    ({pix_tag[0], pix_data[0]}),
    .read_enable   (read_enable_q),
    .read_address  (read_pointer_q),
    .read_data     (read_data[0])
  );

  rsmp_credit_ram u_credit1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (pix_valid[1]),
    .write_address (write_pointer_q),
    .write_data    ({pix_tag[1], pix_data[1]}),
    .read_enable   (read_enable_q),
    .read_address  (read_pointer_q),
    .read_data     (read_data[1])
  );

  rsmp_credit_ram u_credit2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (pix_valid[2]),
    .write_address (write_pointer_q),
    .write_data    ({pix_tag[2], pix_data[2]}),
    .read_enable   (read_enable_q),
    .read_address  (read_pointer_q),
    .read_data     (read_data[2])
  );

  rsmp_credit_ram u_credit3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (pix_valid[3]),
    .write_address (write_pointer_q),
    .write_data    ({pix_tag[3], pix_data[3]}),
    .read_enable   (read_enable_q),
    .read_address  (read_pointer_q),
    .read_data     (read_data[3])
  );

  // Read data as one beat
  always_comb begin
    for (int ink = 0; ink < 4; ink++) begin
      ram_beat[DATA_LSB + 40*ink +: 40] = read_data[ink][39:0];
      ram_beat[FLAGS_LSB + 4*ink +: 4] = read_data[ink][45:42];
    end
    ram_beat[FIRST_BIT] = read_data[0][40];
    ram_beat[LAST_BIT] = read_data[0][41];
  end

  // Read control
  // Beats held or on their way (output register, queue, two read stages)
  // must leave room for one more in the five places, counted without
  // half_ready so that the read enable comes from registers alone.
  assign pending_beats = {2'd0, output_valid_q} + queue_count_q + {2'd0, read_enable_q} + {2'd0, read_valid_q};
  assign entry_available = (unread_count_q != 6'd0) | pix_valid[0];
  assign read_next = entry_available & (pending_beats <= 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 5'd0;
      read_pointer_q <= 5'd0;
      read_enable_q <= 1'b0;
      read_valid_q <= 1'b0;
      credit_return <= 1'b0;
      unread_count_q <= 6'd0;
    end else begin
      write_pointer_q <= write_pointer_q + {4'd0, pix_valid[0]};
      read_pointer_q <= read_pointer_q + {4'd0, read_enable_q};
      read_enable_q <= read_next;
      read_valid_q <= read_enable_q;
      credit_return <= read_valid_q;
      unread_count_q <= unread_count_q + {5'd0, pix_valid[0]} - {5'd0, read_next};
    end
  end

  // Output queue and output register
  // Only this head logic sees half_ready. Read data goes straight to the
  // output register when the queue is empty and the register is free.
  assign output_load = !output_valid_q | half_ready;
  assign queue_stored = queue_count_q != 3'd0;
  assign queue_pop = output_load & queue_stored;
  assign queue_push = read_valid_q & !(output_load & !queue_stored);
  assign output_fill = queue_pop | (output_load & read_valid_q);
  assign output_next = queue_stored ? queue_q[queue_head_q] : ram_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= 3'd0;
      queue_head_q <= 2'd0;
      queue_tail_q <= 2'd0;
      output_valid_q <= 1'b0;
    end else begin
      queue_count_q <= queue_count_q + {2'd0, queue_push} - {2'd0, queue_pop};
      if (queue_pop)
        queue_head_q <= queue_head_q + 2'd1;
      if (queue_push)
        queue_tail_q <= queue_tail_q + 2'd1;
      if (output_load)
        output_valid_q <= queue_stored | read_valid_q;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] entry_q;

    rsmp_clock_gate u_gate_queue (
      .clk         (clk),
      .enable      (queue_push & (queue_tail_q == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= ram_beat;
    end

    assign queue_q[entry] = entry_q;
  end

  // Framing bits are reset so that they are never unknown at the pins.
  rsmp_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_fill | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_beat_q <= output_next[FIRST_BIT-1:0];
    if (!rst_n) begin
      output_first_q <= 1'b0;
      output_last_q <= 1'b0;
    end else begin
      output_first_q <= output_next[FIRST_BIT];
      output_last_q <= output_next[LAST_BIT];
    end
  end

  assign half_valid = output_valid_q;
  assign half_data = output_beat_q[DATA_LSB +: 160];
  assign half_first = output_first_q;
  assign half_last = output_last_q;

  // Status events at transfer
  assign transfer = output_valid_q & half_ready;

  for (genvar ink = 0; ink < 4; ink++) begin : g_clamp
    logic [3:0] flags;

    assign flags = output_beat_q[FLAGS_LSB + 4*ink +: 4];
    assign clamp_count[ink] = {2'd0, flags[0]} + {2'd0, flags[1]} + {2'd0, flags[2]} + {2'd0, flags[3]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_add <= '0;
      band_done <= 1'b0;
    end else begin
      clamp_add <= transfer ? clamp_count : '0;
      band_done <= transfer & output_last_q;
    end
  end

endmodule
