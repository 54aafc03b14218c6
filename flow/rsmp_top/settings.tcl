# ---------------------------------------------------------------
# settings.tcl                 Top-level settings by stage
# ---------------------------------------------------------------

set design_name          rsmp_top

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------

set macro_names          {fakeram_256x64 fakeregfile_32x46}
set blackbox_modules     {rsmp_plane}

# The front end elaborates the partition's body before it drops it, so the
# partition's macros must be known as well
set blackbox_macro_names {fakeregfile_64x64}

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------

# Outline: an L whose northeast notch takes these shares of the die
set notch_width_share    0.35
set notch_height_share   0.40
set core_margin          2.16

# Partition slots: row, column from the west and orientation. The lower
# row's first column is the top-logic slot.
set plane_master         rsmp_plane
set plane_slots {
    u_plane0 {upper 0 R0}
    u_plane1 {upper 1 R0}
    u_plane2 {lower 1 MX}
    u_plane3 {lower 2 MX}
}

# Plain channels between slots, and the strip of top rows along the north edge
set plain_channel_width  10.0
set plain_channel_limit  12.0
set repeater_column_width 2.16
set north_strip_height   8.0

# Bus channel: about 620 nets at its west end on M4 and M6 at 55% use
set bus_channel_nets     620
set bus_channel_use      0.55
set bus_channel_layers   {M4 M6}

# Macros
set macro_halo_x         1.08
set macro_halo_y         1.08
set coef_ram_master      fakeram_256x64
set credit_ram_master    fakeregfile_32x46
set coef_ram_gap         8.64
set credit_ram_lift      8.64

# Pins
set west_pin_layers      {M4 M6}
set edge_pin_layers      {M5}
set pin_min_tracks       2
set pin_depth            0.192

# Scan pins west to east. Each partition's chain pins stand as close as
# the north edge allows to the partition's own pins, because its chain
# output already spends most of the port budget inside the partition.
set north_scan_pins {
    scan_en
    scan_out[0] scan_out[1] scan_in[0] scan_in[1]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
    scan_in[2] scan_in[3] scan_out[2] scan_out[3]
    scan_in[4] scan_in[5] scan_out[4] scan_out[5]
    scan_in[6] scan_in[7] scan_out[6] scan_out[7]
}

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------

# Rails and straps over the top's own cells
set rail_width           0.018
set rail_pitch           0.54
set m5_strap_width       0.12
set m5_strap_pitch       2.7
set m6_strap_width       0.544

# Mesh: M8 over the partitions' M6 straps, M7 columns and M9 straps under
# the bumps. The grid generator drops M8 straps wider than 1.0 um at the
# 2.7 um spacing of the partitions' straps.
set plane_pin_layer      M6
set m7_column_width      0.544
set m8_strap_width       1.0
set m8_wide_spacing      1.0
set m9_strap_width       1.6
set m9_straps_per_bump   4
set v6_cut_pitch         0.078
set v8_cut_pitch         0.114

# Halo of the partitions' and memories' own grids, inside the rows' halo
set macro_grid_halo      0.54

# Straps over the memories, joining their M4 supply bars
set memory_strap_width   0.12
set memory_strap_pitch   1.08

# Flip-chip bumps on M9, VDD and VSS alternating on a square lattice
set bump_pitch           40.0
set bump_pad             16.0

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------

# Registers fixed in the north strip before global placement
#
# The synchronizers into clk are left to the placer: with u_reset_core in
# the strip, the reset's path to u_plane3's copy crossed the plain channel
# in one unbuffered wire of 189 ps and missed setup by 107.8 ps (run R12)
#
set north_strip_units    {u_ring.* u_reset_ring.* u_reset_core_ring.*}

# u_setup, its reset copy and the reset synchronizers into clk, fixed in
# a block of rows at the top of the bus channel under the upper plain
# channel. Placed freely, a synchronizer's first stage stayed in the north
# strip by its reset pin and its second stage went south with the reset
# copies, six buffers apart (run R26).
set channel_units        {u_setup.* setup_rst_n_q* u_reset_core.* u_reset_ring_core.*}
set channel_block_width  48.0
set channel_block_rows   16

# Repeaters in the upper channel's column on nets across the upper row
set crossing_repeater_cell BUFx8_ASAP7_75t_L

# Timing-driven placement has stopped with RSZ-2008 while buffering the
# scan enable's 4,700 loads, so that net is held while the placer runs
set place_held_ports     {scan_en}

set place_density        0.45

# The congestion estimate after placement keeps back what the routing
# stage keeps back, and spends at most five rounds of rip-up. At the
# default half and fifty rounds, the estimate's global route spent 23 of
# the stage's 25 minutes on overflow that routing after the clock tree
# never sees.
set congestion_adjustment 0.15
set congestion_iterations 5
set signal_layers        M2-M7
set clock_layers         M4-M7

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------

# The trunk from the root in the north strip to the hub in the bus
# channel runs down the upper plain channel with a repeater halfway, in
# the channel's column of rows. In one wire of 140 um it reached 54.7 ps
# of slew at the hub at SS at three times the minimum width (run R14) and
# 63.3 ps at five times (run R18c).
set clock_wide_nets      {clk_trunk clk_trunk_south}

# ring_clk gets a root buffer under its pin, fixed before placement, and
# a tree of the tree builder's own below it
set extra_clock_ports    {ring_clk}
set extra_clock_root_cell BUFx12_ASAP7_75t_L
set clock_wide_rule      {M6 *3 M7 *3}

# The kit asks 0.072 um beside a wire wider than 0.033 um on M6 and M7.
# The router keeps a rule's own spacing in its place, and at twice the
# minimum (0.064 um) the routed top of run R29 had 25 spacing markers in
# sign-off where its ECO round had put wires two tracks from the trunk.
set clock_wide_spacing   {M6 0.072 M7 0.072}

# clk's nets that drive no register and reach a load farther than this
# from their driver are routed wide as well (the level's route.tcl). On
# run R29 the two pins over 45 ps at SS lay on such nets, both on M7: a
# clock gate 71 um below its repeater (51.0 ps) and the end of a hub
# branch 70 um long (47.2 ps). At 50 um, 43 nets, most of them starting
# at the hub, left global routing with 885 overflows; at 60 um, 7 nets
# left none (global routing alone on run R30's clock tree).
set clock_wide_reach_um  60.0

# Routed clock nets at the top came out up to 1.4 times the estimate's
# slew (ring_clk's root net 54.3 ps at SS against 38, run R18c), so the
# tree aims lower here than in the partition
set clock_slew_target_ps 30.0

# Nets that reach over 40 um, most of them from the hub or along the
# channels, came out up to 1.55 times their estimate once routed: the
# own hub's net to the free branches 45.5 ps at SS against 29.3 estimated,
# clk_free_8 50.6 ps against 41.4 (run R36). They aim at 26 ps, and the
# delay chains of far branches stand 0.3 of the way from their
# own hub, whose net has six loads, where the chain's last net has one;
# such a chain ends halfway between there and its branch buffer.
set clock_slew_long_um   40.0
set clock_slew_long_ps   26.0
set clock_chain_far_fraction 0.3

# The root net of a gated subtree drives the tree builder's buffers over
# its whole unit, each with a via stack down from the trunk layers. The
# issue unit's root net, eight BUFx12 within 25 um of a BUFx16f, was
# estimated at 28.4 ps and routed at 49.2 ps at SS (run R47). A net with
# more than four buffer loads aims at 22 ps, so that such a net is split
# into halves, each with a copy of its driver.
set clock_slew_fanout    4
set clock_slew_fanout_ps 22.0
set clock_chain_far_split    1

# The top's branch buffers and their delay chains piled up at the hub,
# where 112 of run R39's 134 trunk stretches off their layers start; each
# moves up to 15 um toward its sinks (trial R39d: 77 stretches after
# routing, none over 3 um, against 132)
set clock_branch_reach_um 15.0
