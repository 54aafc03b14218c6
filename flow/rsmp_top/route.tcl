# ---------------------------------------------------------------
# route.tcl                    Top routing settings
# ---------------------------------------------------------------

# The tree builder gives each subtree's root net double spacing. At the
# top the global router then ran out of room in the bus channel and the
# southwest slot, and gave the rules up one net at a time, fifty rounds
# each, for over twenty minutes on two nets. Only the trunk keeps its
# wide rule.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] in $clock_wide_nets} {
        continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::info FLW 70 "double-spacing rule taken off $cleared clock nets"

# The first pass is to reach GDS however dirty: global routing goes on
# with overflow where it has to, and the stage's summary counts it
set route_allow_congestion 1

# Repair after global routing inserted some 1,000 buffers and rerouted
# them incrementally, which stopped at the stock adjustment of a quarter
# (GRT-0232, with the router's advice of 13%). The top keeps less back.
set route_layer_adjustment 0.15
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# Repair inside incremental routing ran single-threaded for half an hour
# at the top without finishing its first round (repair_design had printed
# only its table's header). The first pass goes to detailed routing with
# the repair of the clock tree stage.
set route_repair 0

# Nets between the north strip and the bus channel cross the plain channel
# or the partitions, where no repeater can stand. Routed on M2 and M3 they
# reached 482 ps of transition (run R12), so the global router assigns
# layers by resistance and puts such long nets on the upper layers.
set route_resistance_aware 1
