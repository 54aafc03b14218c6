# ---------------------------------------------------------------
# trunk_layers.tcl             Clock trunk nets routed on their layers
# ---------------------------------------------------------------

# The detailed router keeps to the global router's guides only in its
# first pass. A later pass routes a net near a marker again by its
# cheapest path, and a short trunk net between two clock cells that stand
# side by side came out on M2 to M5 instead of through the via stacks that
# its guides ask for (run R32: 12 nets in the partition, 250 at the top).
# Unrouted and routed again among the routed nets, 183 of the top's 250
# kept wire off their layers (trial R34a). The trunk nets are therefore
# routed first and alone, from guides on the trunk layers with a via stack
# at each pin, with the layers below blocked between the pins of the
# short ones. Every other net then routes in a session of its own
# (detail_route.tcl) with the trunk nets' wires in place.

proc signal_mterm_count {master io_type} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $io_type} {
            incr count
        }
    }
    return $count
}

proc is_repeater_master {master} {
    return [expr {![$master isBlock] && [signal_mterm_count $master INPUT] == 1 &&
                  [signal_mterm_count $master OUTPUT] == 1}]
}

proc is_clock_iterm {iterm} {
    set mterm [$iterm getMTerm]
    set name [$mterm getName]
    if {[$mterm getSigType] eq "CLOCK"} {
        return 1
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return [expr {[string match -nocase *clk $name] || [string equal -nocase $name clock]}]
    }
    return [expr {$name in {CLK CLKN}}]
}

# Trunk nets: the nets of each clock network, found from the input ports
# through buffers, inverters and clock gates, that drive only buffers,
# inverters or a hardened block's pins
proc clock_trunk_nets {} {
    global block
    set partitions [hardened_blocks]
    set trunks {}
    foreach bterm [$block getBTerms] {
        set start [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $start eq "NULL"} {
            continue
        }
        set nets {}
        set frontier [list $start]
        set seen [dict create [$start getName] 1]
        set reaches_clock 0
        while {[llength $frontier]} {
            set frontier [lassign $frontier net]
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set next {}
                if {[is_clock_iterm $iterm]} {
                    set reaches_clock 1
                    set gclk [$inst findITerm GCLK]
                    if {$gclk ne "NULL"} {
                        set next [$gclk getNet]
                    }
                } elseif {[is_repeater_master [$inst getMaster]]} {
                    foreach output [$inst getITerms] {
                        if {[$output getIoType] eq "OUTPUT" && [$output getSigType] ni {POWER GROUND}} {
                            set next [$output getNet]
                        }
                    }
                }
                if {$next ne "" && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend frontier $next
                }
            }
        }
        if {!$reaches_clock} {
            continue
        }
        foreach net $nets {
            set leaf 0
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm getIoType] eq "INPUT" && [$master getName] ni $partitions &&
                    ![is_repeater_master $master]} {
                    set leaf 1
                    break
                }
            }
            if {!$leaf} {
                lappend trunks $net
            }
        }
    }
    return $trunks
}

proc net_pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Length of wire off the trunk layers, in dbu; wire below them that lies
# within a micron of one of the net's pins is that pin's drop
proc off_segments {net} {
    global trunk_layers
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set tech [[ord::get_db] getTech]
    set lowest [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
    set reach [ord::microns_to_dbu 1.0]
    set boxes {}
    set off {}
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
            if {[$layer getName] in $trunk_layers} {
                continue
            }
            if {[$layer getRoutingLevel] < $lowest} {
                if {![llength $boxes]} {
                    set boxes [net_pin_boxes $net]
                }
                set drop 0
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {[$shape xMin] >= $x0 - $reach && [$shape xMax] <= $x1 + $reach &&
                        [$shape yMin] >= $y0 - $reach && [$shape yMax] <= $y1 + $reach} {
                        set drop 1
                        break
                    }
                }
                if {$drop} {
                    continue
                }
            }
            lappend off [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $off
}

proc off_layer_length {net} {
    set off 0
    foreach segment [off_segments $net] {
        lassign $segment layer x0 y0 x1 y1
        incr off [expr {max($x1 - $x0, $y1 - $y0)}]
    }
    return $off
}

# Index of the gcell that holds a point, and the gcell's box
proc gcell_index {grid point} {
    return [expr {max(0, [lsearch -bisect -integer $grid $point])}]
}

proc gcell_edge {grid index high} {
    global block
    if {$index < [llength $grid]} {
        return [lindex $grid $index]
    }
    set die [$block getDieArea]
    return [expr {$high eq "x" ? [$die xMax] : [$die yMax]}]
}

# Guides of a trunk net: a stack from each pin's layer to the trunk layers
# in the pin's gcell, and both trunk layers over the box of those gcells
proc trunk_guides {net} {
    global block trunk_layers
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set lower [$tech findLayer [lindex $trunk_layers 0]]
    set upper [$tech findLayer [lindex $trunk_layers end]]
    $net clearGuides
    set pins {}
    foreach iterm [$net getITerms] {
        set levels {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    lappend levels [$layer getRoutingLevel]
                }
            }
        }
        lappend pins [list [$iterm getBBox] [expr {[llength $levels] ? [tcl::mathfunc::min {*}$levels] : 1}]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list $box [[$box getTechLayer] getRoutingLevel]]
            }
        }
    }
    set stacks [dict create]
    set box_x {}
    set box_y {}
    foreach pin $pins {
        lassign $pin box pin_level
        set ix [gcell_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]]
        set iy [gcell_index $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend box_x $ix
        lappend box_y $iy
        for {set level $pin_level} {$level < [$lower getRoutingLevel]} {incr level} {
            dict set stacks [list $level $ix $iy] [expr {$level == $pin_level}]
        }
    }
    dict for {key on_pin} $stacks {
        lassign $key level ix iy
        set rect [odb::new_Rect [gcell_edge $grid_x $ix x] [gcell_edge $grid_y $iy y] \
            [gcell_edge $grid_x [expr {$ix + 1}] x] [gcell_edge $grid_y [expr {$iy + 1}] y]]
        set guide [odb::dbGuide_create $net [$tech findRoutingLayer $level] \
            [$tech findRoutingLayer [expr {$level + 1}]] $rect 0]
        $guide setIsConnectedToTerm $on_pin
    }
    set x0 [tcl::mathfunc::min {*}$box_x]
    set y0 [tcl::mathfunc::min {*}$box_y]
    set x1 [tcl::mathfunc::max {*}$box_x]
    set y1 [tcl::mathfunc::max {*}$box_y]
    set rect [odb::new_Rect [gcell_edge $grid_x $x0 x] [gcell_edge $grid_y $y0 y] \
        [gcell_edge $grid_x [expr {$x1 + 1}] x] [gcell_edge $grid_y [expr {$y1 + 1}] y]]
    odb::dbGuide_create $net $lower $upper $rect 0
    odb::dbGuide_create $net $upper $upper $rect 0
}

# The router keeps to guides only by cost, and took a 1.85 um M2 wire
# between a clock gate and the buffer beside it over eight vias even when
# routing the trunk nets alone (trial R34b). Blocked gcell by gcell, the
# gaps between cells that stand side by side were left open, since each
# gcell there holds a pin of the next cell (trial R34d). While the trunk
# nets route alone, the layers below the trunk layers are therefore
# blocked over the box of each short trunk net's pins, a micron wider on
# each side, except within a keep-out of 0.3 um round every trunk pin and
# under the guides of the nets with a port. Wire below the trunk layers
# can then lie only beside a pin. The blockages keep the spacing of a wire
# of the minimum width, since at their own width, with a keep-out of 0.1
# um, the via stacks at the pins stood too near them (61 markers on M3 and
# M4, trial R34e); with 0.15 um 28 markers stayed (R34f), with 0.3 um one
# (R34g). Cut from the blockages only on their own layers, the guides of
# the nets with a port left more trunk nets off at the top (trial R35h:
# 119 where this leaves 86).
proc subtract_box {rects cut} {
    lassign $cut cx0 cy0 cx1 cy1
    set kept {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            lappend kept $rect
            continue
        }
        if {$cx0 > $x0} {
            lappend kept [list $x0 $y0 $cx0 $y1]
        }
        if {$cx1 < $x1} {
            lappend kept [list $cx1 $y0 $x1 $y1]
        }
        set mx0 [expr {max($x0, $cx0)}]
        set mx1 [expr {min($x1, $cx1)}]
        if {$cy0 > $y0} {
            lappend kept [list $mx0 $y0 $mx1 $cy0]
        }
        if {$cy1 < $y1} {
            lappend kept [list $mx0 $cy1 $mx1 $y1]
        }
    }
    return $kept
}

proc trunk_gap_blockages {trunks area_limit_um2} {
    global block trunk_layers
    set tech [[ord::get_db] getTech]
    set lowest [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
    set layers {}
    for {set level 2} {$level < $lowest} {incr level} {
        lappend layers [$tech findRoutingLayer $level]
    }
    set margin [ord::microns_to_dbu 1.0]
    set keep_out [ord::microns_to_dbu 0.3]
    set bin [ord::microns_to_dbu 5.0]

    # Keep-outs, filed in bins of 5 um
    set cuts [dict create]
    set trunk_names [dict create]
    foreach net $trunks {
        dict set trunk_names [$net getName] 1
        foreach box [net_pin_boxes $net] {
            lassign $box x0 y0 x1 y1
            set cut [list [expr {$x0 - $keep_out}] [expr {$y0 - $keep_out}] \
                [expr {$x1 + $keep_out}] [expr {$y1 + $keep_out}]]
            dict lappend cuts [list [expr {$x0 / $bin}] [expr {$y0 / $bin}]] $cut
        }
    }
    foreach net [$block getNets] {
        if {![llength [$net getBTerms]] || [dict exists $trunk_names [$net getName]]} {
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            dict lappend cuts [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set obstructions {}
    set blocked_nets 0
    set area_limit [expr {$area_limit_um2 * [ord::microns_to_dbu 1.0] ** 2}]
    foreach net $trunks {
        set boxes [net_pin_boxes $net]
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
        set region [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        lassign $region rx0 ry0 rx1 ry1
        if {double($rx1 - $rx0) * ($ry1 - $ry0) > $area_limit} {
            continue
        }
        incr blocked_nets
        set rects [list $region]
        # Cuts are filed by their lower left corner, so bins one below the
        # region's count as well
        for {set bx [expr {$rx0 / $bin - 1}]} {$bx <= $rx1 / $bin} {incr bx} {
            for {set by [expr {$ry0 / $bin - 1}]} {$by <= $ry1 / $bin} {incr by} {
                if {![dict exists $cuts [list $bx $by]]} {
                    continue
                }
                foreach cut [dict get $cuts [list $bx $by]] {
                    set rects [subtract_box $rects $cut]
                }
            }
        }
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            foreach layer $layers {
                set obstruction [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
                $obstruction setEffectiveWidth [$layer getWidth]
                lappend obstructions $obstruction
            }
        }
    }
    utl::info FLW 98 "$blocked_nets short trunk nets blocked below the trunk layers, [llength $obstructions] blockages"
    return $obstructions
}

proc trunks_off_layer {} {
    set off {}
    foreach net [clock_trunk_nets] {
        set length [off_layer_length $net]
        if {$length > 0} {
            lappend off [list $net $length]
        }
    }
    return $off
}

# ---------------------------------------------------------------
# Nets held while the router runs
# ---------------------------------------------------------------

# The clock tree's dont_touch marks are lifted while a net's pins are off
# and put back with them.
proc lift_marks {objects} {
    set touched {}
    foreach object $objects {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend touched $object
        }
    }
    return $touched
}

# ---------------------------------------------------------------
# Trunk nets routed alone
# ---------------------------------------------------------------

# Every other net's pins are taken off while the router runs, so that it
# routes the trunk nets on an empty block, against the cells' pins and the
# supply grid only. Nets with a port are routed with them: with its port
# alone the net stopped the router (DRT-0222, a pin that no guide visits),
# and with the port taken off as well the router crashed reading the
# block's ports.
proc route_trunks_alone {trunks route_command} {
    global block
    global trunk_gap_area_um2
    set kept [dict create]
    foreach net $trunks {
        dict set kept [$net getName] 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        trunk_guides $net
    }
    set detached {}
    foreach net [$block getNets] {
        if {[dict exists $kept [$net getName]] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] < 2 || [llength [$net getBTerms]]} {
            continue
        }
        set touched [lift_marks [concat [list $net] [lmap iterm $iterms {$iterm getInst}]]]
        foreach iterm $iterms {
            $iterm disconnect
        }
        lappend detached [list $net $iterms $touched]
    }
    utl::info FLW 96 "[llength $trunks] trunk nets routed alone, with the nets that have a port; pins of [llength $detached] other nets taken off"
    set obstructions [trunk_gap_blockages $trunks $trunk_gap_area_um2]
    set failed [catch {uplevel #0 $route_command} message]
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    foreach item $detached {
        lassign $item net iterms
        foreach iterm $iterms {
            $iterm connect $net
        }
    }
    foreach item $detached {
        foreach object [lindex $item 2] {
            $object setDoNotTouch 1
        }
    }
    if {$failed} {
        error $message
    }
}

# ---------------------------------------------------------------
# Trunk nets left off their layers, routed again
# ---------------------------------------------------------------

# Most trunk nets that the pass alone leaves off their layers join two
# pins of a delay chain among the clock cells that stand side by side
# near a hub: the keep-outs round the neighbouring cells' trunk pins leave
# a lane open below the trunk layers, and the net takes it (trial R39d: 64
# nets, nearly every stretch within 2 um of one of its pins). After the
# pass alone, each such net loses its wire and is routed again with the
# other trunk nets' wires in place and every other net's pins off, as in
# the pass alone. Below the trunk layers its blockages are cut only round
# its own pins and round the wires already there, so that the lanes
# between the neighbours' pins are closed. One round of 8 iterations on
# R39d's pass alone left 30 of the 64 off, with 36 markers for the
# detailed routing to clear (trial R39e). On a fully routed database the
# same blockages stood against the other nets' wires: 1,609 markers in the
# partition and 28,867 at the top after the first iteration (trials R39f
# and R39g), so the repair runs only here.
#
# Note that the router reads blockages only at its first run in a
# session, so the repair, which runs in the pass alone's session, routes
# against the pass alone's blockages and not against the ones made here.
# In run R42's partition a repaired net's M2 jog crosses one of the
# repair's blockages, which the router's check flags as a short in a
# fresh session (trial R42a). Run in a session of its own, where its
# blockages are read, the same repair left 13 of the partition's trunk
# nets off their layers where this leaves 4, because the router moved
# other trunk nets too.

# Boxes of a net's wire shapes that have a layer below the trunk layers,
# widened by a margin
proc wire_boxes_below {net lowest margin} {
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
                if {$via eq "NULL" || [[$via getBottomLayer] getRoutingLevel] >= $lowest} {
                    continue
                }
            } elseif {[[$shape getTechLayer] getRoutingLevel] >= $lowest} {
                continue
            }
            lappend boxes [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
        }
    }
    return $boxes
}

# Regions blocked for a net: its pins' box a micron wider when that covers
# at most the area limit, else each pin's box 1.5 um wider
proc trunk_regions {net area_limit} {
    set margin [ord::microns_to_dbu 1.0]
    set boxes [net_pin_boxes $net]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set region [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    lassign $region rx0 ry0 rx1 ry1
    if {double($rx1 - $rx0) * ($ry1 - $ry0) <= $area_limit} {
        return [list $region]
    }
    set reach [ord::microns_to_dbu 1.5]
    return [lmap box $boxes {
        lassign $box bx0 by0 bx1 by1
        list [expr {$bx0 - $reach}] [expr {$by0 - $reach}] [expr {$bx1 + $reach}] [expr {$by1 + $reach}]
    }]
}

proc boxes_meet {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The trunk nets off their layers after the pass alone, unrouted and
# routed again together, up to trunk_repair_rounds times; returns the
# count left off
proc reroute_off_trunks {route_command} {
    global block trunk_layers trunk_gap_area_um2 trunk_repair_rounds
    global trunk_repair_keep_out_um trunk_repair_margin_um
    set tech [[ord::get_db] getTech]
    set lowest [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
    set layers {}
    for {set level 2} {$level < $lowest} {incr level} {
        lappend layers [$tech findRoutingLayer $level]
    }
    set area_limit [expr {$trunk_gap_area_um2 * [ord::microns_to_dbu 1.0] ** 2}]
    set keep_out [ord::microns_to_dbu $trunk_repair_keep_out_um]
    set margin [ord::microns_to_dbu $trunk_repair_margin_um]

    for {set round 1} {$round <= $trunk_repair_rounds} {incr round} {
        set off [lmap item [trunks_off_layer] {lindex $item 0}]
        if {![llength $off]} {
            break
        }
        set names [dict create]
        set regions {}
        set cuts {}
        foreach net $off {
            dict set names [$net getName] 1
            odb::dbWire_destroy [$net getWire]
            trunk_guides $net
            lappend regions {*}[trunk_regions $net $area_limit]
            foreach box [net_pin_boxes $net] {
                lassign $box x0 y0 x1 y1
                lappend cuts [list [expr {$x0 - $keep_out}] [expr {$y0 - $keep_out}] \
                    [expr {$x1 + $keep_out}] [expr {$y1 + $keep_out}]]
            }
        }

        # Every net without a wire but these has its pins taken off; the
        # routed ones (trunk nets and nets with a port) hold their place
        set detached {}
        foreach net [$block getNets] {
            if {[dict exists $names [$net getName]] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$net getWire] ne "NULL"} {
                foreach box [wire_boxes_below $net $lowest $margin] {
                    foreach region $regions {
                        if {[boxes_meet $box $region]} {
                            lappend cuts $box
                            break
                        }
                    }
                }
                continue
            }
            set iterms [$net getITerms]
            if {[llength $iterms] < 2 || [llength [$net getBTerms]]} {
                continue
            }
            set touched [lift_marks [concat [list $net] [lmap iterm $iterms {$iterm getInst}]]]
            foreach iterm $iterms {
                $iterm disconnect
            }
            lappend detached [list $net $iterms $touched]
        }

        set obstructions {}
        foreach region $regions {
            set rects [list $region]
            foreach cut $cuts {
                if {[boxes_meet $cut $region]} {
                    set rects [subtract_box $rects $cut]
                }
            }
            foreach rect $rects {
                lassign $rect x0 y0 x1 y1
                foreach layer $layers {
                    set obstruction [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
                    $obstruction setEffectiveWidth [$layer getWidth]
                    lappend obstructions $obstruction
                }
            }
        }
        utl::info FLW 113 "trunk repair round $round: [llength $off] trunk nets off their layers routed again, pins of [llength $detached] other nets off, [llength $obstructions] blockages"
        set failed [catch {uplevel #0 $route_command} message]
        foreach obstruction $obstructions {
            odb::dbObstruction_destroy $obstruction
        }
        foreach item $detached {
            lassign $item net iterms
            foreach iterm $iterms {
                $iterm connect $net
            }
        }
        foreach item $detached {
            foreach object [lindex $item 2] {
                $object setDoNotTouch 1
            }
        }
        if {$failed} {
            error $message
        }
    }
    return [llength [trunks_off_layer]]
}
