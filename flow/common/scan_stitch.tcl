# ---------------------------------------------------------------
# scan_stitch.tcl              Scan chains stitched by location
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/settings_place.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/scan.tcl
if {![info exists scan_enable_port]} {
    set scan_enable_port scan_en
}

read_db $build_dir/3_place.odb
source $flow_dir/common/timing.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------
# Scan flops by clock
# ---------------------------------------------------------------

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of_iterm {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port that reaches a clock pin through gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set inputs {}
            foreach it [$inst getITerms] {
                if {[$it isInputSignal]} {
                    lappend inputs $it
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set input [lindex $inputs 0]
        }
        set net [$input getNet]
    }
    return ""
}

proc input_iterms {net} {
    set inputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Register inputs that a net reaches through at most a few combinational
# cells: the mapping puts an inverter behind a flop that has only QN, and
# a synchronous clear puts a gate ahead of the second stage
proc sequential_loads {net {depth 3}} {
    set loads {}
    foreach iterm [input_iterms $net] {
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$inst findITerm CLK] eq "NULL" && $depth > 0} {
            if {[$output getNet] ne "NULL"} {
                lappend loads {*}[sequential_loads [$output getNet] [expr {$depth - 1}]]
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc input_iterms_of {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc output_iterm {flop} {
    foreach pin {QN Q} {
        set iterm [$flop findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    utl::error FLW 30 "[$flop getName] has no flop output"
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}

set chain_clocks [lsort -unique [lmap chain $scan_chains {lindex $chain 2}]]
foreach clock [dict keys $domains] {
    if {$clock ni $chain_clocks} {
        utl::error FLW 31 "[llength [dict get $domains $clock]] scan flops on clock '$clock' have no chain"
    }
}

# ---------------------------------------------------------------
# Synchronizers
# ---------------------------------------------------------------

# A first stage and the second stage that it feeds travel as one unit,
# so that a chain never ends on a first stage and the first stage still
# feeds only its second stage.
set second_stages {}
set unit_of [dict create]
foreach clock [dict keys $domains] {
    foreach flop [dict get $domains $clock] {
        set name [$flop getName]
        set first 0
        foreach pattern $scan_sync_first_stages {
            if {[string match $pattern $name]} {
                set first 1
            }
        }
        if {!$first} {
            continue
        }
        set loads [sequential_loads [[output_iterm $flop] getNet]]
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
            utl::error FLW 32 "synchronizer first stage $name feeds more than one flop input"
        }
        set second [[lindex $loads 0] getInst]
        dict set unit_of $name [list $flop $second]
        lappend second_stages [$second getName]
    }
}

# ---------------------------------------------------------------
# Chains
# ---------------------------------------------------------------

# Units of one clock are split west to east into the chains of that
# clock, with equal flop counts, and each chain is walked from its scan
# input to the nearest free unit until none is left.
proc walk {units start} {
    set order {}
    set here $start
    while {[llength $units]} {
        set best 0
        set best_distance inf
        set index 0
        foreach unit $units {
            lassign [inst_centre [lindex $unit 0]] x y
            set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lappend order {*}$unit
        set here [inst_centre [lindex $unit end]]
    }
    return $order
}

set chain_orders {}
foreach clock $chain_clocks {
    set units {}
    foreach flop [dict get $domains $clock] {
        set name [$flop getName]
        if {$name in $second_stages} {
            continue
        }
        set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : [list $flop]}]
        lappend units [list [lindex [inst_centre $flop] 0] $unit]
    }
    set units [lsort -integer -index 0 $units]
    set total [llength [dict get $domains $clock]]

    set indices {}
    set index 0
    foreach chain $scan_chains {
        if {[lindex $chain 2] eq $clock} {
            lappend indices $index
        }
        incr index
    }
    set share 0
    set count 0
    set position 0
    foreach index $indices {
        incr share
        set limit [expr {round(double($share) * $total / [llength $indices])}]
        set members {}
        while {$position < [llength $units] && $count < $limit} {
            set unit [lindex $units $position 1]
            lappend members $unit
            incr count [llength $unit]
            incr position
        }
        # The unit nearest the scan output closes the chain, so that the
        # path from the last flop to the port stays short in mode func;
        # the walk from the scan input takes the rest.
        lassign [port_centre [lindex $scan_chains $index 1]] out_x out_y
        set last 0
        set last_distance inf
        set member_index 0
        foreach unit $members {
            lassign [inst_centre [lindex $unit end]] x y
            set distance [expr {abs($x - $out_x) + abs($y - $out_y)}]
            if {$distance < $last_distance} {
                set last $member_index
                set last_distance $distance
            }
            incr member_index
        }
        set closing [lindex $members $last]
        set members [lreplace $members $last $last]
        set start [port_centre [lindex $scan_chains $index 0]]
        dict set chain_orders $index [concat [walk $members $start] $closing]
    }
}

# ---------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------

# Scan ports get the buffer that buffer_ports gave the other ports, at
# the core's edge nearest the pin
set port_buffer_cell BUFx2_ASAP7_75t_L
set port_buffer [$db findMaster $port_buffer_cell]
set core_box [$block getCoreArea]

proc port_buffer {name port} {
    global block port_buffer core_box
    lassign [port_centre $port] x y
    set top [expr {[$core_box yMax] - [$port_buffer getHeight]}]
    set right [expr {[$core_box xMax] - [$port_buffer getWidth]}]
    set x [expr {min(max($x, [$core_box xMin]), $right)}]
    set y [expr {min(max($y, [$core_box yMin]), $top)}]
    set buffer [odb::dbInst_create $block $port_buffer $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set tie_cells {}
set report_rows {}
set order_lines {}
foreach index [lsort -integer [dict keys $chain_orders]] {
    lassign [lindex $scan_chains $index] scan_in scan_out clock
    set flops [dict get $chain_orders $index]
    set tag [regsub -all {\W} $scan_in {}]

    # Scan input through a buffer of its own into the first flop
    set in_buffer [port_buffer ${tag}_buffer $scan_in]
    [$in_buffer findITerm A] connect [[$block findBTerm $scan_in] getNet]
    set link [odb::dbNet_create $block ${tag}_chain]
    [$in_buffer findITerm Y] connect $link

    set inversions 0
    set length 0
    set here [port_centre $scan_in]
    set position 0
    foreach flop $flops {
        set si [$flop findITerm SI]
        set old [$si getNet]
        if {$old ne "NULL"} {
            set driver [$old getFirstOutput]
            if {$driver ne "NULL"} {
                lappend tie_cells [$driver getInst]
            }
            $si disconnect
        }
        $si connect $link
        set centre [inst_centre $flop]
        set length [expr {$length + abs([lindex $centre 0] - [lindex $here 0]) +
                          abs([lindex $centre 1] - [lindex $here 1])}]
        set here $centre

        set output [output_iterm $flop]
        if {[[$output getMTerm] getName] eq "QN"} {
            incr inversions
        }
        set link [$output getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block [$flop getName]_scan]
            $output connect $link
        }
        lappend order_lines [format "%-4d %6d  %s" $index $position [$flop getName]]
        incr position
    }

    # Last flop through a buffer of its own to the scan output, whose
    # tie cell goes
    set out_net [[$block findBTerm $scan_out] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend tie_cells [$iterm getInst]
            $iterm disconnect
        }
    }
    set out_buffer [port_buffer [regsub -all {\W} $scan_out {}]_buffer $scan_out]
    [$out_buffer findITerm A] connect $link
    [$out_buffer findITerm Y] connect $out_net
    set length [expr {$length + abs([lindex [port_centre $scan_out] 0] - [lindex $here 0]) +
                      abs([lindex [port_centre $scan_out] 1] - [lindex $here 1])}]

    lappend report_rows [format "%-6d %-12s %-12s %-6s %6d %11d %10s %9.1f" $index $scan_in $scan_out \
        $clock [llength $flops] $inversions [expr {$inversions % 2 ? "yes" : "no"}] \
        [ord::dbu_to_microns $length]]
}

# Tie cells that now drive nothing
set ties_removed 0
foreach tie [lsort -unique $tie_cells] {
    if {![string match TIE* [[$tie getMaster] getName]]} {
        continue
    }
    set output [$tie findITerm L]
    if {$output eq "NULL"} {
        set output [$tie findITerm H]
    }
    set net [$output getNet]
    if {$net ne "NULL"} {
        if {[llength [input_iterms $net]] || [llength [$net getBTerms]]} {
            continue
        }
        odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $tie
    incr ties_removed
}
utl::info FLW 33 "$ties_removed tie cells removed"

# ---------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------

# The scan enable reaches every scan flop and clock gate. Left to
# repair_design, its thousands of loads became one chain of a hundred
# and fifty buffers, so it gets a tree by position first: the loads are
# split in halves along the longer side until a group fits one leaf
# buffer, and every level of the tree takes up to four groups.
set scan_enable_leaf   20
set scan_enable_cell   BUFx6f_ASAP7_75t_L
set scan_enable_count  0

proc split_by_position {loads parts} {
    if {$parts <= 1 || [llength $loads] < 2} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    set first_parts [expr {$parts / 2}]
    return [concat [split_by_position [lrange $sorted 0 [expr {$half - 1}]] $first_parts] \
                   [split_by_position [lrange $sorted $half end] [expr {$parts - $first_parts}]]]
}

proc grow_fanout_tree {source loads} {
    global block db scan_enable_leaf scan_enable_cell scan_enable_count
    if {[llength $loads] <= $scan_enable_leaf} {
        foreach load $loads {
            [lindex $load 2] connect $source
        }
        return
    }
    set groups [expr {min(4, int(ceil(double([llength $loads]) / $scan_enable_leaf)))}]
    foreach group [split_by_position $loads $groups] {
        set x 0
        set y 0
        foreach load $group {
            incr x [lindex $load 0]
            incr y [lindex $load 1]
        }
        set name scan_enable_tree_$scan_enable_count
        incr scan_enable_count
        set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_cell] $name]
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        grow_fanout_tree $net $group
    }
}

set enable_net [[$block findBTerm $scan_enable_port] getNet]
set enable_loads [input_iterms $enable_net]
if {[llength $enable_loads] == 1} {
    set buffer [[lindex $enable_loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
        set enable_net [[$buffer findITerm Y] getNet]
    }
}
set loads {}
foreach iterm [input_iterms $enable_net] {
    lassign [centre_of_iterm $iterm] x y
    lappend loads [list $x $y $iterm]
    $iterm disconnect
}
grow_fanout_tree $enable_net $loads
utl::info FLW 34 "scan enable: [llength $loads] loads, $scan_enable_count tree buffers"

# Repeaters of the level's own on the chains and the enable tree
if {[file exists $flow_dir/$level/repeaters.tcl]} {
    source $flow_dir/$level/repeaters.tcl
}

estimate_parasitics -placement
repair_design

set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
detailed_placement
optimize_mirroring
estimate_parasitics -placement

set prefix $build_dir/reports/3_scan
check_placement -verbose -report_file_name $prefix.check_placement.rpt

write_stage_db $build_dir/3_scan.odb

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

set stream [open $build_dir/reports/scan_chains.txt w]
puts $stream [format "%-6s %-12s %-12s %-6s %6s %11s %10s %9s" \
    chain scan_in scan_out clock flops inversions inverting link_um]
puts $stream [join $report_rows \n]
close $stream

set stream [open $build_dir/reports/scan_order.txt w]
puts $stream [format "%-4s %6s  %s" chain index flop]
puts $stream [join $order_lines \n]
close $stream

report_checks -path_delay max -group_path_count $path_report_count \
    -fields {slew capacitance fanout} -digits 1 > $prefix.setup_ss.txt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

set ::rsmp_corner FF
source $::env(LONGLIFE_TCL)
set hold [sta::worst_slack -min -scene ff]
set hold_tns [sta::total_negative_slack -min -scene ff]

set stream [open $prefix.summary.txt w]
puts $stream [format "%-24s %10.1f" setup_wns_ss_ps $wns]
puts $stream [format "%-24s %10.1f" setup_tns_ss_ps $tns]
puts $stream [format "%-24s %10.1f" hold_wns_ps $hold]
puts $stream [format "%-24s %10.1f" hold_tns_ps $hold_tns]
puts $stream [format "%-24s %10d" chains [dict size $chain_orders]]
puts $stream [format "%-24s %10d" ties_removed $ties_removed]
puts $stream [format "%-24s %10d" instances [llength [$block getInsts]]]
close $stream
