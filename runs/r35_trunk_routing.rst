.. ---------------------------------------------------------------
.. r35_trunk_routing.rst       Run R35, trunk routing and the ECO's rule
.. ---------------------------------------------------------------

==============================================================
R35 clock trunks routed first, and the ECO's flavor rule
==============================================================

Run R35 is a set of trials on run R34's databases (commit ca820e9), each
in a build folder of its own, from the stage that it changes on. They
decide the two flow changes that follow R34: the repair by rule of the
ECO rounds takes a driver at the top of its size ladder to a faster
flavor, and the routing stage routes the clock trunk nets alone before
every other net. Each trial ran the committed scripts of its row, by
hand, stage by stage, with the thread counts below; none is a clean
rebuild, and the next clean rebuild is the first full run of both
changes.

Transition miss at the top (trial R35f)
=======================================

R34's top left 8 scan-enable pins of u_ingest.write_column_q_reg at up to
78.1 ps at SS, all on net30828, whose BUFx16f driver the ECO's repair by
rule could neither size up nor split from (FLW-0088, record of run R34).
The rule now takes such a driver, a buffer or an inverter, to the next
faster flavor of the same size (RVT, LVT, SLVT), as the clock slew repair
already did for clock drivers. The kit draws the flavors alike but for
the implant layers, so the cell keeps its place.

Trial R35f ran the ECO stage with the new rule on R34's routed top (6
threads), then the final stage and the top's whole sign-off::

    [INFO FLW-0089] pins over the transition limit on extraction: 1 nets buffered, 0 drivers sized up, 1 drivers to a faster flavor
    [INFO FLW-0084] round 1  slew     0  cap    0  wns      9.1  tns        0.0  hold      2.3  clock slew   0  cells   166  unrouted   176  at 2069 s

The stage stopped clean after one round (34.9 minutes, R34 took 62.6 in
two rounds). Sign-off passed electrical at every corner and mode, and
failed only two items: the pending row of the transition miss, which has
nothing under it any more, and one routing marker::

    fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: inst:u_plane1 and net23807 at 90.694 159.568 um

The ECO round's router had ended with 120 markers, this one among them
(R34's ended with 103, which sign-off did not find). The flow now routes
again, in a session of its own, every net that a stage's last markers
name (route_clean.tcl), as trial R34i did by hand.

Trunk nets routed first
=======================

Run R34 left 13 stretches of wire off the trunk layers in the partition
and 356 at the top, most of them short runs between clock cells that
stand side by side, which the detailed router takes on the layers below
because it keeps to its guides only by cost (design review L-30). The
partition's trials below began from R34's clock-tree database (4
threads, the routing stage's global routing and repair at 8), the top's
from R34's clock-tree database with R34's partition views (6 threads).

+-------+--------------------------------------+----------------------------------+
| Trial | Change                               | Result                           |
+=======+======================================+==================================+
| R35a  | Partition: trunk nets routed alone   | Pass alone: 1 marker, 2 of 133   |
|       | with R34g's blockages (a session of  | trunk nets off. Other nets: the  |
|       | their own), then every other net in  | router ended with no marker.     |
|       | a new session with the trunk nets    | Sign-off's routing check on the  |
|       | held as blockages of their shapes    | final database: 26 markers on M4 |
|       |                                      | beside the trunk nets' via       |
|       |                                      | stacks (end-of-line keep-out 15, |
|       |                                      | corner spacing 6, end-of-line    |
|       |                                      | spacing 4, spacing 1), and 4 of  |
|       |                                      | M4.S.2 in its DRC                |
+-------+--------------------------------------+----------------------------------+
| R35b  | R35a's 2 nets routed alone again,    | Worse: clknet_0_clk_free came    |
|       | with the lower layers blocked round  | out with 67 um off its layers    |
|       | their stretches off the layers and   | and 6 shorts with the held nets  |
|       | the other trunk nets held; and with  | at its driver; with the others   |
|       | the other trunk nets left routed     | routed, 410 markers (stopped)    |
+-------+--------------------------------------+----------------------------------+
| R35c  | Partition: R35a's pass alone, then   | The router ended with no marker; |
|       | every other net with the trunk nets' | 6 trunk nets off                 |
|       | wires in place, not held             |                                  |
+-------+--------------------------------------+----------------------------------+
| R35d  | R35a with the trunk nets held as     | The router ended with no marker; |
|       | special wiring (copies of their      | 2 nets off. Sign-off's routing   |
|       | wires on special nets, as supply     | check: 37 markers of the same    |
|       | straps are drawn)                    | kinds on M2 to M5                |
+-------+--------------------------------------+----------------------------------+
| R35e  | R35d, then the router's own checker  | 318 markers, 270 of them within  |
|       | on every wire, and the 136 nets that | one signal net; routed again:    |
|       | it names routed again in a new       | 182 markers, 5 trunk nets off    |
|       | session                              |                                  |
+-------+--------------------------------------+----------------------------------+
| R35g  | Top: the pass alone (41 minutes of   | 7 markers, 86 of 641 trunk nets  |
|       | the routing stage's 50)              | off (R34: 250 nets)              |
+-------+--------------------------------------+----------------------------------+
| R35h  | Top: the pass alone with the guides  | 119 nets off (stopped after 20   |
|       | of the nets with a port cut from the | passes)                          |
|       | blockages only on their own layers   |                                  |
+-------+--------------------------------------+----------------------------------+
| R35j  | Partition: R35c, then the ECO stage, | SIGNOFF PASS (27 passed); 6      |
|       | the new clean-up, the final stage    | trunk nets off, 10 stretches     |
|       | and the whole sign-off               |                                  |
+-------+--------------------------------------+----------------------------------+
| R35i  | Top: R35g, then R35c's way, the ECO  | Router: no marker after the      |
|       | stage with the new rule, the clean-  | other nets, none after the ECO's |
|       | ups, the final stage and the whole   | two rounds. Sign-off: 27 passed, |
|       | sign-off                             | failed levels and record only,   |
|       |                                      | see below. 92 trunk nets off,    |
|       |                                      | 145 stretches                    |
+-------+--------------------------------------+----------------------------------+

Held nets and the router's rules
================================

Held as blockages (R35a) or as special wiring (R35d), the trunk nets keep
more of their wire on their layers, but the router keeps the other nets
only at the kit's spacing from them, not at its end-of-line and corner
rules, and counts none of those markers; sign-off's routing check finds
them once the nets are back. Grown by 0.04 um on every side to stand for
those rules, the special copies left 66 markers that the router could
not clear in the partition (stopped). The router also reads blockages and
special wiring only when it first reads the database in a session: a
second run in the same session keeps what the first one read. Run R34b,
which held the trunk nets in the session that had routed them alone, is
explained by this (775 and 6,223 markers); the flow therefore routes the
trunk nets alone, every other net, and the nets left in markers, each in
a session of its own.

With the trunk nets' wires in place as routed nets (R35c), the router
judges them by every rule and moves a few of them: 6 nets off in the
partition where held nets left 2. This is what the flow does now. The
pass alone takes 6 minutes in the partition and 33 at the top.

Results
=======

+-------------------------------+------------------------+------------------------+
| Figure                        | R34                    | R35 trials             |
+===============================+========================+========================+
| rsmp_plane sign-off           | PASS                   | PASS (R35j, 27 passed) |
+-------------------------------+------------------------+------------------------+
| rsmp_plane setup, hold        | +15.3, +9.6 ps         | +12.5, +10.1 ps (R35j) |
+-------------------------------+------------------------+------------------------+
| rsmp_plane IR drop, power     | 0.434%, 0.463%;        | 0.434%, 0.462%;        |
|                               | 14.04 mW               | 14.03 mW (R35j)        |
+-------------------------------+------------------------+------------------------+
| rsmp_plane trunk layers       | 13 stretches           | 10 stretches on 6 nets |
|                               |                        | (R35j)                 |
+-------------------------------+------------------------+------------------------+
| rsmp_top sign-off             | OPEN (electrical)      | 27 passed, levels and  |
|                               |                        | record failed on the   |
|                               |                        | trial's missing        |
|                               |                        | partition folder; both |
|                               |                        | pass with it (R35i)    |
+-------------------------------+------------------------+------------------------+
| rsmp_top setup, hold          | +9.9, +8.3 ps          | +13.6, +9.7 ps (R35i)  |
+-------------------------------+------------------------+------------------------+
| rsmp_top IR drop, power       | 1.30%, 1.28%;          | 1.30%, 1.28%;          |
|                               | 82.18 mW               | 82.18 mW (R35i)        |
+-------------------------------+------------------------+------------------------+
| rsmp_top data transition      | 78.1 ps on 8 pins      | passes (R35f)          |
+-------------------------------+------------------------+------------------------+
| rsmp_top trunk layers         | 356 stretches, 639 um, | 145 stretches on 92    |
|                               | 38 over 3 um, longest  | nets, 235 um, 15 over  |
|                               | 31.5 um                | 3 um, longest 15.7 um  |
|                               |                        | (R35i)                 |
+-------------------------------+------------------------+------------------------+

The top through the new stages (trial R35i)
============================================

The routing stage's first session took 50 minutes (the pass alone 33 of
them), the other nets 26, the clean-up none (no marker). The ECO stage
ran two rounds in 32 minutes: the routed top had 3 data pins over 75 ps,
setup -4.8 ps and hold -6.7 ps on extraction; the first round left 2
pins, which the second sized up::

    [INFO FLW-0084] round 1  slew     2  cap    0  wns     12.8  tns        0.0  hold      2.0  clock slew   0  cells   209  unrouted   223  at 1146 s
    [INFO FLW-0084] round 2  slew     0  cap    0  wns     12.8  tns        0.0  hold      2.0  clock slew   0  cells     2  unrouted     4  at 1928 s

The ECO rounds moved 6 clock wires, and the trunk nets off their layers
went from 89 after routing to 92. The whole sign-off passed 27 checks,
routing, DRC, LVS and electrical among them, and failed two: levels
("rsmp_plane: no run of its own has judged this GDS") and record
(power 26.0 mW where 82.15 was recorded), because the trial's build
folder held R34's partition databases but not the partition's sign-off
folder, from which sign-off takes each partition's power. With R34's
partition sign-off folder copied in, ``signoff run --only
power,ir,levels,record`` passed all four: 82.18 mW, IR drop 1.30% VDD and
1.28% VSS. The top has therefore passed every check on these databases,
but not in one whole run.

The top's trunk nets off their layers lie mostly among the packed clock
cells in the bus channel between x = 60 and 100 um (clock gates and the
delay chains beside them), where the keep-outs round the pins of
neighbouring clock cells leave the lower layers open between them: 77 of
the 86 nets that the pass alone left off are short nets, over which the
blockages stood. The longest stretch, 15.7 um on M5 of
clk_repeat_21_net towards u_plane3, runs along the partition's edge.

The project's own checks ran on R35i's top with R34's partition
(``make own-checks`` in the trial's build folder):

- pass: clock slew at every clock-tree pin of both levels at every
  corner and mode; scan shift; unknowns after reset; flat timing of both
  levels (setup +5.3 ps at SS, hold +9.6 ps at FF, clk insertion 475.3 to
  537.6 ps and skew 62.3 ps at SS, where R34 had 52.6 ps); IR drop with
  the memories at the specified powers;
- fail: the trunk layers (145 stretches at the top, and R34's 13 in the
  partition, whose databases the folder held); the targets, on the
  partition's starting utilization only (SLVT 16.9% and 10.9%, IR sum
  1.72% VDD and 1.75% VSS pass);
- cannot run, so failed: the timing models, since the trial wrote no
  hand-off views.

.. figure:: pictures/rsmp_top_final_r35i.png

   rsmp_top after trial R35i's final stage.

What was not run or not checked
===============================

- No trial is a clean rebuild, and the top's trials read R34's partition
  views, not those of R35j. ``make signoff`` has not run with the new
  routing stage. R35j's partition stages were run again through ``make``
  at commit 56197c4 with the Makefile's 8 threads, from R34's clock-tree
  database, and its sign-off passed with the same figures.
- The own checks ran on R35i's top only (above), not on R35j's partition
  with it: the partition's own checks read the partition's databases of
  R34 there.
- The hand-off views and manifest stay those of run R32.
- The scripts of trials R35a, R35b, R35d, R35e, R35h and of the grown
  special copies are not committed.
