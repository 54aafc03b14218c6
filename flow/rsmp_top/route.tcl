# ---------------------------------------------------------------
# route.tcl                    Top routing settings
# ---------------------------------------------------------------

# The tree builder gives each subtree's root net double spacing. At the
# top the global router then ran out of room in the bus channel and the
# southwest slot, and gave the rules up one net at a time, fifty rounds
# each, for over twenty minutes on two nets. Only the trunk keeps its
# wide rule.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] in $clock_wide_nets} {
        continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::info FLW 70 "double-spacing rule taken off $cleared clock nets"

# The first pass is to reach GDS however dirty: global routing goes on
# with overflow where it has to, and the stage's summary counts it
set route_allow_congestion 1

# Repair after global routing inserted some 1,000 buffers and rerouted
# them incrementally, which stopped at the stock adjustment of a quarter
# (GRT-0232, with the router's advice of 13%). The top keeps less back.
set route_layer_adjustment 0.15
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# Repair inside incremental routing ran single-threaded for half an hour
# at the top without finishing its first round (repair_design had printed
# only its table's header). The first pass goes to detailed routing with
# the repair of the clock tree stage.
set route_repair 0

# Nets between the north strip and the bus channel cross the plain channel
# or the partitions, where no repeater can stand. Routed on M2 and M3 they
# reached 482 ps of transition (run R12), so the global router assigns
# layers by resistance and puts such long nets on the upper layers.
set route_resistance_aware 1


# ---------------------------------------------------------------
# Nets across the upper partition row
# ---------------------------------------------------------------

# The global router gives the partitions no room on M7, so nets between
# the north strip and the bus channel went round them through the plain
# channel on M3 and M5. With no cell between the ends, those 190 um wires
# reached 450 ps of transition at SS (run R14). Each such net with one
# driver and one load is driven by the largest buffer and routed straight
# over the partition on M7, five times the minimum width like the trunk,
# with guides written here in place of the global router's.
set crossing_driver_cell BUFx16f_ASAP7_75t_L
set crossing_rule        {M6 *5 M7 *5}
set crossing_spacing     {M6 *3 M7 *3}
set crossing_stack       {M1 M2 M3 M4 M5 M6 M7}

set upper_boxes {}
dict for {name slot} $plane_slots {
    if {[lindex $slot 0] eq "upper"} {
        lappend upper_boxes [[$block findInst $name] getBBox]
    }
}
set crossing_bottom [tcl::mathfunc::min {*}[lmap box $upper_boxes {$box yMin}]]
set crossing_top    [tcl::mathfunc::max {*}[lmap box $upper_boxes {$box yMax}]]

proc crossing_side {box} {
    global crossing_bottom crossing_top
    if {[$box yMin] >= $crossing_top} {
        return north
    }
    if {[$box yMax] <= $crossing_bottom} {
        return south
    }
    return {}
}

# Nets driven by a buffer with pins on both sides, and the others that
# cross
set crossing_nets {}
set crossing_other 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} {
        continue
    }
    set sides [lmap iterm [$net getITerms] {crossing_side [[$iterm getInst] getBBox]}]
    if {"north" ni $sides || "south" ni $sides} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend crossing_nets $net
    } else {
        incr crossing_other
    }
}

set upsized 0
foreach net $crossing_nets {
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ne $crossing_driver_cell} {
        $driver swapMaster [[ord::get_db] findMaster $crossing_driver_cell]
        incr upsized
    }
}
detailed_placement
utl::info FLW 72 "[llength $crossing_nets] buffered nets cross the upper row ($upsized drivers upsized), $crossing_other other nets cross it"

# Guides of each crossing net: a stack of three by three cells at each
# pin, M7 down the driver's column, and M4 and M6 along each load's row
# where its column differs
proc route_before_detailed {} {
    global block crossing_nets crossing_rule crossing_spacing crossing_stack build_dir
    if {![llength $crossing_nets]} {
        return
    }
    set guide_file $build_dir/reports/5_route.guides
    write_guides $guide_file

    set sample [lindex [[lindex $crossing_nets 0] getGuides] 0]
    set cell [[$sample getBox] dx]
    set die [$block getDieArea]
    set written [dict create]
    foreach net $crossing_nets {
        set loads {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set end [list [expr {$x / $cell * $cell}] [expr {$y / $cell * $cell}]]
            if {[$iterm isOutputSignal]} {
                lassign $end driver_x driver_y
            } else {
                lappend loads $end
            }
        }
        set lines {}
        set rows [list $driver_y]
        foreach end [concat [list [list $driver_x $driver_y]] $loads] {
            lassign $end x y
            foreach layer $crossing_stack {
                lappend lines [list [expr {$x - $cell}] [expr {$y - $cell}] [expr {$x + 2 * $cell}] [expr {$y + 2 * $cell}] $layer]
            }
        }
        foreach end $loads {
            lassign $end load_x load_y
            lappend rows $load_y
            if {$load_x == $driver_x} {
                continue
            }
            foreach layer {M4 M6} {
                lappend lines [list [expr {min($driver_x, $load_x)}] [expr {$load_y - $cell}] \
                    [expr {max($driver_x, $load_x) + $cell}] [expr {$load_y + 2 * $cell}] $layer]
            }
            lappend lines [list [expr {$driver_x - $cell}] [expr {$load_y - $cell}] \
                [expr {$driver_x + 2 * $cell}] [expr {$load_y + 2 * $cell}] M7]
        }
        lappend lines [list $driver_x [tcl::mathfunc::min {*}$rows] [expr {$driver_x + $cell}] \
            [expr {[tcl::mathfunc::max {*}$rows] + $cell}] M7]
        set lines [lmap guide $lines {
            lassign $guide x0 y0 x1 y1 layer
            list [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
                [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}] $layer
        }]
        dict set written [$net getName] $lines
    }

    set input [open $guide_file]
    set output [open $guide_file.crossing w]
    set skipping 0
    while {[gets $input line] >= 0} {
        if {$skipping} {
            if {$line eq ")"} {
                set skipping 0
            }
            continue
        }
        if {[dict exists $written $line]} {
            puts $output "$line\n("
            foreach guide [dict get $written $line] {
                puts $output [join $guide " "]
            }
            puts $output ")"
            set skipping 1
            dict unset written $line
            continue
        }
        puts $output $line
    }
    close $input
    close $output
    if {[dict size $written]} {
        utl::error FLW 73 "no global route for crossing nets [dict keys $written]"
    }
    read_guides $guide_file.crossing

    create_ndr -name crossing_wide -width $crossing_rule -spacing $crossing_spacing
    foreach net $crossing_nets {
        assign_ndr -ndr crossing_wide -net [$net getName]
    }
    utl::info FLW 74 "[llength $crossing_nets] crossing nets guided over the partitions on M7"
}
