# ---------------------------------------------------------------
# cts.tcl                      Clock tree and repair after it
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/settings_place.tcl
source $flow_dir/common/settings_cts.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/common/clock_nets.tcl

read_db $build_dir/3_scan.odb
source $flow_dir/common/timing.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# The platform estimates clock wires at 51 ohm/um, the trunk's layer has
# a third of that
set trunk_layers $::rsmp_trunk_layers($level)
set_wire_rc -clock -layer [lindex $trunk_layers 0]

proc new_cell {master name x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Nets of the tree are typed as clocks when they are made. The parasitic
# estimate gives a signal net the platform's signal resistance, about
# three times the trunk layer's: run R14 balanced its branches on that and
# came out 60 ps early at every branch from the hub, against the north
# hub's delay chains, once routed.
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register and macro clock pins below a clock net
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set output [clock_output [$iterm getInst]]
            if {$output eq "NULL"} {
                lappend sinks $iterm
            } elseif {[$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $sinks
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# ---------------------------------------------------------------
# Macro clock pins off the tree
# ---------------------------------------------------------------

# Memories' clock pins and hardened blocks' clock pins are kept apart:
# a block's pin must be reached earlier by the block's own latency. A
# memory clock behind its own clock gate stays on the gate's net, whose
# subtree the tree builder makes like any gated branch's.
proc gated_net {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [[$driver getInst] findITerm GCLK] ne "NULL"}]
}

set macro_pins {}
set block_pins {}
foreach macro [block_macros] {
    set hardened [expr {[[$macro getMaster] getName] in [hardened_blocks]}]
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL" &&
            ![gated_net [$iterm getNet]]} {
            if {$hardened} {
                lappend block_pins $iterm
            } else {
                lappend macro_pins $iterm
            }
            $iterm disconnect
        }
    }
}

# A hardened block's mean register clock arrival, as its views stage
# measured it at SS
set block_latency_ps 0.0
if {[llength $block_pins]} {
    if {![info exists ::env(BLOCK_LATENCY)] || ![file exists $::env(BLOCK_LATENCY)]} {
        utl::error FLW 42 "hardened blocks have clock pins, but BLOCK_LATENCY names no latency file"
    }
    set stream [open $::env(BLOCK_LATENCY)]
    set text [read $stream]
    close $stream
    if {![regexp -line {^clock_latency_mean_ps\s+([\d.]+)\s*$} $text -> block_latency_ps]} {
        utl::error FLW 43 "no clock_latency_mean_ps line in $::env(BLOCK_LATENCY)"
    }
    utl::info FLW 44 "hardened blocks' mean register clock arrival: $block_latency_ps ps"
}

# ---------------------------------------------------------------
# Root, trunk and branches
# ---------------------------------------------------------------

source $flow_dir/$level/cts.tcl

set port_net [[$block findBTerm $clock_port] getNet]
set port_sinks [$port_net getITerms]
foreach iterm $port_sinks {
    $iterm disconnect
}

# A buffer at each end of the trunk, so that the branches see a sharp edge
set root [new_cell $clock_root_cell clk_root $root_x $root_y]
set hub [new_cell $clock_root_cell clk_hub $hub_x [expr {$hub_y - [ord::microns_to_dbu 0.27]}]]
set trunk [new_net clk_trunk]
set hub_net [new_net clk_hub_net]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $trunk
[$hub findITerm Y] connect $hub_net

# A level whose floorplan has room halfway along the trunk puts a repeater
# there (trunk_repeater_at)
if {[info exists trunk_repeater_at]} {
    set trunk_repeater [new_cell $clock_root_cell clk_trunk_repeater {*}$trunk_repeater_at]
    set trunk_south [new_net clk_trunk_south]
    [$trunk_repeater findITerm A] connect $trunk
    [$trunk_repeater findITerm Y] connect $trunk_south
    [$hub findITerm A] connect $trunk_south
} else {
    [$hub findITerm A] connect $trunk
}

# Each clock gate gets a branch of its own, the ungated registers one and
# the macros one, each driven by a buffer at the hub
#
# With hardened blocks, the own branches hang from an own hub buffer,
# whose input later gets the shared delay that brings the own registers
# level with the blocks' registers.
set branch_buffer [dict create]
set branch_chain  [dict create]
set branch_source [dict create]
set branch_offset [dict create]
set branch_places [dict create]
proc add_branch {name {source {}} {offset 0.0} {centre {}}} {
    global block hub_net own_hub_net clock_branch_cell hub_x hub_y branch_buffer branch_chain
    global branch_source branch_offset
    if {$source eq {}} {
        set source [own_hub_net_for [dict size $branch_buffer]]
    }
    global branch_places
    if {![llength $centre]} {
        set centre [list $hub_x $hub_y]
    }
    set index [expr {[dict exists $branch_places $centre] ? [dict get $branch_places $centre] : 0}]
    dict set branch_places $centre [expr {$index + 1}]
    set x [expr {[lindex $centre 0] + ($index % 4 - 2) * [ord::microns_to_dbu 1.5]}]
    set y [expr {[lindex $centre 1] + ($index / 4) * [ord::microns_to_dbu 0.27] * ([lindex $centre 1] > $hub_y ? -1 : 1)}]
    set buffer [new_cell $clock_branch_cell clk_branch_$name $x $y]
    set net [new_net clk_$name]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    dict set branch_buffer $name $buffer
    dict set branch_chain $name {}
    dict set branch_source $name $source
    dict set branch_offset $name $offset
    return $net
}

#
# The own hub is a row of buffers, each driving a few branches, so that
# no hub net needs splitting: a split copy stands on its driver's input
# net, which for the hub is the trunk.
set own_hubs {}
set shared_chain {}
proc own_hub_net_for {index} {
    global block hub_net own_hubs block_pins clock_root_cell own_hub_fanout hub_x hub_y
    if {![llength $block_pins]} {
        return $hub_net
    }
    set hub_index [expr {$index / $own_hub_fanout}]
    while {[llength $own_hubs] <= $hub_index} {
        set number [llength $own_hubs]
        set x [expr {$hub_x + ($number % 4 - 2) * [ord::microns_to_dbu 1.5]}]
        set y [expr {$hub_y - ($number / 4 + 1) * [ord::microns_to_dbu 0.27]}]
        set own_hub [new_cell $clock_root_cell clk_own_hub_$number $x $y]
        set net [new_net clk_own_hub_${number}_net]
        [$own_hub findITerm A] connect $hub_net
        [$own_hub findITerm Y] connect $net
        lappend own_hubs $own_hub
    }
    return [[[lindex $own_hubs $hub_index] findITerm Y] getNet]
}

# Sinks north of every hardened block (the top's north strip) hang on
# branches from a north hub beside the root. From the hub, their branches
# ran back up the plain channel, where no repeater can stand, and a branch
# over both sides had its repeaters legalized onto the partitions' edge,
# eleven in a string.
set north_y {}
foreach iterm $block_pins {
    set top_edge [[[$iterm getInst] getBBox] yMax]
    if {$north_y eq {} || $top_edge > $north_y} {
        set north_y $top_edge
    }
}
set north_hub_net {}
proc branch_source_at {y} {
    global north_y north_hub_net block root root_x root_y clock_root_cell
    if {$north_y eq {} || $y < $north_y} {
        return {}
    }
    if {$north_hub_net eq {}} {
        set north_hub [new_cell $clock_root_cell clk_north_hub [expr {$root_x + [ord::microns_to_dbu 3.0]}] $root_y]
        set north_hub_net [new_net clk_north_hub_net]
        [$north_hub findITerm A] connect [[$root findITerm Y] getNet]
        [$north_hub findITerm Y] connect $north_hub_net
    }
    return $north_hub_net
}

set subtree_nets {}
set free_sinks {}
foreach iterm $port_sinks {
    set inst [$iterm getInst]
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL"} {
        lappend free_sinks $iterm
        continue
    }
    set name [regsub -all {\W} [regsub {\.u_gate$} [$inst getName] {}] _]
    lassign [centre_of [$inst getBBox]] x y
    set source [branch_source_at $y]
    set centre [expr {$source eq {} ? {} : [list [expr {$root_x + [ord::microns_to_dbu 6.0]}] $root_y]}]
    $iterm connect [add_branch $name $source 0.0 $centre]
    lappend subtree_nets [[$gated getNet] getName]
}

# The ungated registers form one branch, or, where they spread over the
# die, one branch for each group of about free_branch_size of them by
# position, so that no branch's own tree spans the die
proc split_sinks {sinks parts} {
    if {$parts <= 1 || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set first_parts [expr {$parts / 2}]
    set cut [expr {[llength $sorted] * $first_parts / $parts}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
                   [split_sinks [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# Registers north of every hardened block (the top's north strip) never
# share a branch with registers south of them.
set regions [dict create]
foreach iterm $free_sinks {
    lassign [centre_of [$iterm getBBox]] x y
    set region [expr {$north_y ne {} && $y >= $north_y ? "north" : "main"}]
    dict lappend regions $region [list $x $y $iterm]
}

set index 0
dict for {region placed} $regions {
    set groups 1
    if {$free_branch_size > 0} {
        set groups [expr {max(1, int(round(double([llength $placed]) / $free_branch_size)))}]
    }
    foreach group [split_sinks $placed $groups] {
        set name [expr {[dict size $regions] == 1 && $groups == 1 ? "free" : "free_$index"}]
        set source [branch_source_at [lindex $group 0 1]]
        set centre [expr {$source eq {} ? {} : [list [expr {$root_x + [ord::microns_to_dbu 6.0]}] $root_y]}]
        set free_net [add_branch $name $source 0.0 $centre]
        foreach sink $group {
            [lindex $sink 2] connect $free_net
        }
        lappend subtree_nets [$free_net getName]
        incr index
    }
}

# A buffer beside each macro clock pin, toward the core
if {[llength $macro_pins]} {
    set macro_net [add_branch macros]
    set core [$block getCoreArea]
    set offset [ord::microns_to_dbu 3.0]
    foreach iterm $macro_pins {
        set macro [$iterm getInst]
        lassign [centre_of [$iterm getBBox]] x y
        set inward [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? $offset : -$offset}]
        set name clk_[regsub -all {\W} [$macro getName] _]_[[$iterm getMTerm] getName]
        set buffer [new_cell $clock_macro_cell $name [expr {$x + $inward}] $y]
        set net [new_net ${name}_net]
        [$buffer findITerm A] connect $macro_net
        [$buffer findITerm Y] connect $net
        $iterm connect $net
    }
    lappend subtree_nets [$macro_net getName]
}

# A buffer just outside each hardened block's clock pin, each on a branch
# of its own straight from the hub, so that the balancing brings every
# block's registers level with the own registers. One branch for all the
# pins had reached them 48 ps apart.
#
# Where the blocks' pins lie far apart along a channel, their branches
# start at a block hub in the middle of the pins, driven from the hub, so
# that the farthest pin is half as far from its branch buffer. A level
# turns it on with block_hub_y.
set block_branches {}
if {[llength $block_pins]} {
    set block_source $hub_net
    set block_centre {}
    if {$block_hub_y ne {}} {
        set pin_x 0
        foreach iterm $block_pins {
            incr pin_x [lindex [centre_of [$iterm getBBox]] 0]
        }
        set block_hub_x [expr {$pin_x / [llength $block_pins]}]
        set block_hub [new_cell $clock_root_cell clk_block_hub $block_hub_x $block_hub_y]
        set block_source [new_net clk_block_hub_net]
        [$block_hub findITerm A] connect $hub_net
        [$block_hub findITerm Y] connect $block_source
        set block_centre [list $block_hub_x [expr {$block_hub_y + [ord::microns_to_dbu 0.54]}]]
    }
    set step [ord::microns_to_dbu 1.0]
    foreach iterm $block_pins {
        set box [[$iterm getInst] getBBox]
        lassign [centre_of [$iterm getBBox]] x y
        set gaps [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 4 * $step}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 2 * $step}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
        lassign [lindex [lsort -integer -index 0 $gaps] 0] gap bx by
        set inst_name [regsub -all {\W} [[$iterm getInst] getName] _]
        set branch_name block_$inst_name
        set branch_net [add_branch $branch_name $block_source $block_latency_ps $block_centre]
        lappend block_branches $branch_name
        set name clk_${inst_name}_[[$iterm getMTerm] getName]
        set buffer [new_cell $clock_macro_cell $name $bx $by]
        set net [new_net ${name}_net]
        [$buffer findITerm A] connect $branch_net
        [$buffer findITerm Y] connect $net
        $iterm connect $net
    }
}

# Further clock ports of the level get a tree of the tree builder's own,
# with every gated net below them
#
# Each may have a root buffer at its pin (clk_root_PORT), placed with
# the level's placement, in which case its tree starts below that buffer.
foreach port $extra_clock_ports {
    set port_net [[$block findBTerm $port] getNet]
    set port_root [$block findInst clk_root_[regsub -all {\W} $port _]]
    if {$port_root ne "NULL"} {
        set root_net [[$port_root findITerm Y] getNet]
    } else {
        set root_net $port_net
    }
    set port_net $root_net
    lappend subtree_nets [$port_net getName]
    foreach iterm [$port_net getITerms] {
        set gated [[$iterm getInst] findITerm GCLK]
        if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
            lappend subtree_nets [[$gated getNet] getName]
        }
    }
}

# ---------------------------------------------------------------
# Free sites
# ---------------------------------------------------------------

# A point on a row and off every macro, and points along the way
set row_boxes {}
set macro_boxes {}
proc free_site {x y} {
    global block row_boxes macro_boxes
    if {![llength $row_boxes]} {
        foreach row [$block getRows] {
            set box [$row getBBox]
            lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set margin [ord::microns_to_dbu 1.0]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
            return 0
        }
    }
    foreach box $row_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc point_along {x0 y0 x1 y1 horizontal_first fraction} {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set distance [expr {$fraction * (abs($dx) + abs($dy))}]
    set first  [expr {$horizontal_first ? abs($dx) : abs($dy)}]
    if {$distance <= $first} {
        set x [expr {$horizontal_first ? $x0 + ($dx < 0 ? -1 : 1) * $distance : $x0}]
        set y [expr {$horizontal_first ? $y0 : $y0 + ($dy < 0 ? -1 : 1) * $distance}]
    } else {
        set rest [expr {$distance - $first}]
        set x [expr {$horizontal_first ? $x1 : $x0 + ($dx < 0 ? -1 : 1) * $rest}]
        set y [expr {$horizontal_first ? $y0 + ($dy < 0 ? -1 : 1) * $rest : $y1}]
    }
    return [list [expr {round($x)}] [expr {round($y)}]]
}

# The first free site near the point at this fraction of the way between
# two points, or the first point when none is free
proc free_point_along {x0 y0 x1 y1 fraction} {
    foreach step {0 -1 1 -2 2 -3 3 -4 4} {
        set at [expr {$fraction + 0.05 * $step}]
        if {$at <= 0.05 || $at >= 0.95} {
            continue
        }
        set point [point_along $x0 $y0 $x1 $y1 1 $at]
        if {[free_site {*}$point]} {
            return $point
        }
    }
    return [list $x0 $y0]
}

# ---------------------------------------------------------------
# Branch buffers toward their sinks
# ---------------------------------------------------------------

# Every branch buffer starts in a grid at the hub, and its delay chain
# stands beside it, so the branch buffers and the chains piled up there:
# 112 of run R39's 134 trunk stretches off their layers start within 20
# um of the hub, and legalization pushed one branch buffer 70 um east of
# the hub and 50 um east of its sinks. With clock_branch_reach_um set,
# each branch buffer that starts within 10 um of the hub moves toward the
# centre of its sinks, by half the way and at most that far, before the
# tree builder runs. Buffers that land on the same micron share a grid
# of 1.5 by 1.08 um there. In trial R39d (15 um) the densest 4 by 4 um
# square at the hub held 23 clock cells where it had held 50, with the
# same skew and clock slew on the tree stage's estimate.
proc move_branches_out {} {
    global block branch_buffer hub_x hub_y clock_branch_reach_um
    if {$clock_branch_reach_um <= 0} {
        return
    }
    set reach [ord::microns_to_dbu $clock_branch_reach_um]
    set places [dict create]
    set moved 0
    set total 0
    dict for {name buffer} $branch_buffer {
        lassign [$buffer getLocation] bx by
        if {abs($bx - $hub_x) + abs($by - $hub_y) > [ord::microns_to_dbu 10.0]} {
            continue
        }
        set xs 0
        set ys 0
        set count 0
        foreach iterm [load_iterms [[$buffer findITerm Y] getNet]] {
            lassign [centre_of [$iterm getBBox]] x y
            incr xs $x
            incr ys $y
            incr count
        }
        if {!$count} {
            continue
        }
        set cx [expr {$xs / $count}]
        set cy [expr {$ys / $count}]
        set distance [expr {abs($cx - $hub_x) + abs($cy - $hub_y)}]
        if {$distance < 2 * [ord::microns_to_dbu 1.0]} {
            continue
        }
        set way [expr {min($reach, $distance / 2)}]
        set point [free_point_along $hub_x $hub_y $cx $cy [expr {double($way) / $distance}]]
        lassign $point px py
        set key "[expr {$px / 1000}] [expr {$py / 1000}]"
        set index [expr {[dict exists $places $key] ? [dict get $places $key] : 0}]
        dict set places $key [expr {$index + 1}]
        set px [expr {$px + ($index % 4 - 2) * [ord::microns_to_dbu 1.5]}]
        set py [expr {$py + ($index / 4) * [ord::microns_to_dbu 1.08]}]
        $buffer setLocation $px $py
        incr moved
        set total [expr {$total + abs($px - $bx) + abs($py - $by)}]
    }
    utl::info FLW 112 [format "%d branch buffers moved toward their sinks, %.1f um on average" \
        $moved [expr {$moved ? [ord::dbu_to_microns $total] / $moved : 0.0}]]
}
move_branches_out

# ---------------------------------------------------------------
# Subtrees
# ---------------------------------------------------------------

utl::info FLW 46 "[llength $subtree_nets] subtree nets: $subtree_nets"
clock_tree_synthesis -clk_nets [join $subtree_nets " "] \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -dont_use_dummy_load

# A memory clock behind its own gate gets a buffer beside the pin,
# toward the core, with the gate beside that buffer. Left to the tree
# builder, the gate drove the memory's pin alone across the halo, at
# 380 ps of slew, and every branch was delayed to that memory's latency.
set core [$block getCoreArea]
set offset [ord::microns_to_dbu 3.0]
foreach macro [block_macros] {
    if {[[$macro getMaster] getName] in [hardened_blocks]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins || $net eq "NULL" || ![gated_net $net]} {
            continue
        }
        set gate [[$net getFirstOutput] getInst]
        lassign [centre_of [$iterm getBBox]] x y
        set inward [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? $offset : -$offset}]
        set name clk_[regsub -all {\W} [$macro getName] _]_[[$iterm getMTerm] getName]
        set buffer [new_cell $clock_macro_cell $name [expr {$x + $inward}] $y]
        set buffer_net [new_net ${name}_net]
        $iterm disconnect
        $iterm connect $buffer_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
        if {[llength [load_iterms $net]] == 1} {
            $gate setLocation [expr {$x + 2 * $inward}] $y
        }
    }
}

set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ---------------------------------------------------------------
# Clock slew
# ---------------------------------------------------------------

# The slew target of a clock net. A net that reaches farther than
# clock_slew_long_um from its driver aims at clock_slew_long_ps: routed,
# such nets came out up to 1.55 times their estimate at the top (the hub's
# net to the free branches, 29.3 ps estimated and 45.5 ps routed in run
# R36), where the shorter ones kept within the level's target's margin.
proc net_reach {net} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
        return 0
    }
    lassign [centre_of [[$output getInst] getBBox]] x0 y0
    set reach 0
    foreach iterm [load_iterms $net] {
        lassign [centre_of [$iterm getBBox]] x y
        set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
    }
    return $reach
}

proc buffer_loads {net} {
    set count 0
    foreach iterm [load_iterms $net] {
        if {[[$iterm getInst] findITerm A] ne "NULL"} {
            incr count
        }
    }
    return $count
}

proc slew_target {net} {
    global clock_slew_target_ps clock_slew_long_um clock_slew_long_ps
    global clock_slew_fanout clock_slew_fanout_ps
    set target $clock_slew_target_ps
    if {$clock_slew_long_um > 0 && [net_reach $net] > [ord::microns_to_dbu $clock_slew_long_um]} {
        set target [expr {min($target, $clock_slew_long_ps)}]
    }
    if {$clock_slew_fanout > 0 && [buffer_loads $net] > $clock_slew_fanout} {
        set target [expr {min($target, $clock_slew_fanout_ps)}]
    }
    return $target
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [load_iterms $net] {
        set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
    return $worst
}

# The tree builder sizes its nets by capacitance alone, and long nets
# break the clock transition limit. The driver of such a net is upsized
# first. A net whose driver is already the largest is split by position
# into two halves, the second driven by a copy of the driver on the same
# input, so that the depth of the tree stays, or gets a repeater when it
# has one load. A clock gate is moved beside the buffer that it drives.
# The target stays below the limit because leaf nets are routed on the
# lower layers, which are more resistive than the trunk layer that the
# estimate assumes.
proc split_net {net} {
    global block clock_splits
    set driver [[$net getFirstOutput] getInst]
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [load_iterms $net] {
        lassign [centre_of [$iterm getBBox]] x y
        lappend sinks [list $x $y $iterm]
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sinks [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set part [lrange $sinks [expr {[llength $sinks] / 2}] end]

    set x 0
    set y 0
    foreach sink $part {
        incr x [lindex $sink 0]
        incr y [lindex $sink 1]
    }
    set x [expr {$x / [llength $part]}]
    set y [expr {$y / [llength $part]}]

    # A centroid on a macro or off the rows gives way to the nearest sink
    if {![free_site $x $y]} {
        set nearest [lindex [lsort -real -index 0 [lmap sink $part {
            list [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}] [lindex $sink 0] [lindex $sink 1]
        }]] 0]
        lassign $nearest distance x y
    }
    set name clk_split_$clock_splits
    incr clock_splits
    set copy [new_cell [[$driver getMaster] getName] $name $x $y]
    set part_net [new_net ${name}_net]
    foreach sink $part {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $part_net
    }
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $part_net
    note_copy $driver $copy
}

# Copies that a split makes of a branch buffer, an own hub or a delay
# cell stand beside their original: the balancing moves them with it and
# counts their sinks with its own.
set clock_copies [dict create]
set copy_origin  [dict create]
proc note_copy {driver copy} {
    global clock_copies copy_origin
    set original [$driver getName]
    if {[dict exists $copy_origin $original]} {
        set original [dict get $copy_origin $original]
    }
    dict lappend clock_copies $original $copy
    dict set copy_origin [$copy getName] $original
}

proc with_copies {inst} {
    global clock_copies
    set name [$inst getName]
    return [concat [list $inst] [expr {[dict exists $clock_copies $name] ? [dict get $clock_copies $name] : {}}]]
}

proc forget_copies {inst} {
    global clock_copies
    dict unset clock_copies [$inst getName]
}

# A repeater halfway along a net with a single load
#
# The repeater stands on a row and off every macro, at the point nearest
# halfway along one of the net's two L-shaped routes. Where the midpoint
# fell on a partition, legalization had put the repeater on the
# partition's edge and the net stayed as long, so the slew repair added
# another each pass. A net with no free point in its middle part gets no
# repeater; a load gets at most clock_repeats_per_load of them when that
# is set.
set repeats [dict create]
proc add_repeater {net} {
    global block clock_splits clock_branch_cell clock_repeats_per_load repeats
    set driver [[$net getFirstOutput] getInst]
    set load [lindex [load_iterms $net] 0]
    set key "[[$load getInst] getName]/[[$load getMTerm] getName]"
    if {$clock_repeats_per_load > 0} {
        set count [expr {[dict exists $repeats $key] ? [dict get $repeats $key] : 0}]
        if {$count >= $clock_repeats_per_load} {
            return 0
        }
    }
    lassign [centre_of [$driver getBBox]] x0 y0
    lassign [centre_of [$load getBBox]] x1 y1
    set site {}
    foreach fraction {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7} {
        foreach horizontal_first {1 0} {
            set point [point_along $x0 $y0 $x1 $y1 $horizontal_first $fraction]
            if {[free_site {*}$point]} {
                set site $point
                break
            }
        }
        if {[llength $site]} {
            break
        }
    }
    if {![llength $site]} {
        return 0
    }
    dict incr repeats $key
    set name clk_repeat_$clock_splits
    incr clock_splits
    set repeater [new_cell $clock_branch_cell $name {*}$site]
    set far_net [new_net ${name}_net]
    $load disconnect
    $load connect $far_net
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $far_net
    return 1
}

# Nets on which no split copy may hang: the wide trunk, and with hardened
# blocks the hub's net, which feeds their side, and the shared cell's net,
# which copies of the own hubs had loaded to 107 ps of slew
#
# Nor may one hang on the clock port's net: the partition's root had been
# split, and the port's own driver then saw 121 ps of slew.
set no_copy_nets $clock_wide_nets
foreach port [concat [list $clock_port] $extra_clock_ports] {
    lappend no_copy_nets [[[$block findBTerm $port] getNet] getName]
}
if {[llength $block_pins]} {
    lappend no_copy_nets [$hub_net getName] clk_shared_delay_0_net
}

# Every clock port's tree is repaired, ring_clk's gated branches among
# them, which run R14 left at 251 ps of slew at SS
proc repair_clock_slew {} {
    global db clock_port extra_clock_ports clock_slew_target_ps clock_upsize_cells clock_wide_nets
    global clock_splits no_copy_nets clock_gate_cells
    set ports [concat [list $clock_port] $extra_clock_ports]
    for {set pass 0} {$pass < 10} {incr pass} {
        # Each decision reads a new estimate: the slews of the tree's nets
        # otherwise lagged behind their moved and reconnected pins, by up
        # to 4 ps on clk_free_8 at the top (trial R39b), and a fresh
        # estimate alone changed the balancing's choices
        estimate_parasitics -placement
        set repairs 0
        foreach net [concat {*}[lmap port $ports {clock_nets $port}]] {
            set output [$net getFirstOutput]
            if {$output eq "NULL" || [$net getName] in $clock_wide_nets ||
                [worst_load_slew $net] <= [slew_target $net]} {
                continue
            }
            set driver [$output getInst]

            # A clock gate with several loads gets a buffer beside it
            # that takes them over, and one with a single load moves
            # beside it unless it is fixed with its unit. A fixed gate
            # whose load is already its buffer is upsized instead: a new
            # buffer each pass had strung 19 in series behind one gate
            # (run R22). Its buffer starts small and the next passes size
            # it like any other.
            if {[$driver findITerm A] eq "NULL"} {
                set loads [load_iterms $net]
                if {[llength $loads] == 1 && [$driver getPlacementStatus] eq "FIRM" &&
                    [string match clk_gate_buffer_* [[[lindex $loads 0] getInst] getName]]} {
                    set gate_master [[$driver getMaster] getName]
                    set size [lsearch $clock_gate_cells $gate_master]
                    if {$size >= 0 && $size < [llength $clock_gate_cells] - 1} {
                        $driver swapMaster [$db findMaster [lindex $clock_gate_cells [expr {$size + 1}]]]
                        incr repairs
                    } else {
                        utl::warn FLW 49 "clock net [$net getName] stays over the slew target: its gate $gate_master is the largest"
                    }
                    continue
                }
                if {[llength $loads] > 1 || [$driver getPlacementStatus] eq "FIRM"} {
                    lassign [$driver getLocation] x y
                    set name clk_gate_buffer_$clock_splits
                    incr clock_splits
                    set size [expr {[llength $loads] > 1 ? "end" : 1}]
                    set buffer [new_cell [lindex $clock_upsize_cells $size] $name $x $y]
                    set buffer_net [new_net ${name}_net]
                    foreach iterm $loads {
                        $iterm disconnect
                        $iterm connect $buffer_net
                    }
                    [$buffer findITerm A] connect $net
                    [$buffer findITerm Y] connect $buffer_net
                    incr repairs
                } else {
                    # A gate already beside its load stays: moved again
                    # each pass, it had counted as a repair in every one,
                    # so the passes ran out with long nets still over
                    # their target (trial R39b)
                    lassign [centre_of [[lindex $loads 0] getBBox]] x y
                    lassign [centre_of [$driver getBBox]] gate_x gate_y
                    if {abs($gate_x - $x) + abs($gate_y - $y) > [ord::microns_to_dbu 2.0]} {
                        $driver setLocation $x $y
                        incr repairs
                    }
                }
                continue
            }

            set size [lsearch $clock_upsize_cells [[$driver getMaster] getName]]
            if {$size >= 0 && $size < [llength $clock_upsize_cells] - 1} {
                $driver swapMaster [$db findMaster [lindex $clock_upsize_cells [expr {$size + 1}]]]
            } elseif {[[[$driver findITerm A] getNet] getName] in $no_copy_nets} {
                utl::warn FLW 47 "clock net [$net getName] stays over the slew target: its driver hangs on the trunk or the hub"
                continue
            } elseif {[llength [load_iterms $net]] > 1} {
                split_net $net
            } elseif {![add_repeater $net]} {
                utl::warn FLW 48 "clock net [$net getName] stays over the slew target: its load has its repeaters"
                continue
            }
            incr repairs
        }
        if {!$repairs} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }

    # The nets left over their target, for the log
    estimate_parasitics -placement
    set left {}
    foreach net [concat {*}[lmap port $ports {clock_nets $port}]] {
        if {[$net getFirstOutput] ne "NULL" && [$net getName] ni $clock_wide_nets &&
            [worst_load_slew $net] > [slew_target $net]} {
            lappend left [format "%s %.1f/%.0f" [$net getName] [worst_load_slew $net] [slew_target $net]]
        }
    }
    utl::info FLW 111 "clock slew repair: [expr {min($pass + 1, 10)}] passes, [llength $left] nets over their target: [join $left {, }]"
}

set clock_splits 0
repair_clock_slew

# ---------------------------------------------------------------
# Branch balancing
# ---------------------------------------------------------------

proc branch_latency {name} {
    global branch_buffer branch_offset
    set buffer [dict get $branch_buffer $name]
    set sum 0.0
    set count 0
    set sinks {}
    foreach driver [with_copies $buffer] {
        lappend sinks {*}[clock_sinks [[$driver findITerm Y] getNet]]
    }
    foreach iterm $sinks {
        set arrival [get_property [sta_pin $iterm] arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > -1e6} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count + [dict get $branch_offset $name] : 0.0}]
}

# Delay cells in series between the hub and a branch buffer
proc set_branch_delay {name count} {
    global block branch_source clock_delay_cell clock_root_cell branch_buffer branch_chain clock_chain_far_um
    global clock_chain_far_fraction clock_chain_far_split
    set hub_net [dict get $branch_source $name]
    set buffer [dict get $branch_buffer $name]
    set chain [dict get $branch_chain $name]
    if {[llength $chain] == $count} {
        return
    }
    # The chain starts on the net where the branch hangs now, since a
    # split of the hub's net may have moved it to a copy of the hub. Put
    # back on the hub instead, the branches left such a copy of the
    # partition's hub with no load in trial R39a, whose routing then
    # stopped on its output pin (DRT-0222).
    set first [expr {[llength $chain] ? [lindex $chain 0] : $buffer}]
    set current [[$first findITerm A] getNet]
    if {$current ne "NULL"} {
        set hub_net $current
    }
    foreach driver [with_copies $buffer] {
        [$driver findITerm A] disconnect
    }
    foreach cell $chain {
        foreach part [with_copies $cell] {
            set net [[$part findITerm Y] getNet]
            odb::dbInst_destroy $part
            odb::dbNet_destroy $net
        }
        forget_copies $cell
    }
    lassign [$buffer getLocation] x y
    set chain {}
    set previous $hub_net

    # A chain far from its source stands on the way, at the fraction
    # clock_chain_far_fraction of it from the source (on the first free
    # site near that point), so that neither its source's net nor its own
    # last net is long. Beside the branch buffers, the own hub's net to the
    # free branches reached 69 ps of slew at SS (run R14). The source's net
    # has several loads and its last net one, so the level can put the
    # chain nearer the source.
    lassign [[[$hub_net getFirstOutput] getInst] getLocation] source_x source_y
    set far [expr {abs($x - $source_x) + abs($y - $source_y) > [ord::microns_to_dbu $clock_chain_far_um]}]
    set places [lrepeat $count [list $x $y]]
    set masters {}
    set drivers [llength [with_copies $buffer]]
    for {set index 0} {$index < $count} {incr index} {
        # The last cell drives the branch buffer and its copies, which can
        # stand far apart, so it is the hub's size when there are copies
        # or the chain stands away from the branch buffer
        lappend masters [expr {$index == $count - 1 && ($drivers > 1 || $far) ? $clock_root_cell : $clock_delay_cell}]
    }
    if {$far} {
        set near [free_point_along $source_x $source_y $x $y $clock_chain_far_fraction]
        set places [lrepeat $count $near]

        # With clock_chain_far_split, a chain of two cells or more ends
        # halfway between that point and the branch buffer, its last two
        # cells of the hub's size, so that no net of the chain spans more
        # than about half of the way: with the chain at 0.3 of the way, its
        # last net had reached 39 ps on the estimate at the top (trial R39b)
        if {$clock_chain_far_split && $count >= 2} {
            set far_point [free_point_along $source_x $source_y $x $y [expr {(1.0 + $clock_chain_far_fraction) / 2}]]
            lset places end $far_point
            lset masters end-1 $clock_root_cell
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        set cell [new_cell [lindex $masters $index] clk_delay_${name}_$index {*}[lindex $places $index]]
        set net [new_net clk_delay_${name}_${index}_net]
        [$cell findITerm A] connect $previous
        [$cell findITerm Y] connect $net
        lappend chain $cell
        set previous $net
    }
    foreach driver [with_copies $buffer] {
        [$driver findITerm A] connect $previous
    }
    dict set branch_chain $name $chain
}

# Each branch is brought to the mean latency of the latest branch that has
# no delay cells: the number of delay cells gives the coarse step and the
# branch buffer's size the fine one. Every candidate is timed, and none
# may break the slew target.
proc current_latencies {} {
    global branch_buffer
    return [dict map {name buffer} $branch_buffer {branch_latency $name}]
}

proc balance_target {latencies} {
    global branch_chain
    set natural {}
    dict for {name latency} $latencies {
        if {[llength [dict get $branch_chain $name]] == 0} {
            lappend natural $latency
        }
    }
    return [tcl::mathfunc::max {*}$natural]
}

proc balance_branches {pass} {
    global db branch_buffer branch_chain balance_log balance_rounds balance_tolerance_ps
    global clock_delay_step_ps clock_branch_cells clock_slew_target_ps

    # Coarse: every branch's delay count at once from its offset, then
    # one new estimate and legalization for the round
    for {set round 1} {$round <= $balance_rounds} {incr round} {
        estimate_parasitics -placement
        set latencies [current_latencies]
        set target [balance_target $latencies]
        set changed 0
        dict for {name latency} $latencies {
            set buffer [dict get $branch_buffer $name]
            set count [llength [dict get $branch_chain $name]]
            lappend balance_log [format "%-5s %-24s %5d %-20s %9.1f %9.1f" $pass.$round $name \
                $count [[$buffer getMaster] getName] $latency [expr {$latency - $target}]]
            if {abs($target - $latency) <= $balance_tolerance_ps} {
                continue
            }
            set wanted [expr {max(0, $count + round(($target - $latency) / $clock_delay_step_ps))}]
            if {$wanted != $count} {
                set_branch_delay $name $wanted
                incr changed
            }
        }
        if {!$changed} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }

    # Fine: the branch buffer's size, timed for each candidate, with the
    # delay cells left as they are. A size that breaks the slew target is
    # kept only when none meets it, and then the one with the least slew:
    # the size in place had been kept whatever its slew, and a branch
    # buffer of run R36 stayed at 41 ps on its estimate, 50.6 ps once
    # routed.
    estimate_parasitics -placement
    set latencies [current_latencies]
    set target [balance_target $latencies]
    dict for {name latency} $latencies {
        set buffer [dict get $branch_buffer $name]
        set branch_net [[$buffer findITerm Y] getNet]
        set best_slew [worst_load_slew $branch_net]
        set target_slew [slew_target $branch_net]
        set best_meets [expr {$best_slew <= $target_slew}]
        if {abs($target - $latency) <= $balance_tolerance_ps && $best_meets} {
            continue
        }
        set best [[$buffer getMaster] getName]
        set best_error [expr {abs($latency - $target)}]
        foreach cell $clock_branch_cells {
            $buffer swapMaster [$db findMaster $cell]
            set slew [worst_load_slew $branch_net]
            set meets [expr {$slew <= $target_slew}]
            set error [expr {abs([branch_latency $name] - $target)}]
            if {($meets && (!$best_meets || $error < $best_error)) ||
                (!$meets && !$best_meets && $slew < $best_slew)} {
                set best $cell
                set best_error $error
                set best_slew $slew
                set best_meets $meets
            }
        }
        $buffer swapMaster [$db findMaster $best]
        lappend balance_log [format "%-5s %-24s %5d %-20s %9.1f %9.1f" $pass.fine $name \
            [llength [dict get $branch_chain $name]] $best [branch_latency $name] \
            [expr {[branch_latency $name] - $target}]]
    }
}

# Shared delay ahead of the own hub buffer: whole delay cells up to the
# blocks' branch, so that the own branches stay below it and the
# balancing adds only the rest to each.
proc set_shared_delay {count} {
    global block hub_net own_hubs shared_chain clock_delay_cell clock_root_cell hub_x hub_y
    set hubs {}
    foreach own_hub $own_hubs {
        lappend hubs {*}[with_copies $own_hub]
    }
    foreach hub $hubs {
        [$hub findITerm A] disconnect
    }
    foreach cell $shared_chain {
        foreach part [with_copies $cell] {
            set net [[$part findITerm Y] getNet]
            odb::dbInst_destroy $part
            odb::dbNet_destroy $net
        }
        forget_copies $cell
    }
    set shared_chain {}
    set previous $hub_net
    for {set index 0} {$index < $count} {incr index} {
        set master [expr {$index == $count - 1 ? $clock_root_cell : $clock_delay_cell}]
        set cell [new_cell $master clk_shared_delay_$index \
            [expr {$hub_x - ($index + 1) * [ord::microns_to_dbu 1.0]}] $hub_y]
        set net [new_net clk_shared_delay_${index}_net]
        [$cell findITerm A] connect $previous
        [$cell findITerm Y] connect $net
        lappend shared_chain $cell
        set previous $net
    }
    foreach hub $hubs {
        [$hub findITerm A] connect $previous
    }
    estimate_parasitics -placement
}

# A copy of the tree before balancing, for diagnosis, when asked for
if {[info exists ::env(CTS_TREE_DB)]} {
    write_db $::env(CTS_TREE_DB)
}

# The own hubs hang behind one shared cell of the hub's size, so that the
# hub itself drives only the blocks' side and that cell. A longer shared
# delay, sized from the estimate before the slew repair, had put every own
# branch 60 ps above the blocks' branches, which the balancing can only
# follow up.
set shared_delays 0
if {[llength $block_pins]} {
    set shared_delays 1
    set_shared_delay $shared_delays
    detailed_placement
    estimate_parasitics -placement
}

# The slew repair moves branch latencies by up to 90 ps, so the balancing
# has the last word; its own changes keep to the slew target.
set balance_log {}
balance_branches 1
repair_clock_slew
balance_branches 2
repair_clock_slew
balance_branches 3

# ---------------------------------------------------------------
# Trees of the further clock ports
# ---------------------------------------------------------------

# The tree builder leaves a further port's gated branches later than its
# ungated registers (ring_clk's by up to 480 ps in run R22). Every clock
# gate of such a tree and every ungated subtree below its root gets delay
# cells in front of it, up to the latest mean register arrival among
# those that have none.
proc ungated_sinks {iterm} {
    set output [clock_output [$iterm getInst]]
    if {$output eq "NULL"} {
        return [list $iterm]
    }
    set sinks {}
    set nets [list [$output getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach load [load_iterms $current] {
            set inst [$load getInst]
            if {[$inst findITerm GCLK] ne "NULL"} {
                return {}
            }
            set next [clock_output $inst]
            if {$next eq "NULL"} {
                lappend sinks $load
            } elseif {[$next getNet] ne "NULL"} {
                lappend nets [$next getNet]
            }
        }
    }
    return $sinks
}

proc mean_arrival {sinks} {
    set sum 0.0
    set count 0
    foreach iterm $sinks {
        set arrival [get_property [sta_pin $iterm] arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > -1e6} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : {}}]
}

set entry_chains [dict create]
proc set_entry_delay {entry count} {
    global entry_chains clock_delay_cell
    set inst [$entry getInst]
    set key [regsub -all {\W} "[$inst getName]_[[$entry getMTerm] getName]" _]
    set chain [expr {[dict exists $entry_chains $key] ? [dict get $entry_chains $key] : {}}]
    if {[llength $chain] == $count} {
        return
    }
    set source [expr {[llength $chain] ? [[[lindex $chain 0] findITerm A] getNet] : [$entry getNet]}]
    $entry disconnect
    foreach cell $chain {
        set net [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
    lassign [$inst getLocation] x y
    set chain {}
    set previous $source
    for {set index 0} {$index < $count} {incr index} {
        set cell [new_cell $clock_delay_cell clk_delay_${key}_$index $x $y]
        set net [new_net clk_delay_${key}_${index}_net]
        [$cell findITerm A] connect $previous
        [$cell findITerm Y] connect $net
        lappend chain $cell
        set previous $net
    }
    $entry connect $previous
    dict set entry_chains $key $chain
}

proc balance_extra_trees {} {
    global block extra_clock_ports entry_chains balance_log balance_rounds balance_tolerance_ps
    global clock_delay_step_ps
    foreach port $extra_clock_ports {
        set port_root [$block findInst clk_root_[regsub -all {\W} $port _]]
        set root_net [expr {$port_root ne "NULL" ? [[$port_root findITerm Y] getNet] :
                            [[$block findBTerm $port] getNet]}]
        set entries {}
        foreach load [load_iterms $root_net] {
            if {[llength [ungated_sinks $load]]} {
                lappend entries $load
            }
        }
        foreach net [clock_nets $port] {
            foreach load [load_iterms $net] {
                if {[[$load getInst] findITerm GCLK] ne "NULL" && [[$load getMTerm] getName] eq "CLK"} {
                    lappend entries $load
                }
            }
        }
        for {set round 1} {$round <= $balance_rounds} {incr round} {
            set means [dict create]
            set natural {}
            foreach entry $entries {
                set inst [$entry getInst]
                set sinks [expr {[$inst findITerm GCLK] ne "NULL" ?
                                 [clock_sinks [[$inst findITerm GCLK] getNet]] : [ungated_sinks $entry]}]
                set mean [mean_arrival $sinks]
                if {$mean eq {}} {
                    continue
                }
                set key [regsub -all {\W} "[$inst getName]_[[$entry getMTerm] getName]" _]
                set count [expr {[dict exists $entry_chains $key] ? [llength [dict get $entry_chains $key]] : 0}]
                dict set means $entry [list $mean $count]
                if {!$count} {
                    lappend natural $mean
                }
            }
            set target [tcl::mathfunc::max {*}$natural]
            set changed 0
            dict for {entry figures} $means {
                lassign $figures mean count
                lappend balance_log [format "%-5s %-24s %5d %-20s %9.1f %9.1f" $port.$round \
                    [[$entry getInst] getName] $count [[[$entry getInst] getMaster] getName] $mean \
                    [expr {$mean - $target}]]
                if {abs($target - $mean) <= $balance_tolerance_ps} {
                    continue
                }
                set wanted [expr {max(0, $count + round(($target - $mean) / $clock_delay_step_ps))}]
                if {$wanted != $count} {
                    set_entry_delay $entry $wanted
                    incr changed
                }
            }
            if {!$changed} {
                break
            }
            detailed_placement
            estimate_parasitics -placement
        }
    }
}

balance_extra_trees

dict for {name latency} [current_latencies] {
    lappend balance_log [format "%-5s %-24s %5d %-20s %9.1f" final $name \
        [llength [dict get $branch_chain $name]] [[[dict get $branch_buffer $name] getMaster] getName] \
        $latency]
}


# ---------------------------------------------------------------
# Delay chains in strings
# ---------------------------------------------------------------

# Every cell of a delay chain starts at one point and legalization
# scatters the chain round it, so that two cells next to each other in
# the chain can stand a micron or two apart, in neighbouring rows, among
# the other clock cells of a hub. Each link between them is a trunk net
# of its own, which then needs a via stack from each pin to the trunk
# layers through the crowded hub, and the links made most of the trunk
# nets that routing left off their layers (run R40: 56 at the top, 4 in
# the partition after the pass alone). A delay line is a string of cells
# side by side in one row, in their order, so that each output pin faces
# the next cell's input. With clock_chain_strings set, every run of clock
# cells in which each drives the next alone, within a few microns, moves
# into such a string near its centre: a delay chain with its branch
# buffer, or a clock gate with the buffer that starts its subtree. Each
# string stands on the nearest row segment that holds no other clock
# cell, no fixed cell and no macro, two padding widths between cells.
# Other cells in the way are legalized round the strings, which are held
# in place meanwhile.

# The next cell of a string: the single load of a clock cell's output,
# when it is a buffer's input within clock_chain_string_reach_um and
# neither cell is held in place by the level. Such a
# link is a delay chain's, a chain's last cell into its branch buffer, or
# a clock gate into the one buffer that starts its subtree.
proc chain_next {inst} {
    global clock_chain_string_reach_um
    set output [clock_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        return ""
    }
    set loads [load_iterms [$output getNet]]
    if {[llength $loads] != 1} {
        return ""
    }
    set next [[lindex $loads 0] getInst]
    if {[$inst getPlacementStatus] ne "PLACED" || [$next getPlacementStatus] ne "PLACED"} {
        return ""
    }
    if {[[$next getMaster] isBlock] || [$next findITerm Y] eq "NULL" ||
        [[lindex $loads 0] getMTerm] ne [[$next getMaster] findMTerm A]} {
        return ""
    }
    lassign [$inst getLocation] x0 y0
    lassign [$next getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > [ord::microns_to_dbu $clock_chain_string_reach_um]} {
        return ""
    }
    return $next
}

proc chain_strings {} {
    global block
    set next_of [dict create]
    set has_previous [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set next [chain_next $inst]
        if {$next ne ""} {
            dict set next_of [$inst getName] $next
            dict set has_previous [$next getName] 1
        }
    }
    set strings {}
    dict for {name next} $next_of {
        if {[dict exists $has_previous $name]} {
            continue
        }
        set string [list [$block findInst $name]]
        set current $name
        while {[dict exists $next_of $current]} {
            set cell [dict get $next_of $current]
            lappend string $cell
            set current [$cell getName]
        }
        lappend strings $string
    }
    return $strings
}

# Intervals of a row that a string may not take: fixed cells, clock cells
# outside the strings and the strings already placed, each with the
# padding on both sides
proc string_obstacles {strung padding} {
    global block
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [dict exists $strung [$inst getName]]} {
            continue
        }
        set output [clock_output $inst]
        set clock_cell [expr {$output ne "NULL" && [$output getNet] ne "NULL" &&
                              [[$output getNet] getSigType] eq "CLOCK"}]
        if {!$clock_cell && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
            continue
        }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [expr {[$box xMin] - $padding}] [expr {[$box xMax] + $padding}]]
    }
    return $taken
}

proc place_chain_strings {} {
    global block place_pad_sites
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
    }
    set macros {}
    set margin [ord::microns_to_dbu 0.5]
    foreach inst [block_macros] {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set strings [chain_strings]
    set strung [dict create]
    foreach string $strings {
        foreach cell $string {
            dict set strung [$cell getName] 1
        }
    }
    set site [lindex $rows 0 4]
    set padding [expr {$place_pad_sites * $site}]
    set taken [string_obstacles $strung $padding]
    set reach [ord::microns_to_dbu 6.0]
    set moved 0
    set unplaced 0
    set displacement 0
    foreach string $strings {
        set width [expr {2 * $padding * ([llength $string] - 1)}]
        set sum_x 0
        set sum_y 0
        foreach cell $string {
            set box [$cell getBBox]
            incr width [$box getDX]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set centre_x [expr {$sum_x / [llength $string]}]
        set centre_y [expr {$sum_y / [llength $string]}]

        # Candidate rows by distance from the centre, and in each the
        # start nearest the centre that meets no obstacle
        set best {}
        set best_cost {}
        foreach row $rows {
            lassign $row row_y row_x0 row_x1 orient - row_y1
            set dy [expr {abs($row_y - $centre_y)}]
            if {$dy > $reach} {
                continue
            }
            set want [expr {$row_x0 + round(double($centre_x - $width / 2 - $row_x0) / $site) * $site}]
            foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 11 -11 15 -15 20 -20 26 -26 33 -33 40 -40 50 -50 60 -60} {
                set x0 [expr {$want + $step * $site}]
                set x1 [expr {$x0 + $width}]
                set cost [expr {abs($x0 + $width / 2 - $centre_x) + $dy}]
                if {$best_cost ne {} && $cost >= $best_cost} {
                    continue
                }
                if {$x0 < $row_x0 + $padding || $x1 > $row_x1 - $padding} {
                    continue
                }
                set clear 1
                foreach box $macros {
                    lassign $box mx0 my0 mx1 my1
                    if {$x0 < $mx1 && $x1 > $mx0 && $row_y < $my1 && $row_y1 > $my0} {
                        set clear 0
                        break
                    }
                }
                if {$clear && [dict exists $taken $row_y]} {
                    foreach span [dict get $taken $row_y] {
                        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
                            set clear 0
                            break
                        }
                    }
                }
                if {$clear} {
                    set best [list $x0 $row_y $orient]
                    set best_cost $cost
                }
            }
        }
        if {![llength $best]} {
            incr unplaced
            continue
        }
        lassign $best x y orient
        set start $x
        foreach cell $string {
            lassign [$cell getLocation] old_x old_y
            $cell setOrient $orient
            $cell setLocation $x $y
            $cell setPlacementStatus FIRM
            incr displacement [expr {abs($x - $old_x) + abs($y - $old_y)}]
            incr moved
            set x [expr {$x + [[$cell getMaster] getWidth] + 2 * $padding}]
        }
        dict lappend taken $y [list [expr {$start - $padding}] [expr {$x - $padding}]]
    }
    detailed_placement
    foreach string $strings {
        foreach cell $string {
            if {[$cell getPlacementStatus] eq "FIRM"} {
                $cell setPlacementStatus PLACED
            }
        }
    }
    utl::info FLW 120 "[llength $strings] delay chains in strings: $moved cells moved by [format %.1f [expr {$moved ? [ord::dbu_to_microns $displacement] / $moved : 0}]] um on average, $unplaced chains without room"
    return [list [llength $strings] $moved $unplaced]
}

set chain_string_counts {0 0 0}
if {$clock_chain_strings} {
    set chain_string_counts [place_chain_strings]
    estimate_parasitics -placement
    dict for {name latency} [current_latencies] {
        lappend balance_log [format "%-5s %-24s %5d %-20s %9.1f" strung $name \
            [llength [dict get $branch_chain $name]] [[[dict get $branch_buffer $name] getMaster] getName] \
            $latency]
    }
}

# ---------------------------------------------------------------
# Repair with the tree
# ---------------------------------------------------------------

# The constraints again, so that the port delays follow the balanced
# tree's mean arrival. Setup is repaired under the level's setup
# constraints and hold under the flow's, which leave scan_en free so that
# the shift paths get hold repair.
read_sdc $::env(SETUP_SDC_FILE)
estimate_parasitics -placement

# Repeaters of the level's own on nets made since placement
if {[file exists $flow_dir/$level/repeaters.tcl]} {
    source $flow_dir/$level/repeaters.tcl
    estimate_parasitics -placement
}

# Slew on the nets that the tree builder lengthened, clock gate enables
# among them, with a margin for the routed wires, so that routing starts
# with the data transitions met
repair_design -slew_margin $cts_slew_margin_pct -cap_margin $cts_slew_margin_pct
estimate_parasitics -placement

repair_timing -setup -setup_margin $cts_setup_margin_ps -repair_tns 100
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
if {[info exists ::env(CTS_HOLD_DB)]} {
    write_db $::env(CTS_HOLD_DB)
}
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_pct

detailed_placement
optimize_mirroring
estimate_parasitics -placement

set prefix $build_dir/reports/4_cts
check_placement -verbose -report_file_name $prefix.check_placement.rpt

# Nets made here start as signal nets, and the global router gives the
# clock layers only to clock nets: in the first top pass the hub's net ran
# 173 um on M5.
foreach port [concat [list $clock_port] $extra_clock_ports] {
    foreach net [clock_nets $port] {
        $net setSigType CLOCK
    }
}

write_stage_db $build_dir/4_cts.odb

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

# Latency of every register and macro clock pin at SS, late; a hardened
# block's pin counts with the block's mean register arrival
set arrivals {}
foreach net [clock_nets $clock_port] {
    if {![is_leaf $net]} {
        continue
    }
    foreach iterm [load_iterms $net] {
        if {[clock_output [$iterm getInst]] eq "NULL"} {
            set arrival [get_property [sta_pin $iterm] arrival_max_rise]
            if {$iterm in $block_pins} {
                set arrival [expr {$arrival + $block_latency_ps}]
            }
            lappend arrivals $arrival
        }
    }
}
set latency_min  [tcl::mathfunc::min {*}$arrivals]
set latency_max  [tcl::mathfunc::max {*}$arrivals]
set latency_sum 0.0
foreach arrival $arrivals {
    set latency_sum [expr {$latency_sum + $arrival}]
}
set latency_mean [expr {$latency_sum / [llength $arrivals]}]

set clock_slew 0.0
set clock_cells 0
foreach net [clock_nets $clock_port] {
    foreach iterm [$net getITerms] {
        set clock_slew [expr {max($clock_slew, [get_property [sta_pin $iterm] slew_max])}]
    }
    if {[$net getFirstOutput] ne "NULL" && [[$net getFirstOutput] getInst] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match ICG* [[$driver getMaster] getName]]} {
            incr clock_cells
        }
    }
}
set clock_slew [expr {max($clock_slew, [get_property [get_ports $clock_port] slew_max])}]

set stream [open $prefix.clock_tree.txt w]
puts $stream "Branch balancing at SS, mean latency of each branch's sinks in ps"
puts $stream [format "%-5s %-24s %5s %-20s %9s %9s" round branch delays buffer latency offset]
puts $stream [join $balance_log \n]
puts $stream ""
puts $stream [format "%-24s %10d" sinks [llength $arrivals]]
puts $stream [format "%-24s %10.1f" latency_min_ss_ps $latency_min]
puts $stream [format "%-24s %10.1f" latency_mean_ss_ps $latency_mean]
puts $stream [format "%-24s %10.1f" latency_max_ss_ps $latency_max]
puts $stream ""
close $stream
foreach scene {ss tt ff} {
    report_clock_latency -scenes $scene -digits 1 >> $prefix.clock_tree.txt
}
report_clock_skew -setup -scenes ss -digits 1 >> $prefix.clock_tree.txt
report_clock_skew -hold -scenes ff -digits 1 >> $prefix.clock_tree.txt

read_sdc $::env(SETUP_SDC_FILE)
report_checks -path_delay max -group_path_count $path_report_count \
    -fields {slew capacitance fanout} -digits 1 > $prefix.setup_ss.txt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
read_sdc $::env(SDC_FILE)
set hold_ss [sta::worst_slack -min -scene ss]

set ::rsmp_corner FF
source $::env(LONGLIFE_TCL)
report_checks -path_delay min -scenes ff -group_path_count $path_report_count \
    -fields {slew capacitance fanout} -digits 1 > $prefix.hold_ff.txt
set hold [sta::worst_slack -min -scene ff]
set hold_tns [sta::total_negative_slack -min -scene ff]

utl::teeStringBegin
report_design_area
set area_line [string trim [utl::teeStringEnd]]
set utilization -1
regexp {(\d+)% utilization} $area_line -> utilization

set stream [open $prefix.summary.txt w]
puts $stream [format "%-24s %10.1f" setup_wns_ss_ps $wns]
puts $stream [format "%-24s %10.1f" setup_tns_ss_ps $tns]
puts $stream [format "%-24s %10.1f" hold_wns_ss_ps $hold_ss]
puts $stream [format "%-24s %10.1f" hold_wns_ff_ps $hold]
puts $stream [format "%-24s %10.1f" hold_tns_ff_ps $hold_tns]
puts $stream [format "%-24s %10.1f" clock_latency_min_ps $latency_min]
puts $stream [format "%-24s %10.1f" clock_latency_mean_ps $latency_mean]
puts $stream [format "%-24s %10.1f" clock_latency_max_ps $latency_max]
puts $stream [format "%-24s %10.1f" clock_skew_ps [expr {$latency_max - $latency_min}]]
puts $stream [format "%-24s %10.1f" clock_slew_max_ps $clock_slew]
puts $stream [format "%-24s %10d" clock_cells $clock_cells]
puts $stream [format "%-24s %10d" clock_splits $clock_splits]
puts $stream [format "%-24s %10d" shared_delays $shared_delays]
puts $stream [format "%-24s %10d" chain_strings [lindex $chain_string_counts 0]]
puts $stream [format "%-24s %10d" chain_string_cells [lindex $chain_string_counts 1]]
puts $stream [format "%-24s %10d" chain_strings_unplaced [lindex $chain_string_counts 2]]
puts $stream [format "%-24s %10.1f" block_latency_ps $block_latency_ps]
puts $stream [format "%-24s %10s" utilization_pct $utilization]
puts $stream [format "%-24s %10d" instances [llength [$block getInsts]]]
close $stream
