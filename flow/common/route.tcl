# ---------------------------------------------------------------
# route.tcl                    Global and detailed routing
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/settings_place.tcl
source $flow_dir/common/settings_route.tcl
source $flow_dir/common/settings_cts.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/common/clock_nets.tcl

read_db $build_dir/4_cts.odb
source $flow_dir/common/timing.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block  [ord::get_db_block]
set prefix $build_dir/reports/5_route

# ---------------------------------------------------------------
# Global route
# ---------------------------------------------------------------

# The router gives the clock layers to clock nets that drive no register,
# which are the trunk. Leaf nets route as signals.
set trunk_layers $::rsmp_trunk_layers($level)
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]

# Trunk nets that cross a stretch without cells get a wide rule
if {[llength $clock_wide_nets]} {
    create_ndr -name clock_wide -width $clock_wide_rule -spacing $clock_wide_spacing
    foreach name $clock_wide_nets {
        assign_ndr -ndr clock_wide -net $name
    }
}
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

proc routed_overflow {log} {
    set overflow -1
    set usage -1
    regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> usage overflow
    return [list $usage $overflow]
}

# A level's own routing settings, when it has them
set route_allow_congestion 0
set route_repair 1
set route_slew_rounds 2
set route_resistance_aware 0
set route_unstring_um 0.0
if {[file exists $flow_dir/$level/route.tcl]} {
    source $flow_dir/$level/route.tcl
}

# Buffers strung side by side
#
# A level may take out, before global routing, every repair buffer whose
# only load is the input of another buffer within the given distance, and
# leave it to the repair after global routing to buffer again where the
# slew needs it. Hold buffers, port buffers and the crossing repeaters
# keep their names and stay.
if {$route_unstring_um > 0} {
    set strung {}
    set reach [ord::microns_to_dbu $route_unstring_um]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(place|wire|rebuffer|split|load_slew|max_cap)\d+$} $name] ||
            ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
            continue
        }
        set loads [lsearch -all -inline -not [$net getITerms] [$inst findITerm Y]]
        if {[llength $loads] != 1} {
            continue
        }
        set load [[lindex $loads 0] getInst]
        if {[[lindex $loads 0] getMTerm] ne [[$load getMaster] findMTerm A] || [$load findITerm Y] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x0 y0
        lassign [$load getLocation] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) <= $reach} {
            lappend strung $name
        }
    }
    if {[llength $strung]} {
        remove_buffers {*}$strung
    }
    utl::info FLW 90 "[llength $strung] buffers taken out of strings"
}
set congestion_flag [expr {$route_allow_congestion ? "-allow_congestion" : ""}]
if {$route_resistance_aware} {
    lappend congestion_flag -resistance_aware
}

utl::teeStringBegin
global_route -congestion_report_file $prefix.congestion.rpt -verbose {*}$congestion_flag
set route_log [utl::teeStringEnd]
lassign [routed_overflow $route_log] first_usage first_overflow

estimate_parasitics -global_routing
read_sdc $::env(SETUP_SDC_FILE)
set grt_wns [sta::worst_slack -max]
read_sdc $::env(SDC_FILE)
set grt_hold [sta::worst_slack -min]

# ---------------------------------------------------------------
# Repair with global-route parasitics
# ---------------------------------------------------------------

set_placement_padding -global -left $place_pad_sites -right $place_pad_sites

# A level may leave repair after global routing out, and go to detailed
# routing with the repair of the clock tree stage
if {$route_repair} {
    global_route -start_incremental {*}$congestion_flag
    repair_design -slew_margin $route_slew_margin_pct
    read_sdc $::env(SETUP_SDC_FILE)
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $route_setup_margin_ps -repair_tns 100
    read_sdc $::env(SDC_FILE)
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin $route_hold_margin_ps -max_buffer_percent $hold_buffer_pct
    detailed_placement
    utl::teeStringBegin
    global_route -end_incremental -congestion_report_file $prefix.congestion_repair.rpt -verbose \
        {*}$congestion_flag
    set route_log [utl::teeStringEnd]
    lassign [routed_overflow $route_log] usage overflow
    estimate_parasitics -global_routing

    # Nets that timing repair touched are routed only now, and some come
    # out longer than their estimate: their slew is repaired again on the
    # new routes, at least twice, since each repair moves cells and routes
    # again, and a level may allow further rounds while any slew fails.
    for {set round 0} {$round < $route_slew_rounds} {incr round} {
        if {$round >= 2 && ![sta::max_slew_violation_count]} {
            break
        }
        global_route -start_incremental {*}$congestion_flag
        repair_design -slew_margin $route_slew_margin_pct
        detailed_placement
        utl::teeStringBegin
        global_route -end_incremental -congestion_report_file $prefix.congestion_repair.rpt -verbose \
            {*}$congestion_flag
        set route_log [utl::teeStringEnd]
        lassign [routed_overflow $route_log] usage overflow
        estimate_parasitics -global_routing
    }
} else {
    set usage $first_usage
    set overflow $first_overflow
}
set slew_violations [sta::max_slew_violation_count]
read_sdc $::env(SETUP_SDC_FILE)
report_checks -path_delay max -group_path_count $path_report_count \
    -fields {slew capacitance fanout} -digits 1 > $prefix.grt_setup_ss.txt
set repaired_wns [sta::worst_slack -max]
set repaired_tns [sta::total_negative_slack -max]
read_sdc $::env(SDC_FILE)
set repaired_hold [sta::worst_slack -min]

# ---------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------

# The kit's technology LEF has no antenna rules and no diode cell, so
# this finds nothing to repair unless that changes.
set antenna_violations [check_antennas -report_file $prefix.antenna.rpt]

# ---------------------------------------------------------------
# Clock trunks, routed alone
# ---------------------------------------------------------------

# The trunk nets are routed first and alone (trunk_layers.tcl); the other
# nets route in a session of their own (detail_route.tcl), which reads
# the trunk nets' wires from the database.
source $flow_dir/common/trunk_layers.tcl
set trunks [clock_trunk_nets]
route_trunks_alone $trunks [list detailed_route \
    -output_drc $prefix.trunk_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1]
set trunk_drc_count 0
if {[file exists $prefix.trunk_drc.rpt]} {
    set stream [open $prefix.trunk_drc.rpt]
    set trunk_drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
set trunks_off_alone [llength [trunks_off_layer]]
utl::info FLW 99 "trunk nets routed alone: $trunk_drc_count markers, [llength $trunks] nets, $trunks_off_alone off their layers"

# The nets left off, routed again with the others in place
set trunk_repair_drc_count 0
set trunks_off_repaired $trunks_off_alone
if {$trunk_repair_rounds > 0 && $trunks_off_alone > 0} {
    set trunks_off_repaired [reroute_off_trunks [list detailed_route \
        -output_drc $prefix.trunk_repair_drc.rpt \
        -droute_end_iter $trunk_repair_end_iteration \
        -verbose 1]]
    if {[file exists $prefix.trunk_repair_drc.rpt]} {
        set stream [open $prefix.trunk_repair_drc.rpt]
        set trunk_repair_drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
        close $stream
    }
}
utl::info FLW 115 "trunk repair: $trunks_off_alone trunk nets off their layers before, $trunks_off_repaired after, $trunk_repair_drc_count markers"

# Figures of this session, for the detailed routing stage's summary
set stream [open $prefix.global_figures.tcl w]
puts $stream "# Written by route.tcl: figures of the global routing session"
foreach name {grt_wns grt_hold first_overflow repaired_wns repaired_tns repaired_hold slew_violations
              usage overflow antenna_violations trunk_drc_count trunks_off_alone
              trunks_off_repaired trunk_repair_drc_count} {
    puts $stream [list set $name [set $name]]
}
close $stream

write_stage_db $build_dir/5_route_trunks.odb
