.. ---------------------------------------------------------------
.. r43_clean_rebuild.rst       Run R43, clock strings, and trials
.. ---------------------------------------------------------------

========================================
R43 clean rebuild with clock strings
========================================

Run R43 is ``make signoff`` from a clean checkout of commit 3d0d325 with
an empty build folder, started at 21:37. The commit places each delay
chain of the clock tree, and each run of clock cells of which every one
drives the next alone, as a string of cells side by side within 5 um of
the first (trials R42b to R42f). The partition's stages took 35 minutes
(routing 28), the top's 139 (routing 91, ECO 37). The session ended
during the own check of flat timing, at 01:18. The four own checks that
had not run (flat timing, targets, timing models, IR at the specified
memory powers) were run afterwards with ``make own-checks`` on the same
build folder, with no stage run again.

Run R42 was ``make signoff`` at commit 2c7efc3 (the flow of R40). Its
partition repeated R40's figures exactly, and it was stopped during the
top's routing to give the trials memory. It has no sign-off.

Results
=======

Both levels sign off::

    SIGNOFF PASS rsmp_plane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rsmp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The table below compares sign-off's figures with run R40's.

==================================  ==============  ==============
Figure                              R40             R43
==================================  ==============  ==============
rsmp_plane setup, SS                +16.9 ps        +5.1 ps
rsmp_plane hold, FF                 +8.9 ps         +8.6 ps
rsmp_plane IR drop, VDD / VSS       0.448 / 0.529%  0.348 / 0.376%
rsmp_plane power, workload          14.03 mW        14.02 mW
rsmp_top setup, SS                  +21.6 ps        +8.3 ps
rsmp_top hold, SS / TT / FF         +13.4 / +15.9   +22.3 / +17.7
                                    / +8.8 ps       / +10.1 ps
rsmp_top port-register skew, SS     44.9 ps         30.4 ps
rsmp_top worst data transition, SS  71.2 ps         74.0 ps
rsmp_top IR drop, VDD / VSS         1.303 / 1.281%  1.304 / 1.285%
rsmp_top power, workload            82.00 mW        81.91 mW
==================================  ==============  ==============

The top's worst setup path runs from scan_in[4] into u_plane2 through
fifteen buffers across the bus channel. The partition's worst path
(+5.1 ps) runs from cfg_offset_x_q_reg[9] into
u_address.read_address_reg[22]. Its tree had 24.0 ps of skew on the tree
stage's estimate against 25.5 in R40, but its setup margin fell by
11.8 ps.

Six of the eight own checks pass. Flat timing of both levels fails by
10.1 ps at SS in mode func, on the path that the top's sign-off reads at
+8.3 ps through the partition's view::

    read  func  SS: setup WNS    -10.1 ps (TNS -10), hold WNS     22.3 ps (TNS 0)
    FAIL  func SS: setup WNS -10.1 ps across the hierarchy
    read  func  SS: clk      register 11188 pins (6756 in partitions), insertion 464.1 to 517.3 ps, skew 53.2 ps

Inside the partition the path passes scan_in0_buffer (34.6 ps) and ends
at write_data_q_reg[9]/SI, whose clock arrives 409.2 ps after the edge.
The view's arcs carry no derate, so the top reads such a path 18.4 ps
better than flat timing does, where R37 showed 8.5 ps. The top's ECO
repaired setup only until its own extraction read 10 ps (+10.4 ps).

The clock strings made the tree across the hierarchy tighter: clk skew
53.2 ps at SS and insertion 464.1 to 517.3 ps, against R40's 82.8 ps and
462.7 to 545.5 ps. Clock slew passes at every clock-tree pin (top 40.0 ps
at clk_delay_free_3_0/A, partition 41.5 ps at SS). Targets, scan shift
and xprop pass.

The trunk-layer script fails with 45 failures, against R40's 69:

============================  ===============  ===============
Level                         R40              R43
============================  ===============  ===============
rsmp_plane, stretches (nets)  13 (8)           6 (5)
rsmp_top, stretches (nets)    56 (44)          39 (30)
Trunk nets off, partition     4, 4, 8          3, 1, 5
Trunk nets off, top           56, 42, 43       32, 26, 30
============================  ===============  ===============

The nets off are counted after the pass alone, after the repair and after
detailed routing. At the top 28 of the 39 stretches lie within the box
from (55, 125) to (80, 150) um round the hub, between the cells of the
delay chains and clock gates there, on M2 to M5 and each under 3.2 um.
One long stretch of 14.4 um on M5 is on clknet_0_u_merge.output_clk.
Read one by one on the final database, 16 of the top's 30 nets are
two-pin nets of a delay chain, and 11 of those join the chain's last cell
to the branch buffer that it feeds, 1 to 3 um away. The strings keep the
chains' cells together, but not the branch buffer at the end.
In the partition, 4 of the 5 nets are long tree nets (clknet_0_data_clk,
clknet_0_read_clk, clknet_0_address_clk, coord_clk) that detailed routing
routed again with an M3 or M4 bridge, and the fifth is the hub copy
clk_split_0_net with a 1.96 um M2 hop.

Decision
========

Commit 3d0d325 stays: both levels sign off, the trunk stretches fell by
a third at each level, and the tree across the hierarchy has 30 ps less
skew. Commit 07ad048 raises the top ECO's setup target to 25 ps, so that
the paths into a partition keep a margin for the view's missing derate
(trial R43a).

Trials
======

Each trial started from a database of R40, R42 or R43 at a pinned thread
count.

- R42a: the trunk repair runs in the pass alone's session, and the router
  reads blockages only at its first run in a session, so the repair
  routes against the pass alone's blockages. In R42's partition the M2 jog
  of u_gate_write.gated_clk at (49.08 to 50.12, 5.48) um crosses one of
  the repair's blockages, which the router's check in a fresh session
  flags as a short. The same repair in a session of its own (6 threads)
  left 13 partition nets off, against 4, because the router moved other
  trunk nets as well. The flow's comment says so since commit 3c35a00.
- R42b: strings of delay chains alone in the partition: 3 nets off after
  the pass alone (4), 7 nets with 10 stretches after detailed routing (8
  and 13), tree skew 24.1 ps (25.5).
- R42c: on R42b's routed partition, the trunk nets' wires from the pass
  alone were put back where detailed routing had changed them, the 143
  signal nets within 0.1 um lost their wires, and detailed routing ran
  again in a fresh session (20 iterations). It ended with no marker, but
  9 nets with 29 stretches were off, since the router routed trunk nets
  again (clknet_0_data_clk with 10.4 um on M4). Not taken.
- R42d: strings of delay chains at the top: 50 strings of 318 cells, tree
  skew 63.7 ps. Its routing was stopped by the machine's memory limit
  beside other runs.
- R42e: the strings of commit 3d0d325 at the top, from R42's placed top
  (6 threads): 90 strings of 445 cells, skew 63.3 ps (R42: 64.0), worst
  clock pin 37.0 ps, setup +9.8 ps on the tree stage's estimate (+14.3),
  hold +10.7 ps at FF (+9.2). The pass alone left 23 nets off (R40: 56),
  the repair 19 (42), with 16 markers. Stopped after routing.
- R42f: the same strings in the partition: 31 strings of 110 cells, skew
  24.0 ps, 3 nets off after the pass alone. Stopped, since R43 runs it.
- R43a: commit 07ad048's ECO target of 25 ps, on a copy of R43's build
  folder, where make ran again only the top's ECO and final stages
  (``make LEVEL=rsmp_top final``), then the top's sign-off, the hand-off
  views and the own checks (6 threads). The ECO's two rounds repeated
  R43's (+6.2 ps), and the flavor step took 50 cells to a faster flavor,
  where R43 took 20: +32.2 ps on the stage's extraction, hold still +2.0
  ps. Sign-off read setup +30.3 ps (coef_data[28] into u_coef.u_input)
  and scan_in[4] into u_plane2 at +58.5 ps, with hold, power (81.91 mW),
  IR drop and cell area as in R43. Flat timing passed at +5.1 ps, the
  partition's own path, with hold +8.6 ps at FF. The trunk layer script
  found R43's 45 failures. The top's sign-off failed only its record
  check, since runs/signoff.csv held setup at +6.9 ps, so the top's
  sign-off was run again with ``--record`` on the same databases, which
  wrote the new figures.

What was not run
================

- R43's own sign-off runs left runs/signoff.csv as it was. Its rows now
  hold the figures of a second whole sign-off run with ``--record`` of
  each level, the partition on R43's databases (SIGNOFF PASS) and the top
  on R43a's.
- The partition's lower setup margin (+5.1 ps against +16.9) was not
  read further.
