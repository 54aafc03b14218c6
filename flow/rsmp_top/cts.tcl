# ---------------------------------------------------------------
# cts.tcl                      Top clock trunk, pin to bus channel
# ---------------------------------------------------------------

# The root buffer stands in the north strip below the clk pin, which lies
# over the plain channel between the two upper partitions. The trunk runs
# south down that channel on M7 to the hub in the bus channel, where the
# partitions' branch and the top's own branches start.
set clock_port clk
set extra_clock_ports {ring_clk}

# The plain channel holds no cells, so the trunk from the root to the hub
# is one wire of about 140 um, driven by the largest buffer and routed at
# double width and spacing (clock_wide_nets in the level's settings)
set clock_root_cell BUFx16f_ASAP7_75t_L

# The 262 ungated registers lie from the north strip to the south edge:
# a branch of their own for every 30 or so
set free_branch_size 30

# Over the partitions a repeater's midpoint lands on a block, and the
# repair had strung eleven repeaters side by side before one register
set clock_repeats_per_load 2

# Branch buffers that legalization moved away from the crowded hub made
# the own hubs' nets long enough to split, and each split copy hung on the
# hub's own net, which cannot split since it hangs on the trunk: four
# branches an own hub
set own_hub_fanout 4

set upper_west [[$block findInst [lindex [dict keys $plane_slots] 0]] getBBox]
set upper_east [[$block findInst [lindex [dict keys $plane_slots] 1]] getBBox]
set lower_west [[$block findInst [lindex [dict keys $plane_slots] 2]] getBBox]

set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set core    [$block getCoreArea]
set root_x  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y  [expr {[$core yMax] - [ord::microns_to_dbu 2.16]}]
set hub_x   [expr {([$upper_west xMax] + [$upper_east xMin]) / 2}]
set hub_y   [expr {([$lower_west yMax] + [$upper_west yMin]) / 2}]
