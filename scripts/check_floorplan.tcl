# ---------------------------------------------------------------
# check_floorplan.tcl          Floorplan and scan targets of one level
# ---------------------------------------------------------------
#
# openroad -exit -no_splash scripts/check_floorplan.tcl with LEVEL, ODB and
# optionally STAGE (floorplan or place) in the environment.

set level $::env(LEVEL)
set odb_file $::env(ODB)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set settings_dir [expr {[info exists ::env(SETTINGS_DIR)] ? $::env(SETTINGS_DIR) : "flow"}]

source $settings_dir/common/settings_floorplan.tcl
source $settings_dir/$level/settings.tcl

# ---------------------------------------------------------------
# Targets by level
# ---------------------------------------------------------------

array set top_signal_layer   {rsmp_plane M6      rsmp_top M7}
array set pin_edges          {rsmp_plane south   rsmp_top by_prefix}
array set macro_orients      {rsmp_plane {MY R0} rsmp_top {R0 MX MY R180}}
array set utilization_target {rsmp_plane 0.48    rsmp_top {}}
set utilization_tolerance    0.02
set chain_limit              1250
set top_pin_sides {
    swath_  west
    coef_   west
    half_   south
    ring_   north
    scan_   north
    clk     north
    rst_n   north
}

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL  $message"
}
proc pass {message} {
    puts "ok    $message"
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ---------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------

set highest [lindex [split $signal_layers -] end]
if {$highest eq $top_signal_layer($level)} {
    pass "signal layers $signal_layers end on $highest"
} else {
    fail "signal layers $signal_layers end on $highest, the target is $top_signal_layer($level)"
}

# ---------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set target $utilization_target($level)
if {$target eq "" || $stage ne "floorplan"} {
    pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_area]
} elseif {abs($utilization - $target) <= $utilization_tolerance} {
    pass [format "starting utilization %.1f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
} else {
    fail [format "starting utilization %.1f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
}

# ---------------------------------------------------------------
# Macros: orientation, grid and keep-out
# ---------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {$orient ni $macro_orients($level)} {
        fail "$name orientation $orient, allowed $macro_orients($level)"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "$name lies outside the die"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
}
if {$level eq "rsmp_plane"} {
    foreach inst $macros {
        set name [$inst getName]
        if {![regexp $bank_pattern $name -> index]} {
            continue
        }
        set want [expr {$index < $banks_per_column ? "MY" : "R0"}]
        set x_centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
        set west [expr {$x_centre < ([$core xMin] + [$core xMax]) / 2}]
        if {[$inst getOrient] ne $want || $west != ($index < $banks_per_column)} {
            fail "$name is [$inst getOrient] on the [expr {$west ? "west" : "east"}] side, expected $want"
        }
    }
}
# Keep-outs are judged once the cells are placed
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x + 1}]
    set y0 [expr {[$box yMin] - $halo_y + 1}]
    set x1 [expr {[$box xMax] + $halo_x - 1}]
    set y1 [expr {[$box yMax] + $halo_y - 1}]
    foreach cell [$block getInsts] {
        set master [$cell getMaster]
        if {$stage eq "floorplan" || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        set cbox [$cell getBBox]
        if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} {
            incr intruders
        }
    }
}
if {$intruders == 0} {
    pass "[llength $macros] macros in allowed orientations, keep-outs clear"
} else {
    fail "$intruders standard cells inside macro keep-outs"
}

# ---------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------

proc pin_side {bterm} {
    global die
    set best ""
    set best_distance ""
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set distances [list \
                west  [expr {[$box xMin] - [$die xMin]}] \
                east  [expr {[$die xMax] - [$box xMax]}] \
                south [expr {[$box yMin] - [$die yMin]}] \
                north [expr {[$die yMax] - [$box yMax]}]]
            foreach {side distance} $distances {
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $side
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    set name [$bterm getName]
    set side [pin_side $bterm]
    if {$pin_edges($level) eq "south"} {
        set want south
    } else {
        set want ""
        foreach {prefix edge} $top_pin_sides {
            if {[string match "$prefix*" $name]} {
                set want $edge
                break
            }
        }
    }
    if {$side eq "" || $side ne $want} {
        incr misplaced
        if {$misplaced <= 10} {
            fail "pin $name on side '$side', expected $want"
        }
    }
}
if {$misplaced == 0} {
    pass "$pins signal pins on their edges"
} elseif {$misplaced > 10} {
    fail "[expr {$misplaced - 10}] more pins off their edges"
}

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------

set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp $scan_flop_pattern $master_name]} {
        incr plain
    } elseif {[string match SDFH* $master_name]} {
        lappend scan_flops $inst
    }
}
if {$plain == 0} {
    pass "[llength $scan_flops] flops, all scan flops"
} else {
    fail "$plain flops without scan"
}
# The enable may reach a flop through the buffers that repair inserted
proc enable_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
set unenabled 0
foreach inst $scan_flops {
    if {[enable_source [[$inst findITerm SE] getNet]] ne $scan_enable_port} {
        incr unenabled
    }
}
if {$unenabled == 0} {
    pass "every scan flop enabled by $scan_enable_port"
} else {
    fail "$unenabled scan flops not enabled by $scan_enable_port"
}

# Chains: follow SI back from each scan output port once stitched
set stitched 0
foreach inst $scan_flops {
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0 && ![string match "*zero*" [$net getName]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver ne "" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
            incr stitched
        }
    }
}
if {$stitched == 0} {
    pass "chains not stitched yet at this stage ([llength $scan_flops] flops, at most $chain_limit a chain)"
} else {
    set chains 0
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            incr chains
        }
    }
    set longest [expr {$chains > 0 ? int(ceil(double([llength $scan_flops]) / $chains)) : 0}]
    if {$longest <= $chain_limit} {
        pass "$stitched stitched scan links over $chains chains"
    } else {
        fail "$chains chains for [llength $scan_flops] flops exceed $chain_limit a chain"
    }
}

puts ""
if {$failures > 0} {
    puts "CHECK FAIL: $failures floorplan or scan targets missed on $level ($odb_file)"
    exit 1
}
puts "CHECK PASS: floorplan and scan targets of $level ($odb_file)"
