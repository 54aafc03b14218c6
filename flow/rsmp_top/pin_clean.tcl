# ---------------------------------------------------------------
# pin_clean.tcl                Wire ends beside a macro's unused pins
# ---------------------------------------------------------------

# Stage after the repair's clean-up (5_eco_clean), on the routed and
# repaired database. An unused output pin of a macro has no net wire,
# only its pin shape. The kit's end-of-line keep-out on M4 (0.048 um
# ahead of a wire end, 0.024 um to each side) holds against that shape,
# and the router reports the marker, but a net routed again in the same
# surroundings comes out the same way: in run R51 the clean-up routed
# u_merge.u_credit1.read_data[39] twice with an M4 stub ending 0.024 um
# west of the coefficient buffer's unused pins rdata_out[40] and [41],
# and sign-off's routing check failed on the two markers.
#
# For each of the stage's last markers that names a net without a wire,
# this stage blocks the marker's layer in front of that net's pins
# (pin_clean_keep_out_um), unroutes the routed
# nets of the marker and every wire that lies in a blocked box, routes
# them in a new session (the router reads blockages when it first runs
# in a session) with the wide nets held as in the clean-up, and takes the
# blockages out again. With no such marker it leaves the database as it
# is. The partition's routing ends without such a marker, so only the
# top runs this stage.

source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/settings_route.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/common/clock_nets.tcl
source $flow_dir/common/wide_nets.tcl

# The blocked box runs from the pin along the layer's direction by the
# reach of the kit's end-of-line keep-out ahead of a wire end (on M4:
# EOLKEEPOUT 0.025 EXTENSION 0.048 0.02425 0.048 CORNERONLY), and keeps
# the pin's width across it. A box grown by the keep-out's 0.024 um to
# the sides as well is wider than the layer's wire, and the kit's
# spacing table then asks 0.072 um to it: in a trial on run R51's
# database the router put the wires of the neighbouring used pins 0.048
# um from such boxes and ended with two spacing markers.
set pin_clean_keep_out_um {0.048 0}

set stage 5_eco
read_db $build_dir/$stage.odb

set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set prefix  $build_dir/reports/$stage
set source_report $prefix.clean_drc.rpt
set pin_report    $prefix.pin_drc.rpt
set pin_summary   $prefix.pin_summary.txt

# The clean-up's report exists only when it routed; with none, its
# markers are those of the repair stage's own report
if {![file exists $source_report]} {
    set source_report $prefix.drc.rpt
}
if {![file exists $source_report]} {
    error "pin_clean: neither $prefix.clean_drc.rpt nor $prefix.drc.rpt exists"
}

# Markers as {type {net ...} layer x0 y0 x1 y1}, in dbu
proc read_markers {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set markers {}
    set count [regexp -all -line {^\s*violation type:} $text]
    foreach {match type srcs x0 y0 x1 y1 layer} [regexp -all -inline -line \
            {violation type:\s*(\S+)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
        set nets {}
        foreach {m name} [regexp -all -inline {net:(\S+)} $srcs] {
            lappend nets $name
        }
        lappend markers [list $type $nets $layer \
            [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
            [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    }
    if {[llength $markers] != $count} {
        error "pin_clean: $path holds $count markers, [llength $markers] read"
    }
    return $markers
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Wire shapes of a net on one layer, vias' metal included
proc net_layer_boxes {net layer} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set frame [$via getBBox]
                set dx [expr {[$shape xMin] - [$frame xMin]}]
                set dy [expr {[$shape yMin] - [$frame yMin]}]
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $layer} {
                        lappend boxes [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                    }
                }
            } elseif {[$shape getTechLayer] eq $layer} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

lassign $pin_clean_keep_out_um ahead_um side_um
set ahead [ord::microns_to_dbu $ahead_um]
set side  [ord::microns_to_dbu $side_um]

set markers [read_markers $source_report]
set blocked {}
set to_unroute [dict create]
set pin_markers 0
foreach marker $markers {
    lassign $marker type names layer_name
    set layer [$tech findLayer $layer_name]
    set free {}
    set routed {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "pin_clean: marker net $name is not in the database"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend free $net
        } else {
            lappend routed $net
        }
    }
    if {![llength $free]} {
        continue
    }
    incr pin_markers
    foreach net $routed {
        dict set to_unroute [$net getName] $net
    }
    # The keep-out runs ahead of a wire end along the layer's direction
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set grow_x $ahead
        set grow_y $side
    } else {
        set grow_x $side
        set grow_y $ahead
    }
    foreach net $free {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend blocked [list $layer [expr {[$box xMin] - $grow_x}] [expr {[$box yMin] - $grow_y}] \
                [expr {[$box xMax] + $grow_x}] [expr {[$box yMax] + $grow_y}]]
        }
    }
}
set blocked [lsort -unique $blocked]

set unrouted 0
set markers_after 0
if {[llength $blocked]} {
    # Every routed wire that lies in a blocked box goes as well
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" || [$net isSpecial] || [dict exists $to_unroute [$net getName]]} {
            continue
        }
        foreach item $blocked {
            lassign $item layer x0 y0 x1 y1
            foreach box [net_layer_boxes $net $layer] {
                if {[boxes_overlap $box [list $x0 $y0 $x1 $y1]]} {
                    dict set to_unroute [$net getName] $net
                    break
                }
            }
        }
    }
    dict for {name net} $to_unroute {
        if {[$net getNonDefaultRule] ne "NULL"} {
            error "pin_clean: $name has a non-default rule and is not routed again here"
        }
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
    set obstructions {}
    foreach item $blocked {
        lassign $item layer x0 y0 x1 y1
        lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        utl::info FLW 120 "blocked [$layer getName] ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0]) - ([ord::dbu_to_microns $x1], [ord::dbu_to_microns $y1]) um"
    }
    utl::info FLW 121 "$pin_markers markers against unused pins, [llength $obstructions] boxes blocked, $unrouted nets unrouted: [lsort [dict keys $to_unroute]]"
    set held [hold_wide_nets]
    detailed_route -output_drc $pin_report -droute_end_iter $clean_end_iteration -verbose 1
    release_wide_nets $held
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set stream [open $pin_report]
    set markers_after [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    if {$markers_after} {
        utl::warn FLW 122 "$stage: $markers_after markers after the nets beside unused pins were routed again"
    }
} else {
    utl::info FLW 121 "no marker against an unused pin; the database stays as it is"
}

set stream [open $pin_summary w]
puts $stream [format "%-24s %10d" markers_before [llength $markers]]
puts $stream [format "%-24s %10d" pin_markers $pin_markers]
puts $stream [format "%-24s %10d" boxes_blocked [llength $blocked]]
puts $stream [format "%-24s %10d" nets_unrouted $unrouted]
puts $stream [format "%-24s %10d" markers_after $markers_after]
close $stream

if {[llength $blocked]} {
    write_stage_db $build_dir/$stage.odb
}
