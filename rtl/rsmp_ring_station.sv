// ---------------------------------------------------------------
// rsmp_ring_station.sv          Register ring station 0x10
// ---------------------------------------------------------------

module rsmp_ring_station (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             core_rst_n_ring,
  input  logic             scan_en,

  input  logic [15:0]      ring_in_data,
  input  logic             ring_in_frame,
  output logic [15:0]      ring_out_data,
  output logic             ring_out_frame,

  output logic             commit_req,
  input  logic             commit_ack,
  output logic [3:0][9:0]  staging_offset_x,
  output logic [3:0][7:0]  staging_offset_y,

  output logic             snapshot_req,
  input  logic             snapshot_ack,
  input  logic [3:0][15:0] snapshot_clamp_count,
  input  logic [15:0]      snapshot_band_count
);

  localparam logic [6:0]         STATION      = 7'h10;
  localparam logic [15:0]        ID_VALUE     = 16'h5253;
  localparam logic [7:0]         ADDR_ID      = 8'h00;
  localparam logic [7:0]         ADDR_STATUS  = 8'h01;
  localparam logic [7:0]         ADDR_COMMIT  = 8'h02;
  localparam logic [5:0]         GROUP_X      = 6'h04;
  localparam logic [5:0]         GROUP_Y      = 6'h05;
  localparam logic [5:0]         GROUP_CLAMP  = 6'h08;
  localparam logic [7:0]         ADDR_BAND    = 8'h24;
  localparam logic signed [15:0] X_MAX        = 16'sd256;
  localparam logic signed [15:0] X_MIN        = -16'sd256;
  localparam logic signed [15:0] Y_MAX        = 16'sd64;
  localparam logic signed [15:0] Y_MIN        = -16'sd64;

  logic                    handshake_rst_n;

  logic [15:0]             ring_out_data_q;
  logic                    ring_out_frame_q;
  logic                    header_ours;
  logic                    data_word;
  logic                    read_substitute;
  logic [7:0]              header_address;
  logic [15:0]             read_value;
  logic [9:0]              read_x;
  logic [7:0]              read_y;
  logic [15:0]             read_clamp;

  logic                    write_pending_q;
  logic [7:0]              write_address_q;
  logic signed [15:0]      write_value;
  logic [9:0]              write_offset_x;
  logic [7:0]              write_offset_y;
  logic [3:0]              write_x;
  logic [3:0]              write_y;
  logic                    commit_write;

  logic [3:0][9:0]         shadow_x_q;
  logic [3:0][7:0]         shadow_y_q;
  logic [3:0][9:0]         shadow_x_next;
  logic [3:0][7:0]         shadow_y_next;
  logic [3:0][9:0]         held_x_q;
  logic [3:0][7:0]         held_y_q;
  logic [3:0][9:0]         staging_x_q;
  logic [3:0][7:0]         staging_y_q;

  logic                    commit_req_q;
  logic                    commit_pending_q;
  logic                    commit_held_q;
  logic                    commit_ack_sync;
  logic                    commit_finish;
  logic                    stage_from_shadow;
  logic                    stage_from_held;
  logic                    stage_load;
  logic                    hold_shadow;

  logic                    snapshot_req_q;
  logic                    snapshot_started_q;
  logic                    snapshot_ack_sync;
  logic                    snapshot_arrived;
  logic [3:0][15:0]        mirror_clamp_q;
  logic [15:0]             mirror_band_q;

  logic                    shadow_clk;
  logic                    held_clk;
  logic                    staging_clk;
  logic                    mirror_clk;

  // Either reset clears this side of both handshakes
  assign handshake_rst_n = ring_rst_n & core_rst_n_ring;

  // Packet decode
  // The register that forwards each word also holds the header while its
  // data word arrives, so decode and read-back work from that register.
  assign header_address = ring_out_data_q[7:0];
  assign header_ours = ring_out_frame_q & (ring_out_data_q[14:8] == STATION);
  assign data_word = header_ours & !ring_in_frame;
  assign read_substitute = data_word & !ring_out_data_q[15];

  // Forwarding register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_data_q <= 16'h0000;
      ring_out_frame_q <= 1'b0;
      write_pending_q <= 1'b0;
    end else begin
      ring_out_data_q <= read_substitute ? read_value : ring_in_data;
      ring_out_frame_q <= ring_in_frame;
      write_pending_q <= data_word & ring_out_data_q[15];
    end
  end

  always_ff @(posedge ring_clk) begin
    write_address_q <= header_address;
  end

  assign ring_out_data = ring_out_data_q;
  assign ring_out_frame = ring_out_frame_q;

  // Read-back
  assign read_x = shadow_x_q[header_address[1:0]];
  assign read_y = shadow_y_q[header_address[1:0]];
  assign read_clamp = mirror_clamp_q[header_address[1:0]];

  always_comb begin
    read_value = 16'h0000;
    if (header_address == ADDR_ID)
      read_value = ID_VALUE;
    else if (header_address == ADDR_STATUS)
      read_value = {14'd0, commit_held_q, commit_pending_q};
    else if (header_address[7:2] == GROUP_X)
      read_value = {{6{read_x[9]}}, read_x};
    else if (header_address[7:2] == GROUP_Y)
      read_value = {{8{read_y[7]}}, read_y};
    else if (header_address[7:2] == GROUP_CLAMP)
      read_value = read_clamp;
    else if (header_address == ADDR_BAND)
      read_value = mirror_band_q;
  end

  // Register writes
  // The data word is written one cycle after it arrives, from the
  // forwarding register, which passes it on unchanged.
  assign write_value = ring_out_data_q;

  always_comb begin
    if (write_value > X_MAX)
      write_offset_x = X_MAX[9:0];
    else if (write_value < X_MIN)
      write_offset_x = X_MIN[9:0];
    else
      write_offset_x = write_value[9:0];

    if (write_value > Y_MAX)
      write_offset_y = Y_MAX[7:0];
    else if (write_value < Y_MIN)
      write_offset_y = Y_MIN[7:0];
    else
      write_offset_y = write_value[7:0];
  end

  for (genvar ink = 0; ink < 4; ink++) begin : g_write
    assign write_x[ink] = write_pending_q & (write_address_q == {GROUP_X, 2'(ink)});
    assign write_y[ink] = write_pending_q & (write_address_q == {GROUP_Y, 2'(ink)});
    assign shadow_x_next[ink] = write_x[ink] ? write_offset_x : shadow_x_q[ink];
    assign shadow_y_next[ink] = write_y[ink] ? write_offset_y : shadow_y_q[ink];
  end

  // Shadows
  rsmp_clock_gate u_gate_shadow (
    .clk         (ring_clk),
    .enable      ((|write_x) | (|write_y) | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!ring_rst_n) begin
      shadow_x_q <= '0;
      shadow_y_q <= '0;
    end else begin
      shadow_x_q <= shadow_x_next;
      shadow_y_q <= shadow_y_next;
    end
  end

  // Commit handshake
  // A commit written while one is pending goes to the held copy. When the
  // pending one finishes, the held copy is staged at the same edge, so
  // STATUS bit 0 never drops between the two. A commit written in the
  // finishing cycle with nothing held is staged directly. A commit written
  // while the core is in reset is dropped with the rest of the handshake.
  rsmp_sync #(
    .WIDTH (1)
  ) u_sync_commit_ack (
    .clk   (ring_clk),
    .rst_n (handshake_rst_n),
    .d     (commit_ack),
    .q     (commit_ack_sync)
  );

  assign commit_write = write_pending_q & (write_address_q == ADDR_COMMIT) & core_rst_n_ring;
  assign commit_finish = commit_pending_q & (commit_ack_sync == commit_req_q);
  assign stage_from_held = commit_finish & commit_held_q;
  assign stage_from_shadow = commit_write & (!commit_pending_q | (commit_finish & !commit_held_q));
  assign stage_load = stage_from_shadow | stage_from_held;
  assign hold_shadow = commit_write & !stage_from_shadow;

  always_ff @(posedge ring_clk) begin
    if (!handshake_rst_n) begin
      commit_req_q <= 1'b0;
      commit_pending_q <= 1'b0;
      commit_held_q <= 1'b0;
    end else begin
      if (stage_load)
        commit_req_q <= !commit_req_q;
      commit_pending_q <= stage_load | (commit_pending_q & !commit_finish);
      commit_held_q <= hold_shadow | (commit_held_q & !stage_from_held);
    end
  end

  assign commit_req = commit_req_q;

  // Held copy
  rsmp_clock_gate u_gate_held (
    .clk         (ring_clk),
    .enable      (hold_shadow | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!ring_rst_n) begin
      held_x_q <= '0;
      held_y_q <= '0;
    end else begin
      held_x_q <= shadow_x_q;
      held_y_q <= shadow_y_q;
    end
  end

  // Staging copy
  rsmp_clock_gate u_gate_staging (
    .clk         (ring_clk),
    .enable      (stage_load | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!ring_rst_n) begin
      staging_x_q <= '0;
      staging_y_q <= '0;
    end else if (stage_from_held) begin
      staging_x_q <= held_x_q;
      staging_y_q <= held_y_q;
    end else begin
      staging_x_q <= shadow_x_q;
      staging_y_q <= shadow_y_q;
    end
  end

  assign staging_offset_x = staging_x_q;
  assign staging_offset_y = staging_y_q;

  // Status snapshot handshake
  // The request toggles again as soon as each snapshot is copied, so the
  // mirror follows the core continuously.
  rsmp_sync #(
    .WIDTH (1)
  ) u_sync_snapshot_ack (
    .clk   (ring_clk),
    .rst_n (handshake_rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_sync)
  );

  assign snapshot_arrived = snapshot_started_q & (snapshot_ack_sync == snapshot_req_q);

  always_ff @(posedge ring_clk) begin
    if (!handshake_rst_n) begin
      snapshot_req_q <= 1'b0;
      snapshot_started_q <= 1'b0;
    end else begin
      if (!snapshot_started_q | snapshot_arrived)
        snapshot_req_q <= !snapshot_req_q;
      snapshot_started_q <= 1'b1;
    end
  end

  assign snapshot_req = snapshot_req_q;

  // Status mirror
  rsmp_clock_gate u_gate_mirror (
    .clk         (ring_clk),
    .enable      (snapshot_arrived | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    if (!ring_rst_n) begin
      mirror_clamp_q <= '0;
      mirror_band_q <= 16'h0000;
    end else begin
      mirror_clamp_q <= snapshot_clamp_count;
      mirror_band_q <= snapshot_band_count;
    end
  end

endmodule
