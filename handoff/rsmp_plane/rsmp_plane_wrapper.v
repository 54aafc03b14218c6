// ---------------------------------------------------------------
// rsmp_plane_wrapper.v          Instance of the rsmp_plane timing model
// ---------------------------------------------------------------

module rsmp_plane_wrapper (
    bank_wr_valid,
    clk,
    coord_valid,
    pix_valid,
    rst_n,
    scan_en,
    bank_wr_data,
    bank_wr_slot,
    bank_wr_word,
    cfg_offset_x,
    cfg_offset_y,
    coord_data,
    coord_first_col,
    coord_last_col,
    coord_tag,
    pix_data,
    pix_tag,
    scan_in,
    scan_out
);

    input bank_wr_valid;
    input clk;
    input coord_valid;
    output pix_valid;
    input rst_n;
    input scan_en;
    input [63:0] bank_wr_data;
    input [4:0] bank_wr_slot;
    input [3:0] bank_wr_word;
    input [9:0] cfg_offset_x;
    input [7:0] cfg_offset_y;
    input [159:0] coord_data;
    input [13:0] coord_first_col;
    input [13:0] coord_last_col;
    input [1:0] coord_tag;
    output [39:0] pix_data;
    output [5:0] pix_tag;
    input [1:0] scan_in;
    output [1:0] scan_out;

    rsmp_plane u_rsmp_plane (
        .bank_wr_valid(bank_wr_valid),
        .clk(clk),
        .coord_valid(coord_valid),
        .pix_valid(pix_valid),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .bank_wr_data(bank_wr_data),
        .bank_wr_slot(bank_wr_slot),
        .bank_wr_word(bank_wr_word),
        .cfg_offset_x(cfg_offset_x),
        .cfg_offset_y(cfg_offset_y),
        .coord_data(coord_data),
        .coord_first_col(coord_first_col),
        .coord_last_col(coord_last_col),
        .coord_tag(coord_tag),
        .pix_data(pix_data),
        .pix_tag(pix_tag),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
