.. ---------------------------------------------------------------
.. r31_held_wide_nets.rst      Runs R31 and R32, wide nets held in the ECO rounds
.. ---------------------------------------------------------------

==============================================================
R31 and R32 the ECO rounds hold the wide clock nets
==============================================================

Runs R31 and R32 took the top's last sign-off miss of run R30 (setup
-2.6 ps after an ECO round that rerouted the trunk) to its cause, and
ran the changed ECO stage on R30's routed top with ``make signoff``.

Cause read on run R30
=====================

R30's ECO round put a strip of blockage along each long side of every
wide wire (0.096 um on M6 and M7), from 0.032 um to 0.071 um off its
edge, to keep other nets at the kit's 0.072 um. Three trials on R30's
routed top (5_route.odb), each running the round's detailed routing
alone with 6 to 12 threads, read what the router did with them:

+-------+--------------------------------------+-----------------------------+
| Trial | Round's routing                      | Router after its passes     |
+=======+======================================+=============================+
| R31a  | R30's strips; every clock net's wire | 506, 506, 506 and 496       |
|       | typed FIXED (``setWireType``) or not | markers after four passes,  |
|       |                                      | the same with and without;  |
|       |                                      | 15 clock nets moved, among  |
|       |                                      | them clk_trunk and          |
|       |                                      | clk_trunk_south             |
+-------+--------------------------------------+-----------------------------+
| R31b  | strips cut where a clock wire, via   | 499 markers after the first |
|       | or supply strap comes within 0.032   | pass, 499 after the second  |
|       | um (179 strips, 28 cut)              | (stopped)                   |
+-------+--------------------------------------+-----------------------------+
| R31c  | no strips; the ten nets with a wide  | 2 markers after the first   |
|       | wire held as blockages of their own  | pass, 0 after the second;   |
|       | shapes                               | one other clock net moved   |
+-------+--------------------------------------+-----------------------------+

Of R31a's 496 markers, 284 were strips against clock wires and 187
strips against other nets. A strip is itself a shape within 0.072 um of
the wide wire that it lines, and the spacing table asks 0.072 um between
any shape and a wire wider than 0.032 um; it also stands within the
minimum spacing of a neighbour at a legal 0.072 to 0.103 um. The router
could clear such markers only by moving the clock wires, which is what
R30's round did: it rerouted the trunk and the wide nets at the minimum
width on M3 and M5.

A script of this run's own (not committed) measured every wire and via
shape of other nets on M6 and M7 against the 93 wide wires of R30's routed
top: none lies within 0.072 um. The routing stage, which routes the wide
nets with the rule spaced at 0.072 um since run R30, already keeps the
kit's spacing; R30's record read the round's first-pass markers as
neighbours left by the routing stage, which was wrong.

A trial in which the held nets were marked special instead, with their
pins left on, stopped the router at its first pass::

    [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.

Changes
=======

- flow/common/eco.tcl (commit f5df461): no strips. While a round routes,
  each net with a non-default rule and a wide wire is held: its wire is
  detached and its pins disconnected, and every shape of the wire (wires
  and the boxes of its vias on each layer) becomes a blockage of the
  shape's own width. The router keeps the kit's spacing from the
  blockages, as from the supply straps, and has no such net to route.
  Afterwards the blockages go, and the pins, the wire and the clock
  tree's dont_touch marks are put back.
- flow/rsmp_top/eco.tcl (f5df461): a round repairs setup until the stage's
  extraction reads 3 ps (sign-off read 1.3 ps worse than the stage in
  R30), and the time box is 100 minutes.
- flow/common/eco.tcl (commit e1c710e, run R32): each round measures every
  clock-tree pin on its extraction, and the buffer or inverter that drives
  a pin over eco_clock_slew_target_ps (42 ps at the top) is taken to the
  next faster flavor of the same size (RVT to LVT, LVT to SLVT). The kit
  draws the flavors alike but for the implant layers, so a change of
  flavor counts as a changed cell neither for legalization nor for the
  stage's own unrouting of changed nets, and the clock tree's image
  compares footprints. The global router still routes such a cell's nets
  again (see R32).

R31, make signoff at f5df461
============================

Commit f5df461 was cloned into a fresh folder whose build/ was a link to
a copy of R30's stage folders (build/rsmp_plane and build/rsmp_top, with
their stamps), and ``make signoff`` ran there, followed by ``make
handoff-only RUN=R31``. Make reran what the changed scripts reach: the
partition's ECO stage, whose database came out identical byte for byte to
R30's so that no later stage of the partition ran, and the top's ECO stage
and every step after it. The top's stages up to routing are R30's, whose
inputs had not changed.

The top's ECO stage took 40 minutes (68 in R30):

+----------+-------+------+------+------+---------------+-------------------+
| Point    | Slew  | Cap  | WNS  | Hold | Cells changed | At                |
+==========+=======+======+======+======+===============+===================+
| routed   | 11    | 0    | +2.4 | -2.0 | --            | --                |
+----------+-------+------+------+------+---------------+-------------------+
| round 1  | 1     | 0    | -1.2 | +2.2 | 147, 154 nets | 1,389 s           |
|          |       |      |      |      | unrouted      |                   |
+----------+-------+------+------+------+---------------+-------------------+
| round 2  | 0     | 0    | +6.4 | +2.2 | 8, none       | 2,402 s           |
|          |       |      |      |      | unrouted      |                   |
+----------+-------+------+------+------+---------------+-------------------+

(ps, at the stage's extraction; slew counts data pins over 75 ps). Round
1's detailed routing began at 2,408 markers from the changed nets and
reached 0; round 2 repaired one pin by rule (a driver one size up) and
setup on 2 endpoints (7 cells resized, 6 of them to another flavor). The
ten wide nets were held in both rounds and came out with their wires; 4
clock wires of other nets moved. The ECO database keeps all 93 wide wires
on M6 and M7, and the same script found no shape of another net within
0.072 um of them.

Sign-off
--------

The partition's sign-off run ended ``SIGNOFF PASS rsmp_plane: 27 passed``
as in R30. The top's ended::

    SIGNOFF FAIL rsmp_top (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults

and its slack check failed only on ``nothing fails under the pending row
rsmp_top:slack: remove the row``: setup +6.6 ps at SS in mode func
(u_plane3 to scan_out[6]), hold +13.4 ps at SS, +16.0 ps at TT, +8.2 ps
at FF, mode shift +207.4 ps. Routing passes (0 violations), electrical
passes (worst 72.4 ps at SS), IR drop 1.304% VDD and 1.286% VSS, power
82.13 mW, DRC and LVS pass. The row is removed (see R32 for the run with
the row gone).

Own checks
----------

+---------------+---------+--------------------------------------------------+
| Check         | Verdict | Figure                                           |
+===============+=========+==================================================+
| clock_slew    | fail    | rsmp_top 1 pin over 45 ps at SS, 45.8 ps at      |
|               |         | clk_repeat_27/A (the end of a 52 um net from a   |
|               |         | BUFx8); 44.9 ps at clkbuf_0_u_ring.shadow_clk/A; |
|               |         | 39.6 ps at TT; rsmp_plane passes (42.3 ps)       |
+---------------+---------+--------------------------------------------------+
| trunk_layers  | fail    | rsmp_plane 12 stretches; rsmp_top 376 (463 in    |
|               |         | R30), 35 over 3 um, longest 19.5 um on M4; the   |
|               |         | trunk on M7 (clk_trunk 64.6 um, clk_trunk_south  |
|               |         | 77.0 um) with 1.4 um of clk_trunk on M5          |
+---------------+---------+--------------------------------------------------+
| scan_shift    | pass    | every chain of both levels                       |
+---------------+---------+--------------------------------------------------+
| xprop         | pass    | every control output known after reset           |
+---------------+---------+--------------------------------------------------+
| flat_timing   | fail    | setup -21.0 ps at SS in mode func (TNS -73.4 ps) |
|               |         | on the scan inputs scan_in[7], [6], [3], [2] and |
|               |         | [4] to the partitions' first scan flops; hold    |
|               |         | +8.2 ps at FF; clk insertion 485.7 to 542.4 ps   |
|               |         | (skew 56.7 ps), ring_clk 324.8 to 350.9 ps       |
|               |         | (26.1 ps) at SS                                  |
+---------------+---------+--------------------------------------------------+
| targets       | fail    | partition start 49.0%; SLVT 16.9% and 11.0%, IR  |
|               |         | sum 1.74% and 1.75% and channels pass            |
+---------------+---------+--------------------------------------------------+
| timing_model  | pass    | every model within 3.0 ps of its database at SS, |
|               |         | TT and FF                                        |
+---------------+---------+--------------------------------------------------+
| ir_spec       | pass    | memories at the specification's powers           |
+---------------+---------+--------------------------------------------------+

``make signoff`` ran from 07:47 to 09:36, 109 minutes. ``make
handoff-only RUN=R31`` followed; its views were not committed, as run R32
followed at once.

R32, make signoff at e1c710e
============================

Commit e1c710e was cloned into a fresh folder whose build/ was a link to
a copy of R31's stage folders, and ``make signoff`` ran there, followed by
``make handoff-only RUN=R32``. The partition's ECO stage ran again and
came out identical byte for byte, so no later stage of the partition ran;
the top's ECO stage and every step after it ran at e1c710e.

The top's ECO stage took 26 minutes and one round:

+----------+-------+------+------+------+-------------+---------------+---------+
| Point    | Slew  | Cap  | WNS  | Hold | Clock pins  | Cells changed | At      |
|          |       |      |      |      | over 42 ps  |               |         |
+==========+=======+======+======+======+=============+===============+=========+
| routed   | 11    | 0    | +2.4 | -2.0 | 5           | --            | --      |
+----------+-------+------+------+------+-------------+---------------+---------+
| round 1  | 0     | 0    | +5.2 | +2.2 | 0           | 141, 147 nets | 1,530 s |
|          |       |      |      |      |             | unrouted      |         |
+----------+-------+------+------+------+-------------+---------------+---------+

The five clock-tree pins over 42 ps at the stage's extraction were
clkbuf_0_u_ring.mirror_clk/A (43.6 ps), clkbuf_0_u_ring.shadow_clk/A
(44.9), clk_delay_free_0_0/A (42.9), clk_repeat_27/A (45.7) and
u_merge.u_credit3.u_gate_read.u_gate/CLK (43.6); their five drivers went
from LVT to SLVT. The global router's incremental mode took the nets of
the five changed cells as changed and destroyed their wires (a check on
R31's routed top showed it: after swapMaster of clk_own_hub_6 within
global_route -start_incremental, its output net had no wire after
-end_incremental), so the round routed nine clock nets again, among them
clk_own_hub_6_net, a wide net, which the router then routed with its rule
instead of holding it: 9 nets were held, and the ECO database has 90 wide
wires on M6 and M7, none with a shape of another net within 0.072 um. The
comments of flow/common/eco.tcl were corrected to say so in commit
3e63e67, which changes nothing else.

R33, the ECO stage at 3e63e67
-----------------------------

``make LEVEL=rsmp_plane final views`` and ``make LEVEL=rsmp_top final``
at commit 3e63e67, in a copy of R32's stage folders, ran both ECO stages
again (their script's comments had changed): both databases came out
identical byte for byte to R32's, and no later stage ran. R32's figures
are therefore those of 3e63e67's flow.

Sign-off
--------

The partition's sign-off run ended ``SIGNOFF PASS rsmp_plane: 27
passed``, as in R30 and R31. The top's sign-off in ``make signoff`` ended
``SIGNOFF FAIL`` with 28 checks passed and slack failed only on ``nothing
fails under the pending row rsmp_top:slack: remove the row``: setup +4.2
ps at SS in mode func (scan_in[5] to u_plane2), hold +13.4 ps at SS,
+16.0 ps at TT, +8.2 ps at FF, mode shift +207.1 ps at SS. Routing passes
(0 violations), electrical passes (worst 72.9 ps at SS, wire30259/A), IR
drop 1.304% VDD and 1.286% VSS, power 82.13 mW, the die-area goal
(75,562 um2), DRC and LVS pass.

The row was removed (commit 23e5376), and the top's whole sign-off ran
again on R32's databases at 23e5376 with ``signoff run
signoff/rsmp_top.toml -j 8`` into a folder of its own. It ended::

    SIGNOFF PASS rsmp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

(lock is not applicable only because the run's folder has no locked
limits beside it; ``signoff lock`` passes in the project's checkout).
``make handoff-only RUN=R32`` then ran at 23e5376 on R32's databases; its
manifest names that commit.

Own checks
----------

+---------------+---------+--------------------------------------------------+
| Check         | Verdict | Figure                                           |
+===============+=========+==================================================+
| clock_slew    | pass    | every clock-tree pin at every corner and mode:   |
|               |         | rsmp_top worst 41.8 ps at SS, 38.6 ps at TT,     |
|               |         | 37.1 ps at FF (clkbuf_0_u_ring.mirror_clk/A);    |
|               |         | rsmp_plane 42.3 ps                               |
+---------------+---------+--------------------------------------------------+
| trunk_layers  | fail    | rsmp_plane 12 stretches; rsmp_top 377, 39 over 3 |
|               |         | um, longest 32.3 um on M4 on the net             |
|               |         | ``clk_u_coef_u_input_u_gate_entry1``, routed     |
|               |         | again in the round; the trunk on M7 (clk_trunk   |
|               |         | 64.6 um, clk_trunk_south 77.0 um)                |
+---------------+---------+--------------------------------------------------+
| scan_shift    | pass    | every chain of both levels                       |
+---------------+---------+--------------------------------------------------+
| xprop         | pass    | every control output known after reset           |
+---------------+---------+--------------------------------------------------+
| flat_timing   | fail    | setup -19.0 ps at SS in mode func (TNS -77.6 ps) |
|               |         | on scan_in[5], [7], [6], [3] and [4] to the      |
|               |         | partitions' first scan flops; hold +8.2 ps at    |
|               |         | FF; clk insertion 482.7 to 542.6 ps (skew 59.9   |
|               |         | ps) at SS, skew 40.6 ps at TT and 43.4 ps at FF; |
|               |         | ring_clk 324.8 to 350.8 ps (26.0 ps) at SS       |
+---------------+---------+--------------------------------------------------+
| targets       | fail    | partition start 49.0%; SLVT 16.9% and 11.0%, IR  |
|               |         | sum 1.74% and 1.75% and channels pass            |
+---------------+---------+--------------------------------------------------+
| timing_model  | pass    | every model within 3.0 ps of its database at SS, |
|               |         | TT and FF                                        |
+---------------+---------+--------------------------------------------------+
| ir_spec       | pass    | memories at the specification's powers: sum      |
|               |         | 1.06% VDD, 1.14% VSS, at most 2%                 |
+---------------+---------+--------------------------------------------------+

``make signoff`` ran from 09:10 to 10:47, 97 minutes, and ended with
``make signoff: failed: rsmp_top own-checks``; its top sign-off step had
also failed, on the pending row alone.

Flat timing on the scan inputs
------------------------------

The top times a partition by its Liberty view, which gives the path from
the partition's scan input pin to its first scan flop without the 5% OCV
and the aging derate (design review L-9). In flat timing the same path
(the partition's buffers between the pin and the flop, 147 ps of R30's
path to u_plane2) and the partition's own clock branch are derated, and
scan_in[5] to u_plane2 reads -19.0 ps where the top's sign-off reads +4.2
ps. The paths cross the die from the north edge (about 350 ps of the top's
buffers and wire in R30's path). Closing them needs the top to keep the
partitions' derating in hand on these inputs, or the partition fewer hold
buffers behind its scan inputs; neither was done in these runs.

Next
====

Flat timing on the scan inputs, the trunk-layer stretches (the
partition's pin drops and the top's hub and branch nets off M6 and M7),
and the partition's starting utilization stay open.
