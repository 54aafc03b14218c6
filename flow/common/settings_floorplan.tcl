# ---------------------------------------------------------------
# settings_floorplan.tcl       Floorplan defaults for every level
# ---------------------------------------------------------------

# Outline
set core_utilization     0.48

# Grids. Macros stand on rows (0.27 um) and M4 tracks (0.048 um), so that
# their pins lie on tracks. Widths follow sites and the M3 and M5 tracks.
set row_height           0.27
set site_width           0.054
set macro_y_grid         2.16
set macro_x_grid         0.432
set outline_x_grid       0.432

# Taps
set tap_distance         25.0

# Neighbouring tied pins of one macro that share a tie cell
set tie_macro_group      8

# Scan flops: plain flop pattern and its scan twin
set scan_enable_port     scan_en
set scan_flop_pattern    {^DFFHQNx(\d+)_ASAP7_75t_(L|R|SL)$}
set scan_twin_format     SDFHx%s_ASAP7_75t_%s
