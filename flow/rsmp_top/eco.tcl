# ---------------------------------------------------------------
# eco.tcl                      Top ECO rounds after routing
# ---------------------------------------------------------------

# Once the repair after global routing had brought the routed top to a
# few misses (setup -0.8 ps, hold -0.6 ps, 5 data pins over 75 ps, run
# R28b), the stage runs a round on them, which met setup and hold there
# (+9.0 and +1.6 ps, run R28c). Hold is repaired to 2 ps: at the common 10
# ps a round on run R27 put in 695 cells for a miss of 1.2 ps and worsened
# setup by 5.5 ps (run R27b).
set eco_hold_margin_ps   2

# The round's design repair, on estimates, left 4 data pins over 75 ps on
# run R29, one of them on a net that it had made itself. A second round
# repairs only by rule what the first round's extraction still finds
# over the limit, and setup or hold where they fail.
set eco_max_rounds           2
set eco_design_repair_rounds 1

# Sign-off read the top's worst setup path 1.3 ps worse than the stage's
# extraction (-2.6 against -1.3 ps, run R30), and flat timing of both
# levels reads the paths into a partition worse than the top does through
# the partition's view, whose arcs carry no derate: 8.5 ps worse in run
# R37 and 18.4 ps in run R43 (-10.1 against +8.3 ps on scan_in[4] into
# u_plane2, where the stage read +10.4 ps). Setup is therefore repaired
# until the stage reads 25 ps. In R43 only 7 endpoints of the top were
# under 25 ps at sign-off.
set eco_setup_target_ps 25.0

# The first round of run R30 took 68 minutes, 55 of them in detailed
# routing that cleared the strips beside the wide wires, and the 60-minute
# time box then kept the second round from starting
set eco_time_limit_min 100

# The clock slew check allows 45 ps at every clock-tree pin in every
# corner. With the wide nets held in the rounds, one pin stayed over it at
# SS (clk_repeat_27/A at 45.8 ps, at the end of a 52 um net from a BUFx8,
# run R31), and two more were within 1.5 ps. Their drivers go to a faster
# flavor below 42 ps on the stage's extraction.
set eco_clock_slew_target_ps 42.0
