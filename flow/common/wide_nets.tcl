# ---------------------------------------------------------------
# wide_nets.tcl                Wide clock wires: their neighbours' spacing
# ---------------------------------------------------------------

# The kit's spacing tables ask more room beside a wide wire than beside
# a wire of the minimum width: on M6 and M7, 0.072 um beside a wire wider
# than 0.032 um, against 0.032 um. The routing stage keeps it through the
# wide rule's spacing (clock_wide_spacing). The router checks only the
# regions that it routes again, so a neighbour that a later round puts
# too close stays unreported, and so does a wire that it routes beside a
# wide wire of a net with the wide rule; sign-off, which holds every wire
# to the kit's tables, finds it. Run R49's routed top had 64 nets at
# 0.064 um beside the trunk and the wide split nets, and sign-off counted
# 136 spacing markers on M6 and M7 while the router had ended clean.

# The spacing that the kit asks beside a wire shape of the given size,
# and by how much it exceeds the layer's minimum spacing
proc wide_spacing {layer dx dy} {
    set width [expr {min($dx, $dy)}]
    return [$layer getSpacing $width [expr {max($dx, $dy)}]]
}

proc wide_extra {layer dx dy} {
    return [expr {[wide_spacing $layer $dx $dy] - [$layer getSpacing]}]
}

# Every wire shape wider than its layer's minimum width, of nets with a
# non-default rule, as {net layer xMin yMin xMax yMax}
proc wide_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net getNonDefaultRule] eq "NULL" || $wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        set walk [odb::dbWirePathItr]
        $walk begin $wire
        set path [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        while {[$walk getNextPath $path]} {
            while {[$walk getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} {
                    continue
                }
                set layer [$shape getTechLayer]
                if {min([$shape getDX], [$shape getDY]) > [$layer getWidth] &&
                    [wide_extra $layer [$shape getDX] [$shape getDY]] > 0} {
                    lappend shapes [list $net $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    return [lsort -unique $shapes]
}

# Nets whose wires or vias stand within the kit's spacing of another
# net's wide wire shape, with the closest gap on that shape's layer.
# Returns a list of {net_name wide_net_name layer_name gap_dbu x y}, one
# entry for each pair of nets. Shapes that face each other only across a
# corner are not counted; shapes whose edges end on the same line are.
# On run R49's top it names 67 pairs of nets, the same as sign-off's
# spacing markers on M6 and M7 but for one pair that meets across a
# notch of the wide net's outline.
proc wide_neighbours {block} {
    set bin 5000
    set wide [wide_shapes $block]
    set buckets [dict create]
    set index 0
    foreach item $wide {
        lassign $item net layer x0 y0 x1 y1
        set reach [wide_spacing $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
            for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
                dict lappend buckets "[$layer getName] $bx $by" $index
            }
        }
        incr index
    }
    set found [dict create]
    if {![llength $wide]} {
        return {}
    }
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        set walk [odb::dbWirePathItr]
        $walk begin $wire
        set path [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        while {[$walk getNextPath $path]} {
            while {[$walk getNextShape $piece]} {
                set shape [$piece cget -shape]
                set boxes {}
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set frame [$via getBBox]
                    set dx [expr {[$shape xMin] - [$frame xMin]}]
                    set dy [expr {[$shape yMin] - [$frame yMin]}]
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] ne "NULL"} {
                            lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] \
                                [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                        }
                    }
                } else {
                    lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
                foreach box $boxes {
                    lassign $box layer x0 y0 x1 y1
                    set near {}
                    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                            set key "[$layer getName] $bx $by"
                            if {[dict exists $buckets $key]} {
                                lappend near {*}[dict get $buckets $key]
                            }
                        }
                    }
                    foreach i [lsort -unique -integer $near] {
                        lassign [lindex $wide $i] wide_net wide_layer wx0 wy0 wx1 wy1
                        if {$wide_net eq $net || $wide_layer ne $layer} {
                            continue
                        }
                        set reach [wide_spacing $layer [expr {$wx1 - $wx0}] [expr {$wy1 - $wy0}]]
                        set gx [expr {max($wx0 - $x1, $x0 - $wx1)}]
                        set gy [expr {max($wy0 - $y1, $y0 - $wy1)}]
                        if {$gx > 0 && $gy > 0} {
                            continue
                        }
                        set gap [expr {max($gx, $gy)}]
                        if {$gap >= $reach} {
                            continue
                        }
                        set pair [list [$net getName] [$wide_net getName]]
                        if {![dict exists $found $pair] || [lindex [dict get $found $pair] 1] > $gap} {
                            dict set found $pair [list [$layer getName] $gap $x0 $y0]
                        }
                    }
                }
            }
        }
    }
    set result {}
    dict for {pair item} $found {
        lappend result [list {*}$pair {*}$item]
    }
    return $result
}

# ---------------------------------------------------------------
# Wide nets held as blockages while the rounds route
# ---------------------------------------------------------------

# The kit asks 0.072 um beside a wire wider than 0.032 um on M6 and M7.
# The routing stage keeps it through the wide rule's spacing (0.072 um
# since run R30; at 0.032 um run R29's sign-off found 25 markers beside
# the trunk). The rounds of run R30 also put a strip of blockage along
# each side of every wide wire, from 0.032 to 0.072 um off its edge. A
# strip is itself a shape within 0.072 um of a wide wire, and it stands
# within the minimum spacing of a neighbour at a legal 0.072 to 0.103 um:
# at the first pass on R30's routed database, which has no shape of
# another net within 0.072 um of a wide wire, the router counted 496
# markers, 284 of them strips against clock wires. It cleared them only
# by moving the clock nets, and rerouted the trunk and the wide nets at
# the minimum width on M3 and M5 (82 clock nets moved).
#
# While the rounds route, each net with a non-default rule and a wide
# wire is held instead: its wire and its pins are taken off the net and
# every shape of the wire, wires and vias on each layer, becomes a
# blockage of the shape's own width, which the router keeps the kit's
# spacing from, as it does from the supply straps (it names the markers
# against such a blockage "obstruction"). The router then sees
# neither net nor wire to route. Afterwards the blockages go and the pins
# and the wire are put back as they were. (Marked special instead, with
# its pins on, the net stopped the router at its first pass, DRT-0053.)
# On R30's routed database the router finished clean at its second pass
# with the ten wide nets held, and moved one other clock net.
proc hold_wide_nets {} {
    global block
    set held {}
    set shape_count 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net getNonDefaultRule] eq "NULL" || $wire eq "NULL" || [$net isSpecial] ||
            [llength [$net getBTerms]]} {
            continue
        }
        set boxes {}
        set wide 0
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
                        lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] \
                            [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                    }
                    continue
                }
                set layer [$shape getTechLayer]
                lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {min([$shape getDX], [$shape getDY]) > [$layer getWidth]} {
                    set wide 1
                }
            }
        }
        if {!$wide} {
            continue
        }
        set obstructions {}
        foreach box [lsort -unique $boxes] {
            lassign $box layer x0 y0 x1 y1
            lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        }
        incr shape_count [llength $obstructions]
        # The clock tree's dont_touch marks are lifted while the pins are
        # off and put back with them
        set iterms [$net getITerms]
        set touched {}
        foreach object [concat [list $net] [lmap iterm $iterms {$iterm getInst}]] {
            if {[$object isDoNotTouch]} {
                $object setDoNotTouch 0
                lappend touched $object
            }
        }
        $wire detach
        foreach iterm $iterms {
            $iterm disconnect
        }
        lappend held [list $net $wire $iterms $obstructions $touched]
    }
    utl::info FLW 92 "[llength $held] nets with wide wires held as $shape_count blockages while routing"
    return $held
}

proc release_wide_nets {held} {
    foreach item $held {
        lassign $item net wire iterms obstructions
        foreach obstruction $obstructions {
            odb::dbObstruction_destroy $obstruction
        }
        foreach iterm $iterms {
            $iterm connect $net
        }
        $wire attach $net
    }
    foreach item $held {
        foreach object [lindex $item 4] {
            $object setDoNotTouch 1
        }
    }
}

