// ---------------------------------------------------------------
// rsmp_setup.sv                 Setup registers and status counters
// ---------------------------------------------------------------

module rsmp_setup (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_rst_n_core,
  input  logic             scan_en,

  input  logic             setup_load,
  output logic             commit_waiting,

  input  logic             commit_req,
  output logic             commit_ack,
  input  logic [3:0][9:0]  staging_offset_x,
  input  logic [3:0][7:0]  staging_offset_y,

  input  logic             snapshot_req,
  output logic             snapshot_ack,
  output logic [3:0][15:0] snapshot_clamp_count,
  output logic [15:0]      snapshot_band_count,

  input  logic [3:0][2:0]  clamp_add,
  input  logic             band_done,

  output logic [3:0][9:0]  cfg_offset_x,
  output logic [3:0][7:0]  cfg_offset_y
);

  logic                    handshake_rst_n;

  logic                    commit_req_sync;
  logic                    commit_ack_q;
  logic                    setup_take;
  logic                    setup_clk;

  logic [3:0][2:0]         clamp_add_q;
  logic                    band_done_q;
  logic                    status_event;
  logic                    status_event_q;
  logic                    status_clk;
  logic [3:0][7:0]         clamp_low_q;
  logic [3:0]              clamp_carry_q;
  logic [3:0][7:0]         clamp_high_q;
  logic [3:0][7:0]         clamp_low_read_q;
  logic [3:0]              clamp_full_q;
  logic [3:0][15:0]        clamp_count;
  logic [7:0]              band_low_q;
  logic                    band_carry_q;
  logic [7:0]              band_high_q;
  logic [7:0]              band_low_read_q;
  logic [15:0]             band_count;

  logic                    snapshot_req_sync;
  logic                    snapshot_ack_q;
  logic                    snapshot_copy;
  logic                    snapshot_clk;

  // Either reset clears this side of both handshakes
  assign handshake_rst_n = rst_n & ring_rst_n_core;

  // Commit handshake
  rsmp_sync #(
    .WIDTH (1)
  ) u_sync_commit_req (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (commit_req),
    .q     (commit_req_sync)
  );

  assign commit_waiting = commit_req_sync ^ commit_ack_q;
  assign setup_take = setup_load & commit_waiting;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n)
      commit_ack_q <= 1'b0;
    else if (setup_take)
      commit_ack_q <= !commit_ack_q;
  end

  assign commit_ack = commit_ack_q;

  // Setup registers
  // The staging copy belongs to ring_clk. It is read only while the
  // synchronized request differs from the acknowledge, when the ring
  // side leaves it alone.
  rsmp_clock_gate u_gate_setup (
    .clk         (clk),
    .enable      (setup_take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (!rst_n) begin
      cfg_offset_x <= '0;
      cfg_offset_y <= '0;
    end else begin
      cfg_offset_x <= staging_offset_x;
      cfg_offset_y <= staging_offset_y;
    end
  end

  // Status events
  // The merge sits at the south edge and this unit beside the ring station
  // in the north strip, so its events cross the die in a cycle of their own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_add_q <= '0;
      band_done_q <= 1'b0;
    end else begin
      clamp_add_q <= clamp_add;
      band_done_q <= band_done;
    end
  end

  // Status counters
  // Each counter is a low and a high byte with a registered carry, so no
  // adder spans the whole count in the cycle after an event. The high byte
  // takes the carry a cycle late, so it is read beside a copy of the low
  // byte that is a cycle late as well, which gives the exact count of the
  // cycle before. The clock runs one cycle past each event to move the
  // carry and the copy.
  assign status_event = (|clamp_add_q) | band_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_event_q <= 1'b0;
    else
      status_event_q <= status_event;
  end

  rsmp_clock_gate u_gate_status (
    .clk         (clk),
    .enable      (status_event | status_event_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  for (genvar ink = 0; ink < 4; ink++) begin : g_clamp
    always_ff @(posedge status_clk) begin
      if (!rst_n) begin
        clamp_low_q[ink] <= 8'd0;
        clamp_carry_q[ink] <= 1'b0;
        clamp_high_q[ink] <= 8'd0;
        clamp_low_read_q[ink] <= 8'd0;
        clamp_full_q[ink] <= 1'b0;
      end else begin
        {clamp_carry_q[ink], clamp_low_q[ink]} <= {1'b0, clamp_low_q[ink]} + {6'd0, clamp_add_q[ink]};
        clamp_low_read_q[ink] <= clamp_low_q[ink];
        if (clamp_carry_q[ink] && (clamp_high_q[ink] == 8'hFF))
          clamp_full_q[ink] <= 1'b1;
        else
          clamp_high_q[ink] <= clamp_high_q[ink] + {7'd0, clamp_carry_q[ink]};
      end
    end

    assign clamp_count[ink] = clamp_full_q[ink] ? 16'hFFFF : {clamp_high_q[ink], clamp_low_read_q[ink]};
  end

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      band_low_q <= 8'd0;
      band_carry_q <= 1'b0;
      band_high_q <= 8'd0;
      band_low_read_q <= 8'd0;
    end else begin
      {band_carry_q, band_low_q} <= {1'b0, band_low_q} + {8'd0, band_done_q};
      band_low_read_q <= band_low_q;
      band_high_q <= band_high_q + {7'd0, band_carry_q};
    end
  end

  assign band_count = {band_high_q, band_low_read_q};

  // Status snapshot handshake
  rsmp_sync #(
    .WIDTH (1)
  ) u_sync_snapshot_req (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (snapshot_req),
    .q     (snapshot_req_sync)
  );

  assign snapshot_copy = handshake_rst_n & (snapshot_req_sync ^ snapshot_ack_q);

  always_ff @(posedge clk) begin
    if (!handshake_rst_n)
      snapshot_ack_q <= 1'b0;
    else if (snapshot_copy)
      snapshot_ack_q <= !snapshot_ack_q;
  end

  assign snapshot_ack = snapshot_ack_q;

  rsmp_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (snapshot_copy),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_clamp_count <= clamp_count;
    snapshot_band_count <= band_count;
  end

endmodule
