# ---------------------------------------------------------------
# repeaters.tcl                Repeaters of nets across the upper row
# ---------------------------------------------------------------

# A net with pins both north and south of the upper partition row gets
# two repeaters in the column of rows in the middle of the upper plain
# channel, at a quarter and three quarters of the row's height, and its
# far pins move behind them. The placement stage runs this after global
# placement, the scan stage for its chains and enable tree, and the clock
# tree stage for the nets made since.
# The repair may size the repeaters and buffers the stretches in the strip
# and the bus channel. Held from it, they stopped the buffering of their
# driver's net (RSZ-3006).

set block [ord::get_db_block]

# Upper row and the column between its partitions
set row_south {}
set row_north {}
set row_west {}
set row_east {}
dict for {name slot} $plane_slots {
    if {[lindex $slot 0] ne "upper"} {
        continue
    }
    set bounds [[$block findInst $name] getBBox]
    if {$row_south eq {}} {
        lassign [list [$bounds yMin] [$bounds yMax] [$bounds xMax] [$bounds xMin]] row_south row_north row_west row_east
        lassign [list [$bounds xMin] [$bounds xMax]] row_west_edge row_east_edge
    } else {
        set row_west [expr {min($row_west, [$bounds xMax])}]
        set row_east [expr {max($row_east, [$bounds xMin])}]
        set row_west_edge [expr {min($row_west_edge, [$bounds xMin])}]
        set row_east_edge [expr {max($row_east_edge, [$bounds xMax])}]
    }
}

set column_rows {}
foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= $row_south && [$bounds yMax] <= $row_north &&
        [$bounds xMin] >= $row_west && [$bounds xMax] <= $row_east} {
        lappend column_rows [list [$bounds yMin] [$bounds xMin] [$bounds xMax] [$row getOrient]]
    }
}
if {![llength $column_rows]} {
    utl::error FLW 80 "no rows between the upper partitions for the crossing repeaters"
}
set column_rows [lsort -integer -index 0 $column_rows]
set column_west [tcl::mathfunc::min {*}[lmap row $column_rows {lindex $row 1}]]
set column_east [tcl::mathfunc::max {*}[lmap row $column_rows {lindex $row 2}]]

# The column's blockage comes off once the repeaters stand
foreach blockage [$block getBlockages] {
    set bounds [$blockage getBBox]
    if {[$bounds xMin] == $column_west && [$bounds xMax] == $column_east &&
        [$bounds yMin] <= $row_south && [$bounds yMax] >= $row_north} {
        odb::dbBlockage_destroy $blockage
    }
}

# Sites taken in the column
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set bounds [$inst getBBox]
    if {[$bounds xMax] > $column_west && [$bounds xMin] < $column_east &&
        [$bounds yMin] >= $row_south && [$bounds yMax] <= $row_north} {
        dict lappend taken [$bounds yMin] [list [$bounds xMin] [$bounds xMax]]
    }
}

proc column_site {target_y width} {
    global column_rows taken site_width
    set order [lsort -real -index 0 [lmap row $column_rows {
        list [expr {abs([lindex $row 0] - $target_y)}] {*}$row
    }]]
    foreach entry $order {
        lassign $entry distance y west east orient
        set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        for {set x $west} {$x + $width <= $east} {incr x $site_width} {
            set free 1
            foreach span $spans {
                if {$x < [lindex $span 1] + $site_width && $x + $width + $site_width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                dict lappend taken $y [list $x [expr {$x + $width}]]
                return [list $x $y $orient]
            }
        }
    }
    return {}
}

# The upper partitions' own pins stand just inside their south edges. The
# rows east of the upper row, below the notch, open onto the bus channel.
proc pin_side {x y} {
    global row_south row_north row_west_edge row_east_edge
    set edge [ord::microns_to_dbu 2.0]
    if {$y >= $row_north - $edge} {
        return north
    }
    if {$y <= $row_south + $edge || $x < $row_west_edge || $x > $row_east_edge} {
        return south
    }
    return row
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set bounds [[$iterm getInst] getBBox]
        lassign [list [$bounds xMin] [$bounds yMin]] x y
    }
    return [list $x $y]
}

# ---------------------------------------------------------------
# Nets across the row
# ---------------------------------------------------------------

set master [[ord::get_db] findMaster $crossing_repeater_cell]
set clock_pin_names {CLK clk rclk wclk}
set width [$master getWidth]
set height [expr {$row_north - $row_south}]
set crossing_repeaters 0
foreach inst [$block getInsts] {
    if {[regexp {^crossing_repeater_(\d+)$} [$inst getName] -> number]} {
        set crossing_repeaters [expr {max($crossing_repeaters, $number + 1)}]
    }
}
set first_repeater $crossing_repeaters
set crossed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL SCAN RESET TIEOFF}} {
        continue
    }
    if {[$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set driver_xy [iterm_xy $driver]
    } else {
        set driver_xy {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set bounds [[lindex [$bterm getBPins] 0] getBBox]
                set driver_xy [list [$bounds xMin] [$bounds yMin]]
            }
        }
        if {$driver_xy eq {}} {
            continue
        }
    }
    set driver_side [pin_side {*}$driver_xy]
    if {$driver_side eq "row"} {
        continue
    }
    # Clock nets are the tree's, and before the tree they are not yet
    # typed as clocks
    set clock_net 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in $clock_pin_names} {
            set clock_net 1
            break
        }
    }
    if {$clock_net} {
        continue
    }
    set far {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} {
            continue
        }
        set side [pin_side {*}[iterm_xy $iterm]]
        if {$side ne $driver_side && $side ne "row"} {
            lappend far $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set bounds [[lindex [$bterm getBPins] 0] getBBox]
        set side [pin_side [$bounds xMin] [$bounds yMin]]
        if {$side ne $driver_side && $side ne "row"} {
            lappend far $bterm
        }
    }
    if {![llength $far]} {
        continue
    }

    # Nearer repeater first
    set fractions [expr {$driver_side eq "north" ? {0.75 0.25} : {0.25 0.75}}]
    set previous $net
    foreach fraction $fractions {
        set site [column_site [expr {$row_south + round($fraction * $height)}] $width]
        if {![llength $site]} {
            utl::error FLW 81 "the repeater column is full at net [$net getName]"
        }
        lassign $site x y orient
        set name crossing_repeater_$crossing_repeaters
        incr crossing_repeaters
        set repeater [odb::dbInst_create $block $master $name]
        $repeater setOrient $orient
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        set repeater_net [odb::dbNet_create $block ${name}_net]
        $repeater_net setSigType [$net getSigType]
        [$repeater findITerm A] connect $previous
        [$repeater findITerm Y] connect $repeater_net
        set previous $repeater_net
    }
    foreach term $far {
        $term disconnect
        $term connect $previous
    }
    incr crossed
}

utl::info FLW 82 "$crossed nets across the upper row, [expr {$crossing_repeaters - $first_repeater}] repeaters in the column"
