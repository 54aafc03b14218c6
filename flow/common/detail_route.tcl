# ---------------------------------------------------------------
# detail_route.tcl             Detailed routing round the clock trunks
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/settings_place.tcl
source $flow_dir/common/settings_route.tcl
source $flow_dir/common/settings_cts.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/common/clock_nets.tcl

read_db $build_dir/5_route_trunks.odb
source $flow_dir/common/timing.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block  [ord::get_db_block]
set prefix $build_dir/reports/5_route
set trunk_layers $::rsmp_trunk_layers($level)
source $prefix.global_figures.tcl
source $flow_dir/common/trunk_layers.tcl

# ---------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------

# Every other net routes with the trunk nets' wires in place, which the
# router reads from the database as routed nets, judges by every rule and
# may move where a marker asks for it. Held instead, as blockages or as
# special wiring, the trunk nets kept more of their wires on their layers
# (2 nets off in the partition where this leaves 6, trials R35a and R35d),
# but the router then kept the other nets at the kit's spacing from them
# and not at its end-of-line and corner rules: sign-off found 26 and 37
# markers beside the trunk nets' via stacks, which the router had not
# counted.
detailed_route \
    -output_drc $prefix.drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1

set drc_count 0
if {[file exists $prefix.drc.rpt]} {
    set stream [open $prefix.drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
set trunks_off_routed [llength [trunks_off_layer]]

write_stage_db $build_dir/5_route.odb

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

# Routed length on each layer, of every signal net and of the clock trunk
proc layer_lengths {nets} {
    set lengths [dict create]
    set decoder [odb::dbWireDecoder]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $decoder begin $wire
        set layer ""
        set previous {}
        while {1} {
            set opcode [$decoder next]
            if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                                 $::odb::dbWireDecoder_SHORT]} {
                set layer [[$decoder getLayer] getName]
                set previous {}
            } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
                set layer [[$decoder getLayer] getName]
            } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $previous]} {
                    dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) +
                                                    abs([lindex $point 1] - [lindex $previous 1])}]
                }
                set previous $point
            }
        }
    }
    return $lengths
}

set signal_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        lappend signal_nets $net
    }
}
set signal_lengths [layer_lengths $signal_nets]
set trunk [trunk_nets clk]
set trunk_lengths [layer_lengths $trunk]

set wire_length 0
set stream [open $prefix.wire_length.txt w]
puts $stream [format "%-8s %12s %12s" layer signal_um trunk_um]
foreach layer [lsort [dict keys $signal_lengths]] {
    set length [dict get $signal_lengths $layer]
    set trunk_length [expr {[dict exists $trunk_lengths $layer] ? [dict get $trunk_lengths $layer] : 0}]
    puts $stream [format "%-8s %12.1f %12.1f" $layer [ord::dbu_to_microns $length] [ord::dbu_to_microns $trunk_length]]
    incr wire_length $length
}
close $stream

set trunk_total 0
set trunk_off 0
dict for {layer length} $trunk_lengths {
    incr trunk_total $length
    if {$layer ni $trunk_layers} {
        incr trunk_off $length
    }
}

set stream [open $prefix.summary.txt w]
puts $stream [format "%-24s %10.1f" grt_wns_ss_ps $grt_wns]
puts $stream [format "%-24s %10.1f" grt_hold_ps $grt_hold]
puts $stream [format "%-24s %10d" grt_overflow_first $first_overflow]
puts $stream [format "%-24s %10.1f" repaired_wns_ss_ps $repaired_wns]
puts $stream [format "%-24s %10.1f" repaired_tns_ss_ps $repaired_tns]
puts $stream [format "%-24s %10.1f" repaired_hold_ps $repaired_hold]
puts $stream [format "%-24s %10d" slew_violations $slew_violations]
puts $stream [format "%-24s %10.1f" route_usage_pct $usage]
puts $stream [format "%-24s %10d" route_overflow $overflow]
puts $stream [format "%-24s %10d" antenna_violations $antenna_violations]
puts $stream [format "%-24s %10d" drc_violations $drc_count]
puts $stream [format "%-24s %10.1f" wire_length_um [ord::dbu_to_microns $wire_length]]
puts $stream [format "%-24s %10d" trunk_nets [llength $trunk]]
puts $stream [format "%-24s %10.1f" trunk_length_um [ord::dbu_to_microns $trunk_total]]
puts $stream [format "%-24s %10.1f" trunk_off_layer_um [ord::dbu_to_microns $trunk_off]]
puts $stream [format "%-24s %10d" trunk_alone_drc $trunk_drc_count]
puts $stream [format "%-24s %10d" trunk_nets_off_alone $trunks_off_alone]
puts $stream [format "%-24s %10d" trunk_nets_off_repaired $trunks_off_repaired]
puts $stream [format "%-24s %10d" trunk_repair_drc $trunk_repair_drc_count]
puts $stream [format "%-24s %10d" trunk_nets_off_routed $trunks_off_routed]
close $stream
