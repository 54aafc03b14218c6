# ---------------------------------------------------------------
# global_place.tcl             Timing-driven global placement
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/settings_place.tcl
source $flow_dir/$level/settings.tcl

read_db $build_dir/2_pdn.odb
source $flow_dir/common/timing.tcl

# ---------------------------------------------------------------
# Placement and electrical repair
# ---------------------------------------------------------------

# Every switching port gets a buffer of its own
buffer_ports

global_placement -timing_driven \
    -density $place_density \
    -pad_left $place_pad_sites \
    -pad_right $place_pad_sites

estimate_parasitics -placement
repair_design
estimate_parasitics -placement

write_stage_db $build_dir/3_gpl.odb

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

set prefix $build_dir/reports/3_gpl

set stream [open $prefix.sdc_warnings.txt w]
puts $stream [join $sdc_warnings \n]
close $stream

report_checks -path_delay max -group_path_count $path_report_count \
    -fields {slew capacitance fanout} -digits 1 > $prefix.paths.txt

sta::redirect_string_begin
check_setup -verbose
set setup_log [sta::redirect_string_end]
set stream [open $prefix.check_setup.txt w]
puts $stream $setup_log
close $stream
report_checks -unconstrained -group_path_count $path_report_count > $prefix.unconstrained.txt

set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_log -> unconstrained
set setup_warnings [regexp -all -line {^Warning:} $setup_log]

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# Congestion from a global route whose result is not kept
set_global_routing_layer_adjustment $signal_layers $congestion_adjustment
utl::teeStringBegin
global_route -allow_congestion -verbose
set route_log [utl::teeStringEnd]
set congestion [lindex [regexp -inline {Final congestion report:\n.*?\nTotal[^\n]*\n} $route_log] 0]
set overflow -1
set usage -1
regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $congestion -> usage overflow
set stream [open $prefix.congestion.txt w]
puts $stream $congestion
close $stream

set stream [open $prefix.summary.txt w]
puts $stream [format "%-24s %10.1f" wns_ps $wns]
puts $stream [format "%-24s %10.1f" tns_ps $tns]
puts $stream [format "%-24s %10d" unconstrained_endpoints $unconstrained]
puts $stream [format "%-24s %10d" check_setup_warnings $setup_warnings]
puts $stream [format "%-24s %10d" sdc_warnings [llength $sdc_warnings]]
puts $stream [format "%-24s %10.1f" route_usage_pct $usage]
puts $stream [format "%-24s %10d" route_overflow $overflow]
close $stream
