# ---------------------------------------------------------------
# global_place.tcl             Strip and channel registers before placement
# ---------------------------------------------------------------

# The ring station's registers and the reset synchronizers are spread
# over the north strip and fixed there before global placement, which
# then draws their logic after them. A fence would be the usual means,
# but the global placer counts the notch and the plain channels into a
# region's blocked area and diverges (GPL-0304).

set block [ord::get_db_block]
set core [$block getCoreArea]

# The strip: above the upper row of partitions, west of the notch
set strip_west [$core xMin]
set strip_east [$core xMin]
set strip_south [$core yMin]
dict for {name slot} $plane_slots {
    if {[lindex $slot 0] eq "upper"} {
        set bounds [[$block findInst $name] getBBox]
        set strip_east [expr {max($strip_east, [$bounds xMax])}]
        set strip_south [expr {max($strip_south, [$bounds yMax])}]
    }
}
set strip_north [$core yMax]

set members {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    foreach pattern $north_strip_units {
        if {[string match $pattern [$inst getName]]} {
            lappend members $inst
            break
        }
    }
}
set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]

# Full rows of the strip, without the short pieces that the macro halo
# leaves over the trunk channel, and the spans that taps and end caps hold
set rows {}
foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= $strip_south && [$bounds yMax] <= $strip_north &&
        2 * [$bounds dx] > $strip_east - $strip_west} {
        lappend rows [list [$bounds yMin] [expr {max([$bounds xMin], $strip_west)}] \
            [expr {min([$bounds xMax], $strip_east)}] [$row getOrient]]
    }
}
set rows [lsort -integer -index 0 $rows]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set bounds [$inst getBBox]
    foreach row $rows {
        if {[$bounds yMin] == [lindex $row 0]} {
            dict lappend taken [lindex $row 0] [list [$bounds xMin] [$bounds xMax]]
        }
    }
}

# A cell keeps the placement padding clear on both sides
proc free_at {row_y x width} {
    global taken padding
    if {![dict exists $taken $row_y]} {
        return 1
    }
    foreach span [dict get $taken $row_y] {
        if {$x - $padding < [lindex $span 1] + $padding && $x + $width + $padding > [lindex $span 0] - $padding} {
            return 0
        }
    }
    return 1
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padding [expr {$place_pad_sites * $site_width}]

# Root buffer of each further clock port, fixed in the strip's top row
# under its pin before anything else. Placed by the clock tree stage, it
# found no room nearer than 80 um from the pin, and the port's driver saw
# 143 ps of slew.
lassign [lindex $rows end] row_y row_west row_east orient
foreach port $extra_clock_ports {
    set port_term [$block findBTerm $port]
    set port_net [$port_term getNet]
    set pin_box [[lindex [$port_term getBPins] 0] getBBox]
    set name clk_root_[regsub -all {\W} $port _]
    set master [[ord::get_db] findMaster $extra_clock_root_cell]
    set width [$master getWidth]
    set x [expr {max($row_west, ([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2)}]
    set x [expr {$row_west + (($x - $row_west) / $site_width) * $site_width}]
    while {![free_at $row_y $x $width] && $x + $width < $row_east} {
        incr x $site_width
    }
    set port_root [odb::dbInst_create $block $master $name]
    set root_net [odb::dbNet_create $block ${name}_net]
    $root_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
    }
    [$port_root findITerm A] connect $port_net
    [$port_root findITerm Y] connect $root_net
    $port_root setOrient $orient
    $port_root setLocation $x $row_y
    $port_root setPlacementStatus FIRM
    dict lappend taken $row_y [list $x [expr {$x + $width}]]
}

# Members in name order, evenly over the rows and along each row
set per_row [expr {int(ceil(double([llength $members]) / [llength $rows]))}]
set index 0
foreach member $members {
    lassign [lindex $rows [expr {$index / $per_row}]] row_y row_west row_east orient
    set width [[$member getMaster] getWidth]
    set step [expr {($row_east - $row_west) / $per_row}]
    set x [expr {$row_west + ($index % $per_row) * $step + $step / 2 - $width / 2}]
    set x [expr {$row_west + (($x - $row_west) / $site_width) * $site_width}]
    while {![free_at $row_y $x $width] && $x + $width < $row_east} {
        incr x $site_width
    }
    if {$x + $width > $row_east} {
        utl::error FLW 70 "no room in the north strip for [$member getName]"
    }
    dict lappend taken $row_y [list $x [expr {$x + $width}]]
    $member setOrient $orient
    $member setLocation $x $row_y
    $member setPlacementStatus FIRM
    incr index
}
utl::info FLW 71 "[llength $members] north-strip registers fixed in [llength $rows] rows"

# ---------------------------------------------------------------
# Setup unit in the bus channel
# ---------------------------------------------------------------

# u_setup's registers stand in a block of rows at the top of the bus
# channel, centred under the upper plain channel, and are fixed there
# before global placement. Left to the placer, its counters and snapshot
# registers followed the ring station along the north strip while their
# increments and the configuration stayed in the south, and their paths
# crossed the upper row within one cycle (runs R22 and R24).
set channel_members {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    foreach pattern $channel_units {
        if {[string match $pattern [$inst getName]]} {
            lappend channel_members $inst
            break
        }
    }
}
set channel_members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $channel_members]

set upper_bounds {}
dict for {name slot} $plane_slots {
    if {[lindex $slot 0] eq "upper"} {
        lappend upper_bounds [[$block findInst $name] getBBox]
    }
}
set channel_top [[lindex $upper_bounds 0] yMin]
set block_x [expr {([[lindex $upper_bounds 0] xMax] + [[lindex $upper_bounds 1] xMin]) / 2}]
set block_west [expr {$block_x - [ord::microns_to_dbu [expr {$channel_block_width / 2}]]}]
set block_east [expr {$block_x + [ord::microns_to_dbu [expr {$channel_block_width / 2}]]}]

set rows {}
foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $channel_top - [ord::microns_to_dbu $macro_halo_y] &&
        [$bounds xMin] <= $block_west && [$bounds xMax] >= $block_east} {
        set row_west [expr {[$bounds xMin] + (($block_west - [$bounds xMin]) / $site_width) * $site_width}]
        lappend rows [list [$bounds yMin] $row_west $block_east [$row getOrient]]
    }
}
set rows [lrange [lsort -integer -decreasing -index 0 $rows] 0 [expr {$channel_block_rows - 1}]]
if {[llength $rows] < $channel_block_rows} {
    utl::error FLW 72 "the bus channel has [llength $rows] rows under the upper channel, $channel_block_rows wanted"
}
foreach row $rows {
    dict set taken [lindex $row 0] {}
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set bounds [$inst getBBox]
    if {[dict exists $taken [$bounds yMin]]} {
        dict lappend taken [$bounds yMin] [list [$bounds xMin] [$bounds xMax]]
    }
}

set per_row [expr {int(ceil(double([llength $channel_members]) / [llength $rows]))}]
set index 0
foreach member $channel_members {
    lassign [lindex $rows [expr {$index / $per_row}]] row_y row_west row_east orient
    set width [[$member getMaster] getWidth]
    set step [expr {($row_east - $row_west) / $per_row}]
    set x [expr {$row_west + ($index % $per_row) * $step + $step / 2 - $width / 2}]
    set x [expr {$row_west + (($x - $row_west) / $site_width) * $site_width}]
    while {![free_at $row_y $x $width] && $x + $width < $row_east} {
        incr x $site_width
    }
    if {$x + $width > $row_east} {
        utl::error FLW 73 "no room in the bus channel's block for [$member getName]"
    }
    dict lappend taken $row_y [list $x [expr {$x + $width}]]
    $member setOrient $orient
    $member setLocation $x $row_y
    $member setPlacementStatus FIRM
    incr index
}
utl::info FLW 74 "[llength $channel_members] setup registers fixed in [llength $rows] rows of the bus channel"
