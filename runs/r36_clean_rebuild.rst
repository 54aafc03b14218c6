.. ---------------------------------------------------------------
.. r36_clean_rebuild.rst       Runs R36 to R38, rebuild and setup ECO
.. ---------------------------------------------------------------

=====================================================
R36 clean rebuild, and R37 from the ECO stage
=====================================================

Run R36 is ``make signoff`` from a clean checkout of commit 76deb44 with
an empty build folder, the first clean rebuild with the routing stage of
commit 56197c4 (trunk nets routed first and alone) and the ECO's faster
flavor rule of commit 8471b84. Run R37 is ``make signoff`` at commit
4583cf1 in a copy of R36's stage folders: make reran the ECO stages of
both levels, whose script had changed, and the top's stages after its
own. The partition's ECO gave a database identical to R36's, so its final
stage did not run again. Run R38 reran the top's ECO and final stages at
commit abb9165 from R37's stage folders, with the top's sign-off and three
own checks. Trials R36a to R36d ran beside them, each in a build folder
of its own. Only R36a's change is committed.

Results of R36
==============

``make signoff`` ran from 21:11 to 00:17 and ended with ``make signoff:
failed: rsmp_top own-checks``. The partition's stages took 26 minutes.
The top's took 117, of which routing took 41 (global routing, repair and
the trunk nets alone), detailed routing 29 and the ECO 35::

    SIGNOFF PASS rsmp_plane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL rsmp_top (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults
    fail setup/func/SS: -0.002276 ns (at least 0), u_issue.low_mark_q_reg[2]/QN to u_ingest.u_skid.u_gate_entry1.u_gate/ENA; 1 of 11103 endpoints miss, by 0.002276 ns in all

The partition's figures equal those of trial R35j and of its run through
make at commit 56197c4. The top missed setup by 2.3 ps on one endpoint,
the enable of a clock gate. The gate stands at the head of its branch,
so its clock arrives 226 ps before the launching register's. The ECO's
second round found no gain on it, and sign-off read the stage's own
figure::

    routed   slew    13  cap    0  wns    -55.0  tns      -73.8  hold     -9.3  clock slew   6
    round 1  slew     0  cap    0  wns     -2.7  tns       -2.7  hold      0.4  clock slew   5  cells   171  unrouted   181  at 1217 s
    round 2  slew     0  cap    0  wns     -2.3  tns       -2.3  hold      0.4  clock slew   5  cells     1  unrouted     0  at 2045 s

Of the project's own checks, scan shift, xprop, the timing models and
the IR drop at the specified memory powers pass. Flat timing fails on the
same path (-2.3 ps at SS, hold +6.7 ps). Three more fail:

- Clock slew: 2 clock-tree pins of the top over 45 ps at SS, worst 50.6 ps
  at clk_split_86/A (47.0 ps at TT, 46.6 ps at FF). Both are loads of
  clk_free_8, a branch of ungated registers that a BUFx12 of the SLVT
  flavor drives over 56 um, with 23.5 um of its wire on M3 to M5. The
  ECO's clock slew repair found no faster flavor for the driver, and
  sign-off's clock transition check at TT passes.
- Trunk layers: the partition has 10 stretches on 6 nets, the top 272 on
  135 nets, 30 of them over 3 um, longest 23.5 um on M4 (clk_free_8).
  The top's pass alone left 111 trunk nets off their layers, against 86
  in trial R35i, and detailed routing 130.
- Targets: the partition starts at 49.0% against 48%, as in R34.

Setup by flavor (trial R36a, commit 4583cf1)
============================================

Setup repair could not shorten the path further. The ECO stage now ends
with a step for a setup miss that the rounds leave: the cells on the 50
worst paths go to the next faster flavor of their size, one step a pass,
and a pass that leaves hold below zero and worse than before is taken
back. The kit draws the flavors alike, so no wire moves and the last
extraction stays valid. Trial R36a ran the step alone on R36's ECO
database, with the rounds set to none (6 threads)::

    [INFO FLW-0107] flavor pass 1: 7 cells faster, setup -2.3 to 7.4 ps, hold 0.4 ps

Results of R37
==============

``make signoff`` ran from 23:46 to 01:10 and ended with ``make signoff:
failed: own-checks``. The ECO stage repeated R36's two rounds to the same
figures, and its new step then took 7 cells to a faster flavor::

    [INFO FLW-0084] round 2  slew     0  cap    0  wns     -2.3  tns       -2.3  hold      0.4  clock slew   5  cells     1  unrouted     0  at 2015 s
    [INFO FLW-0107] flavor pass 1: 7 cells faster, setup -2.3 to 7.4 ps, hold 0.4 ps

Both levels end ``SIGNOFF PASS``::

    SIGNOFF PASS rsmp_plane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rsmp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The following table gives the figures of sign-off and of the own checks
for R36 and R37. The partition's figures are the same in both runs.

+-------------------------------+------------------------+------------------------+
| Figure                        | R36                    | R37                    |
+===============================+========================+========================+
| rsmp_plane sign-off           | PASS (27 passed)       | PASS (27 passed)       |
+-------------------------------+------------------------+------------------------+
| rsmp_plane setup, hold        | +12.5 ps at SS, +10.1  | the same               |
|                               | ps at FF               |                        |
+-------------------------------+------------------------+------------------------+
| rsmp_top sign-off             | FAIL on slack (28      | PASS (29 passed)       |
|                               | passed)                |                        |
+-------------------------------+------------------------+------------------------+
| rsmp_top setup                | -2.3 ps at SS, on      | +7.7 ps at SS, on      |
|                               | u_gate_entry1's enable | scan_in[2] to u_plane1 |
+-------------------------------+------------------------+------------------------+
| rsmp_top hold                 | +6.7 ps at SS          | +6.7 ps at SS, +8.2 ps |
|                               |                        | at FF                  |
+-------------------------------+------------------------+------------------------+
| rsmp_top data transition      | 74.1 ps worst at SS    | 74.1 ps worst at SS    |
+-------------------------------+------------------------+------------------------+
| IR drop, VDD and VSS          | 0.434%, 0.462% and     | the same               |
|                               | 1.304%, 1.282%         |                        |
+-------------------------------+------------------------+------------------------+
| Power                         | 14.03 and 82.22 mW     | the same               |
+-------------------------------+------------------------+------------------------+
| Flat timing, setup at SS      | -2.3 ps (fails)        | -0.8 ps on scan_in[2]  |
|                               |                        | into u_plane1 (fails)  |
+-------------------------------+------------------------+------------------------+
| Clock slew, own check         | 50.6 ps at SS at the   | the same (fails)       |
|                               | top (fails)            |                        |
+-------------------------------+------------------------+------------------------+
| Trunk layers                  | 10 and 272 stretches   | the same (fails)       |
|                               | (fails)                |                        |
+-------------------------------+------------------------+------------------------+
| Starting utilization          | 49.0% (fails)          | the same (fails)       |
+-------------------------------+------------------------+------------------------+
| Scan shift, xprop, timing     | pass                   | pass                   |
| models, IR at specified power |                        |                        |
+-------------------------------+------------------------+------------------------+

Flat timing of both levels failed by 0.8 ps at SS on the path from
scan_in[2] to u_plane1/write_data_q_reg[2], which the top's sign-off
through the partition's view read at +7.7 ps (to u_plane1/scan_in[0])::

    330.0  840.4 v input external delay
    ...
     33.4 1317.4 v u_plane1/scan_in0_buffer/Y (BUFx2_ASAP7_75t_L)
    421.6 1364.6   clock network delay (propagated)
                     -0.8   slack (VIOLATED)

The ECO's rounds had run below their target of 3 ps in R36 and R37
alike, so commit abb9165 raises the top's target to 10 ps, which changes
only what the flavor step takes.

Setup to 10 ps at the top (run R38)
===================================

Run R38 ran at commit abb9165 in a copy of R37's stage folders, with the
partition's sign-off folder of R37: ``make LEVEL=rsmp_top final``, then
``make signoff-top``, then the own checks of flat timing, clock slew and
trunk layers. Make reran the top's ECO stage and its final stage. The
rounds repeated R36's, and the flavor step took 20 cells::

    [INFO FLW-0107] flavor pass 1: 20 cells faster, setup -2.3 to 13.5 ps, hold 0.4 ps
    SIGNOFF PASS rsmp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's setup is +11.7 ps at SS (scan_in[7] to u_plane3/scan_in[1]),
and hold is unchanged at +6.7 ps at SS and +8.2 ps at FF. Flat timing of
both levels passes with +3.3 ps at SS on scan_in[7] into
u_plane3/u_interpolate.pixel_data_reg[17], hold +6.7 ps, skew 64.0 ps and
insertion 481.3 to 545.3 ps. The clock slew check (50.6 ps at
clk_split_86/A) and the trunk layers (282 failures) fail as in R37. The
partition's sign-off, its stages and the own checks of scan shift,
xprop, targets, timing models and IR at the specified memory powers were
not run again in R38. The top's hand-off views were not written.

Trunk cells apart (trials R36b to R36d)
=======================================

At the top, 163 of the 165 off-layer stretches that trial R35i left after
the pass alone have their middle inside the 0.3 um keep-out of another
net's trunk pin, and none lies under a guide of a net with a port. The
balancing piles its delay chains, branch buffers and own hubs at the hub,
where the keep-outs of neighbouring cells meet and leave lanes open on M2
to M5. In trial R36b the tree stage moved every movable cell with a pin on
a trunk net, after the balancing, to the nearest free place on every
fourth row with a clear gap of 0.8 um to the next trunk cell in its row,
and held it there while the other cells were legalized. The pass alone
also blocked the layers below the trunk layers between each pair of pins
of a long trunk net within 6 um, where it had left them open. Trial R36c
added blockages round each pin of a long trunk net. Trial R36d ran R36c
at the top with the blockages of all nets made as one union less the
keep-outs, since separate blockages (about 500,000 with the moved cells)
took the top's pass alone past the machine's memory twice. The partition's
trials ran through make with 4 threads from synthesis, the top's from
R35i's placed database with 6 threads.

The table below gives the trunk nets left off their layers after the
pass alone and after detailed routing, with the tree stage's figures that
the moves changed.

+-------+----------------------------------+-------------+-------------+---------------------------+
| Trial | Change                           | Off after   | Off after   | Tree stage, SS estimate   |
|       |                                  | pass alone  | routing     |                           |
+=======+==================================+=============+=============+===========================+
| R36   | flow at commit 76deb44           | 2 and 111   | 6 and 130   | skew 29.2 and 49.0 ps,    |
|       | (partition and top)              |             |             | clock slew 38.2 and 41.4  |
|       |                                  |             |             | ps                        |
+-------+----------------------------------+-------------+-------------+---------------------------+
| R35i  | top at commit 56197c4, with R34's| 86 of 641   | 89          | skew 49.4 ps, latency     |
|       | partition views                  |             |             | 481.3 to 530.7 ps, clock  |
|       |                                  |             |             | slew 36.8 ps, setup +6.7  |
|       |                                  |             |             | ps                        |
+-------+----------------------------------+-------------+-------------+---------------------------+
| R36b  | partition, trunk cells apart,    | 2           | 6           | skew 42.6 ps, latency     |
|       | pair blockages                   |             |             | 258.4 to 301.0 ps         |
+-------+----------------------------------+-------------+-------------+---------------------------+
| R36c  | partition, R36b with pin         | 2           | 6           | as R36b                   |
|       | blockages                        |             |             |                           |
+-------+----------------------------------+-------------+-------------+---------------------------+
| R36d  | top, R36c with one union of      | 29 of 641,  | not run     | skew 112.6 ps, latency    |
|       | blockages                        | 11,380      |             | 497.4 to 610.0 ps, clock  |
|       |                                  | blockages   |             | slew 127.1 ps, setup      |
|       |                                  |             |             | -71.1 ps                  |
+-------+----------------------------------+-------------+-------------+---------------------------+

In the partition the moves changed nothing: its two nets off after the
pass alone are long ones, and the four more after routing are nets that
the detailed router took up again beside markers. At the top, from the
same placed database as R35i, the moves left a third of R35i's nets off
after the pass alone, but the tree
stage moved 1,130 cells by 2.9 um on average and the tree lost its
balance and its slew. The moves must keep each cell on its nets and
leave the balancing the last word before they can go into the flow, so
R36d was stopped before detailed routing and none of the changes is
committed. The union of blockages alone (11,380 where R36 made 201,560)
is worth taking over with the next trial of the pass alone.

What was not run
================

- R37 and R38 are not clean rebuilds. Their partition stages and their
  top stages up to routing are R36's.
- The clock slew miss at the top and the trunk layers are not fixed by
  R37 or R38: a fix belongs to the clock tree stage, which neither ran
  again.
