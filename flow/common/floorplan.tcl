# ---------------------------------------------------------------
# floorplan.tcl                Outline, macros, pins, taps and scan
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/settings_floorplan.tcl
source $flow_dir/$level/settings.tcl

read_physical_views
read_views
read_verilog $build_dir/1_synth.v
link_design $design_name

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------
# Area of the netlist
# ---------------------------------------------------------------

proc master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Flops are counted at the size of their scan twin, which they get below
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp $scan_flop_pattern [$master getName] -> drive flavour]} {
        set twin [$db findMaster [format $scan_twin_format $drive $flavour]]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
utl::info FLW 1 [format "cells %.1f um2, macros %.1f um2, core %.1f um2 at %.0f%%" \
    $cell_area $macro_area $core_area [expr {100 * $core_utilization}]]

# ---------------------------------------------------------------
# Outline, macros and pins of the level
# ---------------------------------------------------------------

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

source $flow_dir/$level/floorplan.tcl

# ---------------------------------------------------------------
# Taps
# ---------------------------------------------------------------

tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x \
    -halo_width_y $macro_halo_y

# ---------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------

source $flow_dir/common/scan_swap.tcl

# One tie cell for each tied pin, scan inputs among them, so that no tie
# net spans the block and pulls its loads together in placement
repair_tie_fanout */$tie_lo_cell/L
repair_tie_fanout */$tie_hi_cell/H

# A macro's tied pins stand side by side on its pin edge, so neighbouring
# pins share one tie cell in groups of tie_macro_group, the tie in the
# middle of its group kept. One tie a pin had put 64 of them against each
# memory's pin edge in the partition (512 cells, 22.4 um2, in the way of
# the data and address pins' buffers) and the partition's starting
# utilization 0.53 um2 of cells over its target (run R36).
proc group_macro_ties {group_size tie_masters} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $tie_masters} {
            continue
        }
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]] ||
            ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            continue
        }
        set load [lindex $loads 0]
        set box [$load getBBox]
        dict lappend groups "[[$load getInst] getName] $master" \
            [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}] $load $inst]
    }
    set removed 0
    set kept 0
    dict for {key members} $groups {
        set members [lsort -integer -index 1 [lsort -integer -index 0 $members]]
        for {set first 0} {$first < [llength $members]} {incr first $group_size} {
            set group [lrange $members $first [expr {$first + $group_size - 1}]]
            set keeper [lindex $group [expr {[llength $group] / 2}] 3]
            set keeper_net [[lindex $group [expr {[llength $group] / 2}] 2] getNet]
            foreach member $group {
                lassign $member y x load tie
                if {$tie eq $keeper} {
                    continue
                }
                set net [$load getNet]
                $load disconnect
                $load connect $keeper_net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                incr removed
            }
            incr kept
        }
    }
    utl::info FLW 108 "tied macro pins share $kept tie cells in groups of up to $group_size, $removed tie cells removed"
}
group_macro_ties $tie_macro_group [list $tie_lo_cell $tie_hi_cell]

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

set die [$block getDieArea]
set core [$block getCoreArea]
set report [open $build_dir/reports/2_floorplan.txt w]
puts $report [format "%-24s %10.3f %10.3f" outline_um \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $report [format "%-24s %10.1f" cell_area_um2 $cell_area]
puts $report [format "%-24s %10.1f" macro_area_um2 $macro_area]
puts $report [format "%-24s %10.1f" core_area_um2 \
    [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]]

# Macros: inside the core, on the row and track grids, legal orientation, no overlap
set legal_orientations {R0 MY MX R180}
set macro_faults 0
set placed {}
foreach macro [block_macros] {
    set name [$macro getName]
    set box [$macro getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
    set faults {}
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "not fixed"
    }
    if {[$macro getOrient] ni $legal_orientations} {
        lappend faults "orientation [$macro getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core"
    }
    if {abs($y / $macro_y_grid - round($y / $macro_y_grid)) > 1e-6} {
        lappend faults "y $y off the row and track grid"
    }
    if {abs($x / $site_width - round($x / $site_width)) > 1e-6} {
        lappend faults "x $x off the site grid"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "overlaps [$other getName]"
        }
    }
    lappend placed $macro
    puts $report [format "macro %-28s %-4s %9.3f %9.3f %s" $name [$macro getOrient] $x $y \
        [expr {[llength $faults] ? [join $faults ", "] : "ok"}]]
    incr macro_faults [llength $faults]
}
puts $report [format "%-24s %10d" macro_faults $macro_faults]

# Pins: every signal port placed on the level's pin edge
set pin_faults 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        puts $report "pin [$bterm getName] not placed"
        incr pin_faults
    }
}
puts $report [format "%-24s %10d" pin_faults $pin_faults]
close $report

write_stage_db $build_dir/2_floorplan.odb
