# ---------------------------------------------------------------
# rsmp_plane.sdc               Plane partition constraints, ps and fF
# ---------------------------------------------------------------

# The flow reads this file alone and so times mode func with scan_en
# free, which gives the shift paths hold repair as well. The mode files
# name their mode and hold scan_en before they source it.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
set clk_period    [expr {$sdc_mode eq "shift" ? 10000 : 943}]
set input_share   0.55
set output_share  0.60
set scan_share    0.35

# ---------------------------------------------------------------
# Clock
# ---------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates and transition limits
source [file join [file dirname [info script]] longlife.tcl]

# ---------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------

# The block's timing views are written with ::rsmp_timing_views set,
# because a driver on the clock port would be counted into every arc.
if {![info exists ::rsmp_timing_views] || !$::rsmp_timing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 4 [all_outputs]

source [file join [file dirname [info script]] signoff_sdc.tcl]
set core_clock [at_mean_arrival clk]

# ---------------------------------------------------------------
# clk: coordinates, bank writes, setup and pixels, south
# ---------------------------------------------------------------

# The top takes 55% of the period ahead of each input and 60% after
# each output.
set plane_inputs [get_ports {rst_n coord_* bank_wr_* cfg_offset_*}]
set plane_outputs [get_ports {pix_*}]
set_input_delay {*}$core_clock -max [expr {($input_share * $clk_period) + [mean_arrival clk]}] $plane_inputs
set_input_delay {*}$core_clock -min [expr {0 + [mean_arrival clk]}] $plane_inputs
set_output_delay {*}$core_clock -max [expr {($output_share * $clk_period) - [mean_arrival clk]}] $plane_outputs
set_output_delay {*}$core_clock -min [expr {0 - [mean_arrival clk]}] $plane_outputs

# ---------------------------------------------------------------
# Scan, south
# ---------------------------------------------------------------

set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_clock -max [expr {($scan_share * $clk_period) + [mean_arrival clk]}] $scan_inputs
set_input_delay {*}$core_clock -min [expr {0 + [mean_arrival clk]}] [get_ports scan_en]

# The top brings each chain's scan input from its north edge through at
# least 132 ps of repeaters after its mean clock arrival at FF (run R32).
# At an earliest arrival of 0 the partition put four hold buffers behind
# each scan input, and across the hierarchy these cost the chain's first
# path 19.0 ps of setup at SS. The top's hold check at the partition's
# pins holds it to this figure.
set scan_in_min_ps 80
set_input_delay {*}$core_clock -min [expr {$scan_in_min_ps + [mean_arrival clk]}] [get_ports scan_in*]
set_output_delay {*}$core_clock -max [expr {($scan_share * $clk_period) - [mean_arrival clk]}] [get_ports scan_out*]
set_output_delay {*}$core_clock -min [expr {0 - [mean_arrival clk]}] [get_ports scan_out*]
