# ---------------------------------------------------------------
# settings_eco.tcl             Routed-database ECO defaults
# ---------------------------------------------------------------

# Margins as after global routing. New nets are judged on placement
# estimates until they are routed, so slew keeps the same fifth in hand.
set eco_slew_margin_pct    20
set eco_setup_margin_ps    5
set eco_hold_margin_ps     10
set eco_hold_buffer_pct    40

# Setup repair passes in one round, to bound its run time
set eco_setup_passes       10

# Worst setup slack on the stage's extraction below which a round repairs
# setup. Sign-off's extraction can read a little worse than the stage's.
set eco_setup_target_ps    0.0

# Pins that extraction finds over the transition limit are repaired by
# rule besides design repair: loads farther than the split distance from
# their driver, with those within the group distance of the farthest, go
# to a new buffer of this cell halfway; otherwise the driver is sized up.
set eco_slew_split_um      20.0
set eco_slew_group_um      10.0
set eco_slew_buffer_cell   BUFx4_ASAP7_75t_L

# Clock-tree pins over this slew at the worst corner have their driver
# taken to a faster threshold flavor of the same size; 0 leaves the tree
set eco_clock_slew_target_ps 0.0

# Rounds in which design repair runs; later rounds repair only by rule
set eco_design_repair_rounds 99

# Time box. A round repairs, legalizes and routes again. No further round
# starts after this many, once the time below is spent, or when a round
# improved neither slew, setup nor hold.
#
# No round runs for now: on the partition (run R11) both rounds' detailed
# routing stalled at 448 violations, 202 of them shorts, after a pin had
# lost its access point to a new buffer, so the stage measures the routed
# database and passes it on.
set eco_max_rounds         0
set eco_time_limit_min     60
set eco_min_gain_ps        1.0

# Detailed routing again after DRT-1231, with the named nets unrouted
set eco_route_retries      2

# Setup misses left after the rounds: cells on this many worst paths go
# to a faster flavor, in at most this many passes
set eco_flavor_paths       50
set eco_flavor_passes      2
