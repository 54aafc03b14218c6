# ---------------------------------------------------------------
# eco.tcl                      Top ECO round after routing
# ---------------------------------------------------------------

# Once the repair after global routing had brought the routed top to a
# few misses (setup -0.8 ps, hold -0.6 ps, 5 data pins over 75 ps, run
# R28b), the stage runs one round on them, which met setup and hold there
# (+9.0 and +1.6 ps, run R28c). Hold is repaired to 2 ps: at the common 10
# ps a round on run R27 put in 695 cells for a miss of 1.2 ps and worsened
# setup by 5.5 ps (run R27b).
set eco_max_rounds       1
set eco_hold_margin_ps   2
