# ---------------------------------------------------------------
# settings.tcl                 Plane partition settings by stage
# ---------------------------------------------------------------

set design_name          rsmp_plane

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------

set macro_names          {fakeregfile_64x64}
set blackbox_modules     {}
set blackbox_macro_names {}

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------

# Utilization of the outline that the top's die area was derived from
# (78.192 um wide); the gated memory clocks added about 850 cells since
set core_utilization     0.488

# Core height a multiple of the 5.4 um strap pitch, so that the supply
# straps keep their nets when the block is placed mirrored (MX)
set core_height_grid     5.4
set core_margin_y        1.08

# Banks: u_bank0 to u_bank3 in the west column (MY), u_bank4 to u_bank7 east
set bank_pattern         {^u_bank(\d+)\.}
set banks_per_column     4
set macro_halo_x         2.16
set macro_halo_y         1.08

# Signal pins on the south edge of the gather region, west to east in
# data-flow order and spread evenly, with clk and rst_n at the centre
set pin_layer            M5
set pin_track_pitch      0.048
set pin_track_offset     0.012
set pin_pitch_tracks     2
set pin_depth            0.192
set pin_strap_clearance  0.12
set pin_edge_margin      1.08
set centre_pins          {clk rst_n}
set pin_order            {coord_valid coord_tag coord_first_col coord_last_col coord_data
                          bank_wr_valid bank_wr_slot bank_wr_word bank_wr_data
                          cfg_offset_x cfg_offset_y
                          pix_valid pix_tag pix_data
                          scan_en scan_in scan_out}

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------

# M5 and M6 straps alternate between VSS and VDD every half pitch
set rail_width           0.018
set rail_pitch           0.54
set strap_pitch          5.4
set m5_strap_width       0.12
set m6_strap_width       0.288
set macro_grid_halo      2.0
set bank_strap_width     0.12
set bank_strap_pitch     1.08

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------

set signal_layers        M2-M6
set clock_layers         M4-M6
