// ---------------------------------------------------------------
// rsmp_top.sv                   Resampler top level
// ---------------------------------------------------------------

module rsmp_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_frame,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_frame,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         swath_valid,
  output logic         swath_ready,
  input  logic [255:0] swath_data,
  input  logic         swath_last,
  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [63:0]  coef_data,
  input  logic         coef_last,
  output logic         half_valid,
  input  logic         half_ready,
  output logic [159:0] half_data,
  output logic         half_first,
  output logic         half_last
);

  // Must equal the default of rsmp_plane, which is never overridden
  localparam int GATHER_COLUMNS = 2;

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  logic       core_rst_n;
  logic       ring_side_rst_n;
  logic       core_rst_n_ring;
  logic       ring_rst_n_core;
  logic [3:0] plane_rst_n_q;
  logic       ingest_rst_n_q;
  logic       coef_rst_n_q;
  logic       warp_rst_n_q;
  logic       issue_rst_n_q;
  logic       merge_rst_n_q;
  logic       setup_rst_n_q;

  rsmp_reset_sync u_reset_core (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  rsmp_reset_sync u_reset_ring (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .rst_n       (ring_side_rst_n)
  );

  rsmp_reset_sync u_reset_core_ring (
    .clk         (ring_clk),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n_ring)
  );

  rsmp_reset_sync u_reset_ring_core (
    .clk         (clk),
    .async_rst_n (ring_rst_n),
    .rst_n       (ring_rst_n_core)
  );

  // Every unit of the core takes the synchronized reset through one
  // register of its own, placed beside it, so that no single net crosses
  // the die and every unit leaves reset in the same cycle. The keep
  // attribute stops synthesis from merging the equal copies.
  for (genvar plane = 0; plane < 4; plane++) begin : g_plane_reset
    (* keep *)
    always_ff @(posedge clk) begin
      plane_rst_n_q[plane] <= core_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    ingest_rst_n_q <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    coef_rst_n_q <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    warp_rst_n_q <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    issue_rst_n_q <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    merge_rst_n_q <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    setup_rst_n_q <= core_rst_n;
  end

  // ---------------------------------------------------------------
  // Ingest
  // ---------------------------------------------------------------

  logic            bank_wr_valid;
  logic [4:0]      bank_wr_slot;
  logic [3:0]      bank_wr_word;
  logic [3:0][63:0] bank_wr_data;
  logic [13:0]     complete_count;
  logic            band_end_valid;
  logic [13:0]     band_end_col;
  logic            band_end_pop;
  logic [13:0]     low_mark;

  rsmp_ingest u_ingest (
    .clk            (clk),
    .rst_n          (ingest_rst_n_q),
    .scan_en        (scan_en),
    .swath_valid    (swath_valid),
    .swath_ready    (swath_ready),
    .swath_data     (swath_data),
    .swath_last     (swath_last),
    .low_mark       (low_mark),
    .band_end_pop   (band_end_pop),
    .bank_wr_valid  (bank_wr_valid),
    .bank_wr_slot   (bank_wr_slot),
    .bank_wr_word   (bank_wr_word),
    .bank_wr_data   (bank_wr_data),
    .complete_count (complete_count),
    .band_end_valid (band_end_valid),
    .band_end_col   (band_end_col)
  );

  // ---------------------------------------------------------------
  // Coefficients and warp
  // ---------------------------------------------------------------

  logic [1:0]      half_full;
  logic [1:0][5:0] half_columns;
  logic [1:0]      half_band_end;
  logic [1:0]      half_release;
  logic            read_valid;
  logic            read_half;
  logic [7:0]      read_address;
  logic            read_data_valid;
  logic [63:0]     read_data;

  rsmp_coef_buffer u_coef (
    .clk             (clk),
    .rst_n           (coef_rst_n_q),
    .scan_en         (scan_en),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_data       (coef_data),
    .coef_last       (coef_last),
    .half_full       (half_full),
    .half_columns    (half_columns),
    .half_band_end   (half_band_end),
    .half_release    (half_release),
    .read_valid      (read_valid),
    .read_half       (read_half),
    .read_address    (read_address),
    .read_data_valid (read_data_valid),
    .read_data       (read_data)
  );

  logic         cand_valid;
  logic [159:0] cand_coord;
  logic [1:0]   cand_tag;
  logic [13:0]  cand_column;
  logic         cand_take;

  rsmp_warp u_warp (
    .clk             (clk),
    .rst_n           (warp_rst_n_q),
    .scan_en         (scan_en),
    .half_full       (half_full),
    .half_columns    (half_columns),
    .half_band_end   (half_band_end),
    .half_release    (half_release),
    .read_valid      (read_valid),
    .read_half       (read_half),
    .read_address    (read_address),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .cand_valid      (cand_valid),
    .cand_coord      (cand_coord),
    .cand_tag        (cand_tag),
    .cand_column     (cand_column),
    .cand_take       (cand_take)
  );

  // ---------------------------------------------------------------
  // Issue and broadcast
  // ---------------------------------------------------------------

  logic              credit_return;
  logic              commit_waiting;
  logic              setup_load;
  logic [3:0]        coord_valid;
  logic [3:0][159:0] coord_data;
  logic [3:0][1:0]   coord_tag;
  logic [3:0][13:0]  coord_first_col;
  logic [3:0][13:0]  coord_last_col;

  rsmp_issue #(
    .GATHER_COLUMNS (GATHER_COLUMNS)
  ) u_issue (
    .clk             (clk),
    .rst_n           (issue_rst_n_q),
    .scan_en         (scan_en),
    .cand_valid      (cand_valid),
    .cand_coord      (cand_coord),
    .cand_tag        (cand_tag),
    .cand_column     (cand_column),
    .cand_take       (cand_take),
    .complete_count  (complete_count),
    .band_end_valid  (band_end_valid),
    .band_end_col    (band_end_col),
    .band_end_pop    (band_end_pop),
    .low_mark        (low_mark),
    .credit_return   (credit_return),
    .commit_waiting  (commit_waiting),
    .setup_load      (setup_load),
    .coord_valid     (coord_valid),
    .coord_data      (coord_data),
    .coord_tag       (coord_tag),
    .coord_first_col (coord_first_col),
    .coord_last_col  (coord_last_col)
  );

  // ---------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------

  logic [3:0][9:0]  cfg_offset_x;
  logic [3:0][7:0]  cfg_offset_y;
  logic [3:0]       pix_valid;
  logic [3:0][39:0] pix_data;
  logic [3:0][5:0]  pix_tag;

  rsmp_plane u_plane0 (
    .clk             (clk),
    .rst_n           (plane_rst_n_q[0]),
    .coord_valid     (coord_valid[0]),
    .coord_data      (coord_data[0]),
    .coord_tag       (coord_tag[0]),
    .coord_first_col (coord_first_col[0]),
    .coord_last_col  (coord_last_col[0]),
    .bank_wr_valid   (bank_wr_valid),
    .bank_wr_slot    (bank_wr_slot),
    .bank_wr_word    (bank_wr_word),
    .bank_wr_data    (bank_wr_data[0]),
    .cfg_offset_x    (cfg_offset_x[0]),
    .cfg_offset_y    (cfg_offset_y[0]),
    .pix_valid       (pix_valid[0]),
    .pix_data        (pix_data[0]),
    .pix_tag         (pix_tag[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  rsmp_plane u_plane1 (
    .clk             (clk),
    .rst_n           (plane_rst_n_q[1]),
    .coord_valid     (coord_valid[1]),
    .coord_data      (coord_data[1]),
    .coord_tag       (coord_tag[1]),
    .coord_first_col (coord_first_col[1]),
    .coord_last_col  (coord_last_col[1]),
    .bank_wr_valid   (bank_wr_valid),
    .bank_wr_slot    (bank_wr_slot),
    .bank_wr_word    (bank_wr_word),
    .bank_wr_data    (bank_wr_data[1]),
    .cfg_offset_x    (cfg_offset_x[1]),
    .cfg_offset_y    (cfg_offset_y[1]),
    .pix_valid       (pix_valid[1]),
    .pix_data        (pix_data[1]),
    .pix_tag         (pix_tag[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  rsmp_plane u_plane2 (
    .clk             (clk),
    .rst_n           (plane_rst_n_q[2]),
    .coord_valid     (coord_valid[2]),
    .coord_data      (coord_data[2]),
    .coord_tag       (coord_tag[2]),
    .coord_first_col (coord_first_col[2]),
    .coord_last_col  (coord_last_col[2]),
    .bank_wr_valid   (bank_wr_valid),
    .bank_wr_slot    (bank_wr_slot),
    .bank_wr_word    (bank_wr_word),
    .bank_wr_data    (bank_wr_data[2]),
    .cfg_offset_x    (cfg_offset_x[2]),
    .cfg_offset_y    (cfg_offset_y[2]),
    .pix_valid       (pix_valid[2]),
    .pix_data        (pix_data[2]),
    .pix_tag         (pix_tag[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  rsmp_plane u_plane3 (
    .clk             (clk),
    .rst_n           (plane_rst_n_q[3]),
    .coord_valid     (coord_valid[3]),
    .coord_data      (coord_data[3]),
    .coord_tag       (coord_tag[3]),
    .coord_first_col (coord_first_col[3]),
    .coord_last_col  (coord_last_col[3]),
    .bank_wr_valid   (bank_wr_valid),
    .bank_wr_slot    (bank_wr_slot),
    .bank_wr_word    (bank_wr_word),
    .bank_wr_data    (bank_wr_data[3]),
    .cfg_offset_x    (cfg_offset_x[3]),
    .cfg_offset_y    (cfg_offset_y[3]),
    .pix_valid       (pix_valid[3]),
    .pix_data        (pix_data[3]),
    .pix_tag         (pix_tag[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  // Top chains are stitched after placement
  logic [7:0] scan_in_unused;

  assign scan_in_unused = scan_in[15:8];
  assign scan_out[15:8] = 8'd0;

  // ---------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------

  logic [3:0][2:0] clamp_add;
  logic            band_done;

  rsmp_merge u_merge (
    .clk           (clk),
    .rst_n         (merge_rst_n_q),
    .scan_en       (scan_en),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_tag       (pix_tag),
    .half_valid    (half_valid),
    .half_ready    (half_ready),
    .half_data     (half_data),
    .half_first    (half_first),
    .half_last     (half_last),
    .credit_return (credit_return),
    .clamp_add     (clamp_add),
    .band_done     (band_done)
  );

  // ---------------------------------------------------------------
  // Ring station and setup
  // ---------------------------------------------------------------

  logic             commit_req;
  logic             commit_ack;
  logic [3:0][9:0]  staging_offset_x;
  logic [3:0][7:0]  staging_offset_y;
  logic             snapshot_req;
  logic             snapshot_ack;
  logic [3:0][15:0] snapshot_clamp_count;
  logic [15:0]      snapshot_band_count;

  rsmp_ring_station u_ring (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_side_rst_n),
    .core_rst_n_ring      (core_rst_n_ring),
    .scan_en              (scan_en),
    .ring_in_data         (ring_in_data),
    .ring_in_frame        (ring_in_frame),
    .ring_out_data        (ring_out_data),
    .ring_out_frame       (ring_out_frame),
    .commit_req           (commit_req),
    .commit_ack           (commit_ack),
    .staging_offset_x     (staging_offset_x),
    .staging_offset_y     (staging_offset_y),
    .snapshot_req         (snapshot_req),
    .snapshot_ack         (snapshot_ack),
    .snapshot_clamp_count (snapshot_clamp_count),
    .snapshot_band_count  (snapshot_band_count)
  );

  rsmp_setup u_setup (
    .clk                  (clk),
    .rst_n                (setup_rst_n_q),
    .ring_rst_n_core      (ring_rst_n_core),
    .scan_en              (scan_en),
    .setup_load           (setup_load),
    .commit_waiting       (commit_waiting),
    .commit_req           (commit_req),
    .commit_ack           (commit_ack),
    .staging_offset_x     (staging_offset_x),
    .staging_offset_y     (staging_offset_y),
    .snapshot_req         (snapshot_req),
    .snapshot_ack         (snapshot_ack),
    .snapshot_clamp_count (snapshot_clamp_count),
    .snapshot_band_count  (snapshot_band_count),
    .clamp_add            (clamp_add),
    .band_done            (band_done),
    .cfg_offset_x         (cfg_offset_x),
    .cfg_offset_y         (cfg_offset_y)
  );

endmodule
