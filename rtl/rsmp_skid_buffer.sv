// ---------------------------------------------------------------
// rsmp_skid_buffer.sv           Input register and two-entry skid
// ---------------------------------------------------------------

module rsmp_skid_buffer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready_q;
  logic             input_valid_q;
  logic [WIDTH-1:0] input_data_q;
  logic [1:0]       count_q;
  logic             read_slot_q;
  logic             write_slot_q;
  logic [WIDTH-1:0] entry0_q;
  logic [WIDTH-1:0] entry1_q;

  logic             stored;
  logic             bypass;
  logic             push;
  logic             pop;
  logic [1:0]       count_next;
  logic             ready_next;
  logic             input_clk;
  logic             entry0_clk;
  logic             entry1_clk;

  // Head of buffer
  assign stored = count_q != 2'd0;
  assign out_valid = stored | input_valid_q;
  assign out_data = !stored ? input_data_q : (read_slot_q ? entry1_q : entry0_q);

  // Occupancy
  assign bypass = !stored & out_ready;
  assign push = input_valid_q & !bypass;
  assign pop = stored & out_ready;
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  // Ready is raised only if the entries left free cover the beat that may
  // arrive while ready is high and the one already in the input register.
  assign ready_next = (count_next == 2'd0) | ((count_next == 2'd1) & !ready_q);

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      input_valid_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      input_valid_q <= in_valid & ready_q;
    end
  end

  assign in_ready = ready_q;

  rsmp_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data_q <= in_data;
  end

  // Skid control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      read_slot_q <= 1'b0;
      write_slot_q <= 1'b0;
    end else begin
      count_q <= count_next;
      if (pop)
        read_slot_q <= !read_slot_q;
      if (push)
        write_slot_q <= !write_slot_q;
    end
  end

  // Skid entries
  rsmp_clock_gate u_gate_entry0 (
    .clk         (clk),
    .enable      (push & !write_slot_q),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  rsmp_clock_gate u_gate_entry1 (
    .clk         (clk),
    .enable      (push & write_slot_q),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_q <= input_data_q;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_q <= input_data_q;
  end

endmodule
