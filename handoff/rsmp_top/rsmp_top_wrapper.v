// ---------------------------------------------------------------
// rsmp_top_wrapper.v            Instance of the rsmp_top timing model
// ---------------------------------------------------------------

module rsmp_top_wrapper (
    clk,
    coef_last,
    coef_ready,
    coef_valid,
    half_first,
    half_last,
    half_ready,
    half_valid,
    ring_clk,
    ring_in_frame,
    ring_out_frame,
    ring_rst_n,
    rst_n,
    scan_en,
    swath_last,
    swath_ready,
    swath_valid,
    coef_data,
    half_data,
    ring_in_data,
    ring_out_data,
    scan_in,
    scan_out,
    swath_data
);

    input clk;
    input coef_last;
    output coef_ready;
    input coef_valid;
    output half_first;
    output half_last;
    input half_ready;
    output half_valid;
    input ring_clk;
    input ring_in_frame;
    output ring_out_frame;
    input ring_rst_n;
    input rst_n;
    input scan_en;
    input swath_last;
    output swath_ready;
    input swath_valid;
    input [63:0] coef_data;
    output [159:0] half_data;
    input [15:0] ring_in_data;
    output [15:0] ring_out_data;
    input [15:0] scan_in;
    output [15:0] scan_out;
    input [255:0] swath_data;

    rsmp_top u_rsmp_top (
        .clk(clk),
        .coef_last(coef_last),
        .coef_ready(coef_ready),
        .coef_valid(coef_valid),
        .half_first(half_first),
        .half_last(half_last),
        .half_ready(half_ready),
        .half_valid(half_valid),
        .ring_clk(ring_clk),
        .ring_in_frame(ring_in_frame),
        .ring_out_frame(ring_out_frame),
        .ring_rst_n(ring_rst_n),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .swath_last(swath_last),
        .swath_ready(swath_ready),
        .swath_valid(swath_valid),
        .coef_data(coef_data),
        .half_data(half_data),
        .ring_in_data(ring_in_data),
        .ring_out_data(ring_out_data),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .swath_data(swath_data)
    );

endmodule
