# ---------------------------------------------------------------
# power_sources.tcl            Bump feeds and partition stack list
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/$level/settings.tcl

read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

proc write_banner {stream name description} {
    set rule "# [string repeat - 63]"
    puts $stream $rule
    puts $stream [format "# %-28s %s" $name $description]
    puts $stream $rule
    puts $stream ""
}

# ---------------------------------------------------------------
# Bumps
# ---------------------------------------------------------------

# Wires of one net on one layer, as boxes
proc net_wires {net_name layer_name} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# The die's corners in order, for the tests below
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
    lappend outline [list [[$points get $index] getX] [[$points get $index] getY]]
}

proc inside_outline {x y} {
    global outline
    set inside 0
    set previous [lindex $outline end]
    foreach point $outline {
        lassign $previous xa ya
        lassign $point xb yb
        if {($ya > $y) != ($yb > $y) && $x < $xa + double($y - $ya) * ($xb - $xa) / ($yb - $ya)} {
            set inside [expr {!$inside}]
        }
        set previous $point
    }
    return $inside
}

# A box lies inside the outline when its corners do and no corner of the
# outline pokes into it
proc inside_die {x0 y0 x1 y1} {
    global outline
    foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] {
        if {![inside_outline $x $y]} {
            return 0
        }
    }
    foreach point $outline {
        lassign $point x y
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# Square lattice centred on the die, nets alternating like a chess board,
# only where the whole pad lies inside the outline
set pitch [expr {round($bump_pitch * $units)}]
set half_pad [expr {round($bump_pad * $units / 2)}]
set columns [expr {([$die dx] - 2 * $half_pad) / $pitch + 1}]
set rows    [expr {([$die dy] - 2 * $half_pad) / $pitch + 1}]
set first_x [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
set first_y [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]

# Each bump feeds the straps of its net under its pad, at three points
# along each, since one point per bump overstates the drop.
set straps [dict create VDD [net_wires VDD M9] VSS [net_wires VSS M9]]
set sources [dict create VDD {} VSS {}]
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$first_x + $column * $pitch}]
        set y [expr {$first_y + $row * $pitch}]
        if {![inside_die [expr {$x - $half_pad}] [expr {$y - $half_pad}] [expr {$x + $half_pad}] [expr {$y + $half_pad}]]} {
            continue
        }
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        lappend bumps [list $net $x $y]
        foreach strap [dict get $straps $net] {
            lassign $strap x0 y0 x1 y1
            set centre [expr {($x0 + $x1) / 2}]
            if {abs($centre - $x) > $half_pad} {
                continue
            }
            foreach offset {-1 0 1} {
                set point_y [expr {$y + $offset * $half_pad * 3 / 4}]
                if {$point_y >= $y0 && $point_y <= $y1} {
                    dict lappend sources $net [list $centre $point_y]
                }
            }
        }
    }
}

file mkdir $build_dir
set stream [open $build_dir/bumps.toml.tmp w]
write_banner $stream bumps.toml "Bump feed points of the top grid"
puts $stream "# [llength $bumps] bumps at a [format %g $bump_pitch] um pitch, [format %g $bump_pad] um pads, feed points on M9"
foreach bump $bumps {
    lassign $bump net x y
    puts $stream "#   $net [microns $x] [microns $y]"
}
puts $stream ""
puts $stream "\[power\]"
foreach net {VDD VSS} {
    puts $stream "sources.$net = \["
    foreach point [dict get $sources $net] {
        lassign $point x y
        puts $stream "    \[\"M9\", [microns $x], [microns $y]\],"
    }
    puts $stream "\]"
}
close $stream
file rename -force $build_dir/bumps.toml.tmp $build_dir/bumps.toml

# ---------------------------------------------------------------
# Stacks on the partitions
# ---------------------------------------------------------------

# A point in die coordinates in the frame of an instance's own master
proc master_point {inst x y} {
    set bounds [$inst getBBox]
    set master [$inst getMaster]
    set x [expr {$x - [$bounds xMin]}]
    set y [expr {$y - [$bounds yMin]}]
    if {[$inst getOrient] in {MX R180}} {
        set y [expr {[$master getHeight] - $y}]
    }
    if {[$inst getOrient] in {MY R180}} {
        set x [expr {[$master getWidth] - $x}]
    }
    return [list $x $y]
}

# The lowest cut of every stack that lands on a partition pin
set stacks [dict create]
foreach macro [block_macros] {
    if {[[$macro getMaster] getName] ne $plane_master} {
        continue
    }
    set bounds [$macro getBBox]
    set found {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
                if {[[$via getBottomLayer] getName] ne $plane_pin_layer} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$x > [$bounds xMin] && $x < [$bounds xMax] && $y > [$bounds yMin] && $y < [$bounds yMax]} {
                    lappend found [list $net {*}[master_point $macro $x $y]]
                }
            }
        }
    }
    dict set stacks [$macro getName] [lsort -index 2 -integer [lsort -index 1 -integer $found]]
}

# The partition's run takes the copy with the fewest stacks
set fewest ""
dict for {name found} $stacks {
    if {$fewest eq "" || [llength $found] < [llength [dict get $stacks $fewest]]} {
        set fewest $name
    }
}

set stream [open $build_dir/plane_stacks.txt.tmp w]
write_banner $stream plane_stacks.txt "Top stacks on the partition M6 straps"
puts $stream "# Positions in the partition's own coordinates (R0), in um. The partition's"
puts $stream "# IR-drop run feeds its grid at those of $fewest, the copy with the fewest."
puts $stream ""
puts $stream [format "%-10s %-4s %-6s %10s %10s" copy net layer x y]
dict for {name found} $stacks {
    foreach stack $found {
        lassign $stack net x y
        puts $stream [format "%-10s %-4s %-6s %10s %10s" $name $net $plane_pin_layer [microns $x] [microns $y]]
    }
}
close $stream
file rename -force $build_dir/plane_stacks.txt.tmp $build_dir/plane_stacks.txt

set stream [open $build_dir/plane_sources.toml.tmp w]
write_banner $stream plane_sources.toml "Partition feed points at the top stacks"
puts $stream "\[power\]"
foreach net {VDD VSS} {
    puts $stream "sources.$net = \["
    foreach stack [dict get $stacks $fewest] {
        lassign $stack stack_net x y
        if {$stack_net eq $net} {
            puts $stream "    \[\"$plane_pin_layer\", [microns $x], [microns $y]\],"
        }
    }
    puts $stream "\]"
}
close $stream
file rename -force $build_dir/plane_sources.toml.tmp $build_dir/plane_sources.toml

utl::info FLW 55 "[llength $bumps] bumps; stacks per partition: [join [lmap {name found} $stacks {list $name [llength $found]}]]"
