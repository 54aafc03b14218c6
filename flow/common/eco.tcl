# ---------------------------------------------------------------
# eco.tcl                      Timing and slew ECO after routing
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/settings_place.tcl
source $flow_dir/common/settings_route.tcl
source $flow_dir/common/settings_cts.tcl
source $flow_dir/common/settings_final.tcl
source $flow_dir/common/settings_eco.tcl
source $flow_dir/common/wide_nets.tcl
source $flow_dir/$level/settings.tcl
if {[file exists $flow_dir/$level/eco.tcl]} {
    source $flow_dir/$level/eco.tcl
}

read_db $build_dir/5_route.odb
source $flow_dir/common/timing.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block      [ord::get_db_block]
set prefix     $build_dir/reports/5_eco
set start_time [clock seconds]

# ---------------------------------------------------------------
# Routing settings as in the routing stage
# ---------------------------------------------------------------

set trunk_layers $::rsmp_trunk_layers($level)
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# The changed nets are assigned their layers by resistance where the level
# routes so. Without it, the round on run R28b (R28c) left 10 data pins
# over 75 ps on long nets that its repair had made, where 5 had been.
set route_allow_congestion 0
set route_resistance_aware 0
if {[file exists $flow_dir/$level/route.tcl]} {
    source $flow_dir/$level/route.tcl
}
set congestion_flag [expr {$route_allow_congestion ? "-allow_congestion" : ""}]
if {$route_resistance_aware} {
    lappend congestion_flag -resistance_aware
}

set_placement_padding -global -left $place_pad_sites -right $place_pad_sites

# ---------------------------------------------------------------
# Clock tree held
# ---------------------------------------------------------------

# Every clock net and every buffer or inverter that drives one is marked
# dont_touch while the repairs run. Clock gates and registers stay free,
# since a hold or slew buffer on their data pins needs them so, and the
# kit's clock gates and scan flops are dont_use and cannot be resized.
set clock_nets_held {}
set clock_cells_held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lappend clock_nets_held $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal] && ![$master isBlock] && ![$master isSequential]
            && ![string match ICG* [$master getName]]} {
            lappend clock_cells_held $inst
        }
    }
}
set newly_held {}
foreach object [concat $clock_nets_held $clock_cells_held] {
    if {![$object isDoNotTouch]} {
        $object setDoNotTouch 1
        lappend newly_held $object
    }
}
utl::info FLW 80 "[llength $clock_nets_held] clock nets and [llength $clock_cells_held] clock cells held"

# A cell's footprint: its master without the threshold flavor, which the
# kit's libraries draw alike but for the implant layers, so that a change
# of flavor is no change for legalization or for the clock tree's image.
# The global router's incremental mode still takes the nets of such a
# cell as changed and routes them again.
proc footprint {inst} {
    return [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}]
}

# Pins, cells and places of the clock nets, to be compared after each round
proc clock_tree_image {} {
    global clock_nets_held
    set image {}
    foreach net $clock_nets_held {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint $inst] \
                [$inst getLocation] [$inst getOrient]]
        }
        lappend image [$net getName] [lsort $pins]
    }
    return $image
}
set clock_tree_before [clock_tree_image]

# Size of each clock net's wire encoding, which changes when it is rerouted
proc clock_wire_sizes {} {
    global clock_nets_held
    set sizes {}
    foreach net $clock_nets_held {
        set wire [$net getWire]
        lappend sizes [expr {$wire eq "NULL" ? {0 0} : [list [$wire length] [$wire count]]}]
    }
    return $sizes
}
set clock_wires_before [clock_wire_sizes]

# ---------------------------------------------------------------
# Figures on extracted parasitics
# ---------------------------------------------------------------

# Extraction drops the router's patches from the wires that it reads, and
# the router would then have to make them all again. The database is
# therefore extracted in a session of its own, from its file, and this
# session reads the result for every corner. The estimator then takes
# placement as its source, so that a net that a repair creates or changes
# gets an estimate while every other net keeps its extraction.
proc extracted_figures {db_file} {
    global build_dir corners platform_dir prefix
    set script $build_dir/5_eco.extract.tcl
    set stream [open $script w]
    puts $stream "read_db $db_file"
    puts $stream "define_process_corner -ext_model_index 0 X"
    puts $stream "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
    puts $stream "write_spef $build_dir/5_eco.spef"
    close $stream
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $script >& $prefix.extract.log
    foreach corner $corners {
        read_spef -corner $corner $build_dir/5_eco.spef
    }
    file delete $script $build_dir/5_eco.spef
    est::set_parasitics_src placement

    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set clock_pins [clock_slew_violators]
    set slew_pins [slew_violators]
    if {[llength $slew_pins] != $slew} {
        utl::warn FLW 85 "[llength $slew_pins] of $slew pins over the transition limit read from the report"
    }
    read_sdc $::env(SETUP_SDC_FILE)
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    read_sdc $::env(SDC_FILE)
    set hold [sta::worst_slack -min]
    return [dict create slew $slew capacitance $capacitance wns $wns tns $tns hold $hold \
        slew_pins $slew_pins clock_slew [llength $clock_pins] clock_pins $clock_pins]
}

# Names of the pins over their transition limit
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Clock-tree pins over the level's clock slew target, at the worst corner,
# as {net pin slew} lists; none while the target is 0
proc clock_slew_violators {} {
    global clock_nets_held eco_clock_slew_target_ps
    set pins {}
    if {$eco_clock_slew_target_ps <= 0} {
        return $pins
    }
    foreach net $clock_nets_held {
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
            set slew [get_property $pin slew_max]
            if {$slew > $eco_clock_slew_target_ps} {
                lappend pins [list [$net getName] [get_full_name $pin] $slew]
            }
        }
    }
    return $pins
}

proc figures_line {label figures} {
    dict with figures {
        return [format "%-8s slew %5d  cap %4d  wns %8.1f  tns %10.1f  hold %8.1f  clock slew %3d" \
            $label $slew $capacitance $wns $tns $hold $clock_slew]
    }
}

proc clean {figures} {
    global eco_setup_target_ps
    dict with figures {
        return [expr {$slew == 0 && $capacitance == 0 && $wns >= $eco_setup_target_ps && $hold >= 0 &&
                      $clock_slew == 0}]
    }
}

# A round counts when it brought any of slew, setup or hold on
proc improved {before after} {
    global eco_min_gain_ps
    return [expr {[dict get $after slew] < [dict get $before slew] ||
                  [dict get $after clock_slew] < [dict get $before clock_slew] ||
                  [dict get $after capacitance] < [dict get $before capacitance] ||
                  [dict get $after wns] >= [dict get $before wns] + $eco_min_gain_ps ||
                  [dict get $after hold] >= [dict get $before hold] + $eco_min_gain_ps}]
}

set first [extracted_figures $build_dir/5_route.odb]
set cells_first [llength [$block getInsts]]
utl::info FLW 81 [figures_line routed $first]

# ---------------------------------------------------------------
# Fill
# ---------------------------------------------------------------

# Fill would keep the repair's new cells out, so it is removed for the
# rounds and placed again after them
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        incr fill_count
    }
}
if {$fill_count} {
    remove_fillers
}

# ---------------------------------------------------------------
# Detailed routing with the access trap
# ---------------------------------------------------------------

# DRT-1231 (a pin without access point) can stop the router on nets that
# the ECO never touched. Their wires are removed and the router run again.
proc route_details {} {
    global prefix route_end_iteration eco_route_retries block
    for {set attempt 0} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $prefix.drc.rpt -droute_end_iter $route_end_iteration -verbose 1
        } message]
        set route_log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![string match *DRT-1231* "$route_log $message"] || $attempt >= $eco_route_retries} {
            error $message
        }
        set names {}
        foreach line [regexp -all -inline -line {^.*DRT-1231.*$} "$route_log\n$message"] {
            if {[regexp {net (\S+?)\.?$} $line -> name]} {
                lappend names $name
            } elseif {[regexp {[Pp]in (\S+)} $line -> pin_name]} {
                set iterm [$block findITerm $pin_name]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend names [[$iterm getNet] getName]
                }
            }
        }
        set names [lsort -unique $names]
        if {![llength $names]} {
            error "DRT-1231 named no net that could be found: $message"
        }
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        utl::warn FLW 82 "DRT-1231 on [llength $names] nets, unrouted and routed again"
    }
}

# ---------------------------------------------------------------
# Repair of the pins that extraction found over the transition limit
# ---------------------------------------------------------------

# Design repair judges a net on its estimate, which can stay under the
# limit where the routed net is over it: on run R29's top a scan-enable
# net from a BUFx16f reached a clock gate's enable 47 um away at 85.3 ps,
# and the round's repair left it. Each net with a pin over the limit on
# extraction is therefore repaired by rule: its violating loads far from
# the driver go to a new buffer halfway to them, on a free site, and a
# buffer or inverter driving near loads is sized up a step.
proc site_free {x y} {
    global block eco_row_boxes eco_macro_boxes
    if {![info exists eco_row_boxes]} {
        set eco_row_boxes {}
        set eco_macro_boxes {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            lappend eco_row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend eco_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set margin [ord::microns_to_dbu 1.0]
    foreach box $eco_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
            return 0
        }
    }
    foreach box $eco_row_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc iterm_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Next drive strength of a buffer or inverter in its family and threshold
proc size_step {master_name} {
    foreach ladder {{BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
                    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}} {
        if {![regexp {^([A-Za-z0-9]+)(_ASAP7_.*)$} $master_name -> base suffix]} {
            return ""
        }
        set index [lsearch -exact $ladder $base]
        if {$index >= 0 && $index < [llength $ladder] - 1} {
            return [lindex $ladder [expr {$index + 1}]]$suffix
        }
    }
    return ""
}

set eco_slew_count 0
proc repair_extracted_slew {pin_names} {
    global block eco_slew_split_um eco_slew_group_um eco_slew_buffer_cell eco_slew_count
    set nets [dict create]
    foreach name $pin_names {
        set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::warn FLW 86 "pin $name over the transition limit is not an instance pin on a net"
            continue
        }
        dict lappend nets [[$iterm getNet] getName] $iterm
    }
    set buffered 0
    set sized 0
    set flavored 0
    dict for {net_name iterms} $nets {
        set net [$block findNet $net_name]
        set output [$net getFirstOutput]
        if {$output eq "NULL" || [$net isDoNotTouch] || [[$output getInst] isDoNotTouch]} {
            utl::warn FLW 87 "net $net_name over the transition limit has no driver that may change"
            continue
        }
        set driver [$output getInst]
        set origin [iterm_centre $output]
        set far ""
        set far_distance -1
        foreach iterm $iterms {
            if {[$iterm isInputSignal]} {
                set d [distance $origin [iterm_centre $iterm]]
                if {$d > $far_distance} {
                    set far $iterm
                    set far_distance $d
                }
            }
        }
        set site {}
        if {$far ne "" && $far_distance > [ord::microns_to_dbu $eco_slew_split_um]} {
            set target [iterm_centre $far]
            foreach fraction {0.5 0.4 0.6 0.3 0.7} {
                set x [expr {round([lindex $origin 0] + $fraction * ([lindex $target 0] - [lindex $origin 0]))}]
                set y [expr {round([lindex $origin 1] + $fraction * ([lindex $target 1] - [lindex $origin 1]))}]
                if {[site_free $x $y]} {
                    set site [list $x $y]
                    break
                }
            }
        }
        if {[llength $site]} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] &&
                    [distance $target [iterm_centre $iterm]] <= [ord::microns_to_dbu $eco_slew_group_um]} {
                    lappend loads $iterm
                }
            }
            while {[$block findInst eco_slew_$eco_slew_count] ne "NULL" ||
                   [$block findNet eco_slew_${eco_slew_count}_net] ne "NULL"} {
                incr eco_slew_count
            }
            set name eco_slew_$eco_slew_count
            incr eco_slew_count
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_slew_buffer_cell] $name]
            set width [[$buffer getMaster] getWidth]
            $buffer setLocation [expr {[lindex $site 0] - $width / 2}] [lindex $site 1]
            $buffer setPlacementStatus PLACED
            set far_net [odb::dbNet_create $block ${name}_net]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $far_net
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $far_net
            incr buffered
            continue
        }
        set master_name [[$driver getMaster] getName]
        set step [size_step $master_name]
        set master [expr {$step eq "" ? "NULL" : [[ord::get_db] findMaster $step]}]
        if {$master ne "NULL"} {
            $driver swapMaster $master
            incr sized
            continue
        }
        # A driver at the top of its ladder goes to the next faster flavor
        # of the same size, which keeps its place (run R34: a BUFx16f at
        # RVT left 8 scan-enable pins at up to 78.1 ps; at SLVT, 69.9 ps)
        set faster [faster_flavor $master_name]
        set master [expr {$faster eq "" ? "NULL" : [[ord::get_db] findMaster $faster]}]
        if {[regexp {^(BUF|INV)} $master_name] && $master ne "NULL"} {
            $driver swapMaster $master
            incr flavored
        } else {
            utl::warn FLW 88 "net $net_name over the transition limit: no buffer site, no larger driver and no faster flavor"
        }
    }
    utl::info FLW 89 "pins over the transition limit on extraction: $buffered nets buffered, $sized drivers sized up, $flavored drivers to a faster flavor"
}

# ---------------------------------------------------------------
# Clock slew by threshold flavor
# ---------------------------------------------------------------

# The clock tree stays as placed in the rounds, so a clock-tree pin over
# the level's clock slew target (at the worst corner) has the buffer or
# inverter that drives its net taken to the next faster flavor of the same
# size (RVT, LVT, SLVT). The kit draws the flavors alike but for the
# implant layers, so the cell keeps its place. The global router's
# incremental mode takes the cell's nets as changed, and the round routes
# them again: in run R32 the five drivers' nine clock nets, among them a
# wide net, which was then routed with its rule instead of being held.
proc faster_flavor {master_name} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master_name]} {
            return [string range $master_name 0 end-[string length $from]]$to
        }
    }
    return ""
}

proc repair_clock_slew {pins} {
    global block
    set drivers {}
    foreach item $pins {
        lassign $item net_name pin_name slew
        utl::info FLW 95 [format "clock-tree pin %s at %.1f ps" $pin_name $slew]
        set output [[$block findNet $net_name] getFirstOutput]
        if {$output ne "NULL" && [[$output getInst] getName] ni $drivers} {
            lappend drivers [[$output getInst] getName]
        }
    }
    set swapped 0
    foreach name $drivers {
        set inst [$block findInst $name]
        set master_name [[$inst getMaster] getName]
        set faster [faster_flavor $master_name]
        set master [expr {$faster eq "" ? "NULL" : [[ord::get_db] findMaster $faster]}]
        if {![regexp {^(BUF|INV)} $master_name] || $master eq "NULL"} {
            utl::warn FLW 93 "clock driver $name ($master_name) has no faster flavor"
            continue
        }
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch $held
        incr swapped
    }
    utl::info FLW 94 "clock-tree pins over the clock slew target: [llength $pins], $swapped drivers to a faster flavor"
}

# ---------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------

set figures $first
set rounds 0
set stop_reason "clean"
set round_lines [list [figures_line routed $first]]
while {![clean $figures]} {
    if {$rounds >= $eco_max_rounds} {
        set stop_reason "round limit"
        break
    }
    if {[clock seconds] - $start_time > 60 * $eco_time_limit_min} {
        set stop_reason "time limit"
        break
    }

    # Cells and pins of every net before the round
    set masters [dict create]
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [footprint $inst]
        dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    }
    set net_pins [dict create]
    foreach net [$block getNets] {
        dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }

    # Each repair runs only for a class that fails. With every repair in
    # each round, a round on run R21b's top added 603 hold buffers where
    # hold was met, and the router did not finish clean (run R21c).
    global_route -start_incremental {*}$congestion_flag
    if {$rounds < $eco_design_repair_rounds &&
        ([dict get $figures slew] || [dict get $figures capacitance])} {
        repair_design -slew_margin $eco_slew_margin_pct
    }
    if {[llength [dict get $figures slew_pins]]} {
        repair_extracted_slew [dict get $figures slew_pins]
    }
    if {[dict get $figures clock_slew]} {
        repair_clock_slew [dict get $figures clock_pins]
    }

    # Buffer removal stops incremental global routing on a routed
    # database with GRT-0703 (no segment at the pin position), so setup
    # repair keeps the existing buffers.
    if {[dict get $figures wns] < $eco_setup_target_ps} {
        read_sdc $::env(SETUP_SDC_FILE)
        repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 \
            -max_passes $eco_setup_passes -skip_buffer_removal
        read_sdc $::env(SDC_FILE)
    }
    if {[dict get $figures hold] < 0} {
        repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $eco_hold_buffer_pct
    }

    # Only new and resized cells move in legalization
    set changed_cells 0
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [footprint $inst]} {
            incr changed_cells
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Wires of nets with new, lost, resized or moved pins
    set unrouted 0
    foreach net [$block getNets] {
        set name [$net getName]
        set changed [expr {![dict exists $net_pins $name] ||
            [dict get $net_pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
        foreach iterm [$net getITerms] {
            if {$changed} {
                break
            }
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            set changed [expr {[dict get $masters $inst_name] ne [footprint $inst] ||
                [dict get $places $inst_name] ne [list [$inst getLocation] [$inst getOrient]]}]
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }

    if {[clock_tree_image] ne $clock_tree_before} {
        utl::error FLW 83 "round [expr {$rounds + 1}] changed a clock net's pins, cells or places"
    }

    global_route -end_incremental -congestion_report_file $prefix.congestion.rpt -verbose {*}$congestion_flag
    set held [hold_wide_nets]
    route_details
    release_wide_nets $held

    incr rounds
    set previous $figures
    write_db $build_dir/5_eco.round.odb
    set figures [extracted_figures $build_dir/5_eco.round.odb]
    file delete $build_dir/5_eco.round.odb
    set line [figures_line "round $rounds" $figures]
    lappend round_lines [format "%s  cells %5d  unrouted %5d  at %4d s" $line $changed_cells $unrouted \
        [expr {[clock seconds] - $start_time}]]
    utl::info FLW 84 [lindex $round_lines end]
    if {![improved $previous $figures]} {
        set stop_reason "no gain"
        break
    }
}

# ---------------------------------------------------------------
# Setup by flavor
# ---------------------------------------------------------------

# Setup repair can stop short on a path that it no longer shortens: the
# clock gate enable of u_ingest.u_skid.u_gate_entry1 stayed at -2.3 ps
# after both rounds of run R36. The cells on the worst paths then go to
# the next faster flavor of their size, a step a pass. The flavors are
# drawn alike, so no wire moves and the last extraction stays valid. A
# pass that leaves hold worse than it found it below zero is taken back.
proc path_cells {path_end} {
    global block
    set cells {}
    foreach pin [[$path_end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
            continue
        }
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG|DLL|DHL|ASYNC)} $master_name] || [faster_flavor $master_name] eq ""} {
            continue
        }
        dict set cells [$inst getName] $inst
    }
    return [dict values $cells]
}

proc repair_setup_by_flavor {} {
    global eco_setup_target_ps eco_flavor_paths eco_flavor_passes
    set db [ord::get_db]
    set swapped 0
    for {set pass 0} {$pass < $eco_flavor_passes} {incr pass} {
        read_sdc $::env(SETUP_SDC_FILE)
        set wns [sta::worst_slack -max]
        if {$wns >= $eco_setup_target_ps} {
            break
        }
        set step [dict create]
        foreach path_end [find_timing_paths -path_delay max -group_path_count $eco_flavor_paths \
                              -endpoint_path_count 1 -slack_max $eco_setup_target_ps] {
            foreach inst [path_cells $path_end] {
                dict set step [$inst getName] $inst
            }
        }
        read_sdc $::env(SDC_FILE)
        set hold_before [sta::worst_slack -min]
        if {![dict size $step]} {
            break
        }
        set undo {}
        dict for {name inst} $step {
            set master [$inst getMaster]
            lappend undo [list $inst $master]
            $inst swapMaster [$db findMaster [faster_flavor [$master getName]]]
        }
        set hold [sta::worst_slack -min]
        read_sdc $::env(SETUP_SDC_FILE)
        set wns_after [sta::worst_slack -max]
        read_sdc $::env(SDC_FILE)
        if {$hold < min(0.0, $hold_before)} {
            foreach item $undo {
                lassign $item inst master
                $inst swapMaster $master
            }
            utl::warn FLW 106 [format "flavor pass %d taken back: hold %.1f ps" [expr {$pass + 1}] $hold]
            break
        }
        incr swapped [dict size $step]
        utl::info FLW 107 [format "flavor pass %d: %d cells faster, setup %.1f to %.1f ps, hold %.1f ps" \
            [expr {$pass + 1}] [dict size $step] $wns $wns_after $hold]
    }
    return $swapped
}

set flavor_cells 0
if {[dict get $figures wns] < $eco_setup_target_ps} {
    set flavor_cells [repair_setup_by_flavor]
    read_sdc $::env(SETUP_SDC_FILE)
    dict set figures wns [sta::worst_slack -max]
    dict set figures tns [sta::total_negative_slack -max]
    read_sdc $::env(SDC_FILE)
    dict set figures hold [sta::worst_slack -min]
    lappend round_lines [format "%s  cells %5d  by flavor" [figures_line flavor $figures] $flavor_cells]
    utl::info FLW 84 [lindex $round_lines end]
}

# ---------------------------------------------------------------
# Fill again, supplies and database
# ---------------------------------------------------------------

if {$fill_count} {
    filler_placement $fill_cells
}
check_placement -verbose -report_file_name $prefix.check_placement.rpt

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

foreach object $newly_held {
    $object setDoNotTouch 0
}

write_stage_db $build_dir/5_eco.odb

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

set drc_count 0
if {$rounds && [file exists $prefix.drc.rpt]} {
    set stream [open $prefix.drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}

# The router may still move clock wires that are in its way
set clock_wires_moved 0
foreach before $clock_wires_before after [clock_wire_sizes] {
    incr clock_wires_moved [expr {$before ne $after}]
}

read_sdc $::env(SETUP_SDC_FILE)
report_checks -path_delay max -group_path_count $path_report_count \
    -fields {slew capacitance fanout} -digits 1 > $prefix.setup_ss.txt
read_sdc $::env(SDC_FILE)
report_checks -path_delay min -group_path_count $path_report_count \
    -fields {slew capacitance fanout} -digits 1 > $prefix.hold.txt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $prefix.electrical.txt

set stream [open $prefix.rounds.txt w]
puts $stream [join $round_lines \n]
close $stream

set stream [open $prefix.summary.txt w]
foreach {stage values} [list routed $first eco $figures] {
    dict with values {
        puts $stream [format "%-24s %10d" ${stage}_slew_violations $slew]
        puts $stream [format "%-24s %10d" ${stage}_cap_violations $capacitance]
        puts $stream [format "%-24s %10.1f" ${stage}_wns_ss_ps $wns]
        puts $stream [format "%-24s %10.1f" ${stage}_tns_ss_ps $tns]
        puts $stream [format "%-24s %10.1f" ${stage}_hold_ps $hold]
        puts $stream [format "%-24s %10d" ${stage}_clock_slew_pins $clock_slew]
    }
}
puts $stream [format "%-24s %10d" rounds $rounds]
puts $stream [format "%-24s %10s" stop_reason [string map {" " _} $stop_reason]]
puts $stream [format "%-24s %10d" cells_added [expr {[llength [$block getInsts]] - $cells_first}]]
puts $stream [format "%-24s %10d" fill_cells_replaced $fill_count]
puts $stream [format "%-24s %10d" flavor_cells $flavor_cells]
puts $stream [format "%-24s %10d" clock_wires_moved $clock_wires_moved]
puts $stream [format "%-24s %10d" drc_violations $drc_count]
puts $stream [format "%-24s %10d" run_time_s [expr {[clock seconds] - $start_time}]]
close $stream
