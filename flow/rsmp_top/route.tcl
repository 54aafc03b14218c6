# ---------------------------------------------------------------
# route.tcl                    Top routing settings
# ---------------------------------------------------------------

# The tree builder gives each subtree's root net double spacing. At the
# top the global router then ran out of room in the bus channel and the
# southwest slot, and gave the rules up one net at a time, fifty rounds
# each, for over twenty minutes on two nets. Only the trunk and clk's long
# clock nets that drive no register (clock_wide_reach_um) keep or get the
# wide rule, the latter only while they have no wire, so that the ECO
# stage, which sources this file on the routed database, keeps them as
# routed.
proc clock_net_reach {net} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
        return -1
    }
    set box [[$output getInst] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
            return -1
        }
        set box [[$iterm getInst] getBBox]
        set reach [expr {max($reach, abs(([$box xMin] + [$box xMax]) / 2 - $x0) +
                                     abs(([$box yMin] + [$box yMax]) / 2 - $y0))}]
    }
    return $reach
}

# Only clk's tree is widened. With ring_clk's root net wide as well,
# which crosses clk's root in the north strip, the global router stopped
# on an edge usage that had wrapped round (GRT-0229 at the clk root, the
# first routing of run R30); ring_clk's pins stayed under 44 ps on run R29.
if {[info procs clock_nets] eq ""} {
    source $flow_dir/common/clock_nets.tcl
}
set narrow_nets {}
foreach port $extra_clock_ports {
    foreach net [clock_nets $port] {
        lappend narrow_nets [$net getName]
    }
}

set wide_rule [[ord::get_db_block] findNonDefaultRule clock_wide]
set wide_reach [ord::microns_to_dbu $clock_wide_reach_um]
set cleared 0
set widened 0
set long_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] in $clock_wide_nets} {
        continue
    }
    if {$wide_rule ne "NULL" && $clock_wide_reach_um > 0 && [$net getName] ni $narrow_nets &&
        [clock_net_reach $net] > $wide_reach} {
        incr long_nets
        if {[$net getNonDefaultRule] ne $wide_rule && [$net getWire] eq "NULL"} {
            $net setNonDefaultRule $wide_rule
            incr widened
        }
        continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::info FLW 70 "double-spacing rule taken off $cleared clock nets"
utl::info FLW 91 "$long_nets clock nets reach over $clock_wide_reach_um um, $widened given the wide rule"

# The first pass is to reach GDS however dirty: global routing goes on
# with overflow where it has to, and the stage's summary counts it
set route_allow_congestion 1

# Repair after global routing inserted some 1,000 buffers and rerouted
# them incrementally, which stopped at the stock adjustment of a quarter
# (GRT-0232, with the router's advice of 13%). The top keeps less back.
set route_layer_adjustment 0.15
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# Repair with incremental routing, which in the first pass (run R9) ran
# for half an hour without finishing its first round, took about a
# quarter of an hour on the top of run R27. Routing every net again after
# each repair instead (run R24) moved the nets that had passed, and 42
# data pins missed the transition limit once routed, against 19 (run R25).
set route_repair 1

# With the common fifth in hand, 25 data pins were still over the limit
# after two rounds of slew repair and 19 once routed (run R25). The top
# keeps 30% in hand and repairs again while any slew fails, up to four
# rounds: none was left at global route and 6 once routed (run R27).
set route_slew_margin_pct 30
set route_slew_rounds 4

# Nets between the north strip and the bus channel cross the plain channel
# or the partitions, where no repeater can stand. Routed on M2 and M3 they
# reached 482 ps of transition (run R12), so the global router assigns
# layers by resistance and puts such long nets on the upper layers.
set route_resistance_aware 1

# The placement stage's buffers on nets over the partitions were legalized
# side by side at a partition's edge or in the column, each driving the
# next across a fraction of a micron: the scan output from u_plane1 passed
# six such, 120 ps of its path (run R27). They are taken out before global
# routing.
set route_unstring_um 2.0

# Setup on the scan ports' long paths lost 17 to 19 ps from the repaired
# global route to the routed database (runs R27 and R28), so the top
# repairs setup at global route with 20 ps in hand
set route_setup_margin_ps 20
