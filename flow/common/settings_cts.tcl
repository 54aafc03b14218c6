# ---------------------------------------------------------------
# settings_cts.tcl             Clock tree defaults for every level
# ---------------------------------------------------------------

# Trunk, branches and macro drivers, LVT like the flops
set clock_root_cell      BUFx12_ASAP7_75t_L
set clock_branch_cell    BUFx8_ASAP7_75t_L
set clock_delay_cell     BUFx2_ASAP7_75t_L
set clock_delay_step_ps  22.0
set clock_chain_far_um   40.0
# A delay chain farther than clock_chain_far_um from its source stands at
# this fraction of the way to its branch buffer; with the split, its last
# cell stands halfway between there and the branch buffer
set clock_chain_far_fraction 0.5
set clock_chain_far_split    0
set clock_macro_cell     BUFx12_ASAP7_75t_L

# Clock pins of the kit's memories. The tree builder would give them a
# tree of their own, clocked well apart from the registers, so they are
# taken off before it runs and driven from a branch that is balanced
# with the others.
set macro_clock_pins     {clk rclk wclk}

# Trunk nets that the level routes wide, which the placement estimate
# cannot see: the slew repair leaves them alone, and the routing stage
# gives them the wide rule (width and spacing by layer)
set clock_wide_nets      {}
set clock_wide_rule      {}
set clock_wide_spacing   {}

# Clock ports beside the level's main one, each of which gets a tree of
# the tree builder's own
set extra_clock_ports    {}

# Ungated registers in one branch (0) or in branches of about this many
# registers by position
set free_branch_size     0

# Repeaters that the slew repair may give one clock load, 0 for no limit
set clock_repeats_per_load 0

# Branches on each buffer of the own hub, with hardened blocks
set own_hub_fanout       8

# Height of the block hub, which starts the hardened blocks' branches
# between their pins, or {} for branches straight from the hub
set block_hub_y          {}

# Subtrees below the branches
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer      BUFx12_ASAP7_75t_L
#
# Leaf clusters of 20 registers within 30 um: with 30 within 50 um, leaf
# nets routed on M2 and M3 reached 50.3 ps of clock slew at TT in the
# partition (run R11), where the estimate on the trunk's layer had them
# under the target
set cts_cluster_size     20
set cts_cluster_diameter 30

# Clock nets over this transition at SS get a larger driver, or are split
# when theirs is the largest
set clock_slew_target_ps 38.0

# Clock nets that reach farther than this from their driver aim at the
# lower target below (0 for none)
set clock_slew_long_um   0
set clock_slew_long_ps   38.0

# Clock nets that drive more than this many clock buffers aim at the
# target below (0 for none)
set clock_slew_fanout    0
set clock_slew_fanout_ps 38.0
set clock_upsize_cells   {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                          BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_gate_cells     {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
                          ICGx5_ASAP7_75t_L}

# Branch balancing at SS: delay cells at the hub, then the size of the
# branch buffer
set clock_branch_cells   {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
                          BUFx16f_ASAP7_75t_L}
set balance_tolerance_ps 3.0
set balance_rounds       4

# Repair after the tree. The hold margin covers the few picoseconds that
# flat timing of the hierarchy loses against the block alone.
set cts_setup_margin_ps  10
set hold_margin_ps       10

# Routed wires came out up to 18% slower in transition than the
# placement estimate, so the repair after the tree aims a fifth below the
# limits
set cts_slew_margin_pct  20

# Hold buffers allowed after the tree and after global routing, in
# percent of the instances. The memories' inputs need about 50 ps of hold
# at every corner, a few buffers each; at the top, hold repair after the
# tree took more than 6,000 buffers in a trial and stopped at the default
# share of a fifth.
set hold_buffer_pct      40

# Delay chains moved into strings of cells side by side, in their order
# (cts.tcl), and the reach within which two cells of a chain count as
# neighbours
set clock_chain_strings          1
set clock_chain_string_reach_um  5.0

# Branch buffers that start at the hub move toward their sinks by half the
# way and at most this far before the tree builder runs (cts.tcl); 0
# leaves them at the hub
set clock_branch_reach_um 0
