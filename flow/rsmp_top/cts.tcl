# ---------------------------------------------------------------
# cts.tcl                      Top clock trunk, pin to bus channel
# ---------------------------------------------------------------

# The root buffer stands in the north strip below the clk pin, which lies
# over the plain channel between the two upper partitions. The trunk runs
# south down that channel on M7 to the hub in the bus channel, where the
# partitions' branch and the top's own branches start.
set clock_port clk

# The trunk from the root to the hub is about 140 um, driven by the
# largest buffer, repeated halfway in the channel's column of rows and
# routed wide (clock_wide_nets in the level's settings)
set clock_root_cell BUFx16f_ASAP7_75t_L

# The 262 ungated registers lie from the north strip to the south edge:
# a branch of their own for every 30 or so
set free_branch_size 30

# Over the partitions a repeater's midpoint lands on a block, and the
# repair had strung eleven repeaters side by side before one register
set clock_repeats_per_load 2

# Branch buffers that legalization moved away from the crowded hub made
# the own hubs' nets long enough to split. Copies of the shared cell then
# hung on the hub's net, 24 of them, which slowed the partitions' side by
# 45 ps, so the hub's loads are never split: six branches an own hub keep
# the shared cell's net short.
set own_hub_fanout 6

set upper_west [[$block findInst [lindex [dict keys $plane_slots] 0]] getBBox]
set upper_east [[$block findInst [lindex [dict keys $plane_slots] 1]] getBBox]
set lower_west [[$block findInst [lindex [dict keys $plane_slots] 2]] getBBox]

set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set core    [$block getCoreArea]
set root_x  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y  [expr {[$core yMax] - [ord::microns_to_dbu 2.16]}]
set hub_x   [expr {([$upper_west xMax] + [$upper_east xMin]) / 2}]
set hub_y   [expr {([$lower_west yMax] + [$upper_west yMin]) / 2}]
set trunk_repeater_at [list [expr {$hub_x - [ord::microns_to_dbu 0.594]}] \
    [expr {([$upper_west yMin] + [$upper_west yMax]) / 2}]]

# The partitions' clock pins face the bus channel from x = 41 um to 222
# um. Their branches start at a block hub in the channel between them, so
# that u_plane3's pin is not reached across the whole channel from the
# hub at its west end.
set block_hub_y $hub_y

