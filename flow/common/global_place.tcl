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

# Steps of the level's own ahead of placement
if {[file exists $flow_dir/$level/global_place.tcl]} {
    source $flow_dir/$level/global_place.tcl
}

# Nets of the ports that the level names, past the port buffer, are
# held while the placer resizes and buffers virtually
if {![info exists place_held_ports]} {
    set place_held_ports {}
}
set held_nets {}
foreach port $place_held_ports {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set sinks [$net getITerms]
    if {[llength $sinks] == 1} {
        set buffer [[lindex $sinks 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            set net [[$buffer findITerm Y] getNet]
        }
    }
    lappend held_nets [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
}
if {[llength $held_nets]} {
    set_dont_touch $held_nets
}

global_placement -timing_driven \
    -density $place_density \
    -pad_left $place_pad_sites \
    -pad_right $place_pad_sites

if {[llength $held_nets]} {
    unset_dont_touch $held_nets
}

# Repeaters of the level's own on the placed nets
if {[file exists $flow_dir/$level/repeaters.tcl]} {
    source $flow_dir/$level/repeaters.tcl
}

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

# Scan inputs have no driver until the chains are stitched, as sign-off's
# early run allows, so they are taken out of the unconstrained endpoints
set open_scan_inputs [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
        dict set open_scan_inputs [string map {\\ {}} [$inst getName]]/SI 1
    }
}
set kept {}
set endpoints {}
set in_endpoints 0
foreach line [split $setup_log \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?} $line]} {
        set in_endpoints 1
        continue
    }
    if {$in_endpoints && [regexp {^\s+(\S+)$} $line -> pin]} {
        if {![dict exists $open_scan_inputs $pin]} {
            lappend endpoints $line
        }
        continue
    }
    if {$in_endpoints && [llength $endpoints]} {
        lappend kept "Warning: There are [llength $endpoints] unconstrained endpoints." {*}$endpoints
    }
    set in_endpoints 0
    lappend kept $line
}
if {$in_endpoints && [llength $endpoints]} {
    lappend kept "Warning: There are [llength $endpoints] unconstrained endpoints." {*}$endpoints
}
set setup_log [join $kept \n]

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
# A level may bound the router's rounds of rip-up and reroute that the
# estimate spends (congestion_iterations, 50 by default)
if {![info exists congestion_iterations]} {
    set congestion_iterations 50
}
set_global_routing_layer_adjustment $signal_layers $congestion_adjustment
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations $congestion_iterations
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
