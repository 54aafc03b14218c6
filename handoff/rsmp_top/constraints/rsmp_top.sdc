# ---------------------------------------------------------------
# rsmp_top.sdc                 Top-level constraints, ps and fF
# ---------------------------------------------------------------

# The flow reads this file alone and so times mode func with scan_en
# free, which gives the shift paths hold repair as well. The mode files
# name their mode and hold scan_en before they source it.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
set clk_period      [expr {$sdc_mode eq "shift" ? 10000 : 943}]
set ring_period     10000
set crossing_bound  943
set scan_share      0.35

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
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
set ring_clock [at_mean_arrival ring_clk]

# The flow times the clk outputs 45 ps inside their budgets. A chip that
# times the block through its models launches them at the late register
# arrival and counts the budget from the midway mean, about 31 ps later at
# SS than the reference register of these constraints, which shares the
# launch's late path. The partitions' scan outputs, which run from the
# lower row to the north edge, missed that reading by up to 13 ps.
set core_output_margin [expr {$sdc_mode eq "flow" ? 45 : 0}]

# ---------------------------------------------------------------
# clk: swath input, west
# ---------------------------------------------------------------

set swath_inputs [get_ports {swath_valid swath_data* swath_last}]
set_input_delay {*}$core_clock -max [expr {380 + [mean_arrival clk]}] $swath_inputs
set_input_delay {*}$core_clock -min [expr {0 + [mean_arrival clk]}] $swath_inputs
set_output_delay {*}$core_clock -max [expr {(380 + $core_output_margin) - [mean_arrival clk]}] [get_ports swath_ready]
set_output_delay {*}$core_clock -min [expr {0 - [mean_arrival clk]}] [get_ports swath_ready]

# ---------------------------------------------------------------
# clk: coefficient input, west
# ---------------------------------------------------------------

set coef_inputs [get_ports {coef_valid coef_data* coef_last}]
set_input_delay {*}$core_clock -max [expr {515 + [mean_arrival clk]}] $coef_inputs
set_input_delay {*}$core_clock -min [expr {0 + [mean_arrival clk]}] $coef_inputs
set_output_delay {*}$core_clock -max [expr {(515 + $core_output_margin) - [mean_arrival clk]}] [get_ports coef_ready]
set_output_delay {*}$core_clock -min [expr {0 - [mean_arrival clk]}] [get_ports coef_ready]

# ---------------------------------------------------------------
# clk: halftone output, south
# ---------------------------------------------------------------

set half_outputs [get_ports {half_valid half_data* half_first half_last}]
set_output_delay {*}$core_clock -max [expr {(425 + $core_output_margin) - [mean_arrival clk]}] $half_outputs
set_output_delay {*}$core_clock -min [expr {0 - [mean_arrival clk]}] $half_outputs
set_input_delay {*}$core_clock -max [expr {425 + [mean_arrival clk]}] [get_ports half_ready]
set_input_delay {*}$core_clock -min [expr {0 + [mean_arrival clk]}] [get_ports half_ready]

# ---------------------------------------------------------------
# ring_clk: register ring, north
# ---------------------------------------------------------------

set ring_inputs [get_ports {ring_in_data* ring_in_frame}]
set ring_outputs [get_ports {ring_out_data* ring_out_frame}]
set_input_delay {*}$ring_clock -max [expr {3500 + [mean_arrival ring_clk]}] $ring_inputs
set_input_delay {*}$ring_clock -min [expr {0 + [mean_arrival ring_clk]}] $ring_inputs
set_output_delay {*}$ring_clock -max [expr {3500 - [mean_arrival ring_clk]}] $ring_outputs
set_output_delay {*}$ring_clock -min [expr {0 - [mean_arrival ring_clk]}] $ring_outputs

# ---------------------------------------------------------------
# Scan, north
# ---------------------------------------------------------------

# Chains 0 to 14 run on clk, chain 15 on ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set ring_scan_in [get_ports {scan_in[15]}]
set ring_scan_out [get_ports {scan_out[15]}]

set_input_delay {*}$core_clock -max [expr {($scan_share * $clk_period) + [mean_arrival clk]}] $core_scan_in
set_input_delay {*}$core_clock -min [expr {0 + [mean_arrival clk]}] $core_scan_in
set_output_delay {*}$core_clock -max [expr {($scan_share * $clk_period + $core_output_margin) - [mean_arrival clk]}] $core_scan_out
set_output_delay {*}$core_clock -min [expr {0 - [mean_arrival clk]}] $core_scan_out
set_input_delay {*}$ring_clock -max [expr {($scan_share * $ring_period) + [mean_arrival ring_clk]}] $ring_scan_in
set_input_delay {*}$ring_clock -min [expr {0 + [mean_arrival ring_clk]}] $ring_scan_in
set_output_delay {*}$ring_clock -max [expr {($scan_share * $ring_period) - [mean_arrival ring_clk]}] $ring_scan_out
set_output_delay {*}$ring_clock -min [expr {0 - [mean_arrival ring_clk]}] $ring_scan_out

# scan_en reaches the registers of both clocks
set_input_delay {*}$core_clock -max [expr {($scan_share * $clk_period) + [mean_arrival clk]}] [get_ports scan_en]
set_input_delay {*}$core_clock -min [expr {0 + [mean_arrival clk]}] [get_ports scan_en]
set_input_delay {*}$ring_clock -max [expr {($scan_share * $ring_period) + [mean_arrival ring_clk]}] -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min [expr {0 + [mean_arrival ring_clk]}] -add_delay [get_ports scan_en]

# Only the flow sees scan_en switch. Its delay on each clock is meant for
# that clock's registers alone, so the cross pairs are cut.
if {$sdc_mode eq "flow"} {
    # clk delay of scan_en, not for the ring_clk registers
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
    # ring_clk delay of scan_en, not for the clk registers
    set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
}

# ---------------------------------------------------------------
# Asynchronous resets, north
# ---------------------------------------------------------------

set resets [get_ports {rst_n ring_rst_n}]

# rst_n and ring_rst_n assert at any time and enter both clock domains
# only through rsmp_reset_sync. Bound them to one clk period so that both
# synchronizers see a change within about one cycle of each other.
set_max_delay $crossing_bound -ignore_clock_latency -from $resets

# The synchronizers sample the resets at any phase, so no hold check is
# meaningful on them.
set_false_path -hold -from $resets

# ---------------------------------------------------------------
# Crossings between clk and ring_clk
# ---------------------------------------------------------------

# Every crossing goes through rsmp_sync or is data held stable behind a
# synchronized toggle. One clk period bounds the skew between the data
# and its toggle, in every mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Reverse direction of the bound above, for the same reason
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The clocks are asynchronous, so hold between them is cut and the bound
# above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Reverse direction of the hold cut above, for the same reason
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
