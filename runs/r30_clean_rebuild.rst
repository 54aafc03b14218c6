.. ---------------------------------------------------------------
.. r30_clean_rebuild.rst       Run R30, make signoff from a clean checkout
.. ---------------------------------------------------------------

==============================================================
R30 make signoff from a clean checkout, with its trials
==============================================================

Run R30 took the three misses of run R29's top (spacing markers beside
the wide clock trunk, data transitions, clock slew at the hub) to their
causes, and rebuilt both levels with ``make signoff`` from a clean
checkout.

Causes read on run R29
======================

- Routing: the trunk is 0.096 um wide on M6 and M7, where the kit's
  spacing table asks 0.072 um beside a wire wider than 0.033 um. Its rule
  was spaced at twice the minimum, 0.064 um. The ECO round's detailed
  routing put nets two tracks (0.064 um) from the trunk and rerouted the
  trunk itself (6 clock wires moved), and its own check of the routed
  database, like the router, found nothing there; sign-off reads the
  wires back from DEF and holds every net to the LEF's spacing.
- Data transitions: the round's design repair judges nets on placement
  estimates. The scan-enable leaf net in u_issue.g_broadcast[3] runs from
  a BUFx16f to a clock gate's enable 47 um away, and its estimate stayed
  under the limit where the extracted net reached 85.3 ps. The fourth pin
  (wire42653/A) was on a net that the round's own repair had made, a
  BUFx2 driving 25 um.
- Clock slew: both pins over 45 ps at SS lay on clk nets that drive no
  register and run about 70 um on M7 at the minimum width: a repeater
  71 um above u_merge.u_credit2's write gate (51.0 ps) and a hub branch
  to clk_delay_free_0_0 (47.2 ps). Both were already driven by BUFx16f.

Changes
=======

- flow/rsmp_top/settings.tcl: the trunk's rule keeps 0.072 um on M6 and
  M7; clk's nets that drive no register and reach a load over 60 um from
  their driver are routed with the wide rule as well
  (clock_wide_reach_um, applied in flow/rsmp_top/route.tcl).
- flow/common/eco.tcl: the pins that extraction finds over the transition
  limit are repaired by rule in each round (their far loads to a new
  BUFx4 halfway on a free site, or the driving buffer one size up), and
  design repair runs only in the first eco_design_repair_rounds rounds;
  the top runs two rounds, design repair in the first.
- flow/common/eco.tcl: while a round routes, each wide wire of a net with
  a non-default rule has a strip of blockage along each long side, from
  the minimum spacing (0.032 um) to the wide spacing (0.072 um) off its
  edge, held to the minimum width's rules.

Trials
======

R30b, ECO on R29's routed database
-----------------------------------

The ECO stage of commit 1109b74 (rule repair, two rounds, no strips) ran
in a scratch folder on R29's routed database, with the trunk's rule
spacing set to 0.072 um in the database first. The first round left 1
pin over 75 ps (5 before), setup +8.9 ps and hold +1.7 ps at the stage's
extraction; the second, by rule only, sized one driver and left none. It
took 38 minutes. ``signoff run --only routing,electrical`` on its final
database: electrical passes at every corner and mode; routing keeps 23
markers beside the trunk, among them the same nets at the same places as
in R29 (net42613 at 87.904, 276.010 um). The router kept neither the
rule's spacing nor the kit's; the strips above were the answer.

R30a, the first rebuild
-----------------------

``make signoff`` at commit 1109b74 stopped in the top's global routing::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (149, 494) usage=65443 limit=3400

at the clk root in the north strip, with 45 long clock nets given the
wide rule at 50 um reach.

R30c, global routing alone on R30a's clock tree
------------------------------------------------

Global routing only, 4 threads each, on R30a's clock-tree database:

+---------+----------------------------+------------------------+----------+
| Trial   | Trunk rule spacing         | Long nets wide         | Result   |
+=========+============================+========================+==========+
| v1      | 0.072 um                   | none                   | 0        |
|         |                            |                        | overflow |
+---------+----------------------------+------------------------+----------+
| v2      | twice the minimum          | 45, reach 50 um        | 0        |
+---------+----------------------------+------------------------+----------+
| v3      | three times the minimum    | 45, reach 50 um        | GRT-0229 |
+---------+----------------------------+------------------------+----------+
| v4      | 0.072 um                   | clk's tree only, 43,   | 885      |
|         |                            | reach 50 um            | overflow |
+---------+----------------------------+------------------------+----------+
| v5      | 0.072 um                   | clk's tree only, 7,    | 0        |
|         |                            | reach 60 um            | overflow |
+---------+----------------------------+------------------------+----------+

GRT-0229 came with ring_clk's root net wide across clk's root; at 50 um
most of the long nets start at the hub and filled it. The flow took v5
(commit 191ba34).

R30, make signoff
=================

Commit 1109b74 was cloned into a fresh folder whose build/ was a link to
an empty cache folder, and ``make signoff`` was started there (R30a). After
it stopped, the folder was brought to commit 191ba34 and ``make signoff``
was started again; the partition's stages were then up to date up to its
ECO stage, which ran again because its inputs had changed (clock_nets.tcl
became an input). While the top was in routing, the folder was brought to
commit 582611e, which changes only the ECO stage's scripts
(flow/common/eco.tcl, flow/common/settings_eco.tcl). The partition's
databases, GDS and views are identical byte for byte to R29's: its ECO
stage runs no round, so the change does not reach it. The top's stages
before the ECO stage ran on the inputs of 582611e, and the ECO stage and
everything after it ran at 582611e. ``make handoff-only RUN=R30`` followed.
Afterwards, ``make LEVEL=rsmp_plane final views`` at 582611e ran the
partition's ECO stage again on its changed inputs; its database came out
identical byte for byte, so no later stage of the partition ran.

The top's stages took: clock tree 7 minutes, routing 43, ECO 68, final 3.
The top's placement and scan databases were identical to R29's; its clock
tree differed from R29's by one mirrored cell in detailed placement
(16,554 against 16,555), so the top's stages from the clock tree on do
not repeat byte for byte between runs.

Routing and ECO
---------------

Routing: repair after global routing +12.2 ps of setup, 0 overflow, 0
violations from the detailed router, 8 clk nets given the wide rule. The
routed database had 11 data pins over 75 ps, setup +2.4 ps and hold
-2.0 ps at the ECO stage's extraction.

The ECO's first round repaired 3 nets by rule besides design repair and
put 186 strips beside 93 wide wires. Its detailed routing began at 3,125
violations, most of them shorts and spacing with the strips on M6 and M7,
that is, nets that the routing stage had left within 0.072 um of the wide
wires, and took 16 iterations and about 55 minutes to reach 0. The round
ended with no pin over 75 ps, setup -1.3 ps (scan_in[5] to u_plane2) and
hold -3.1 ps at the stage's extraction, past the stage's time box of 60
minutes, so the second round did not run.

The round rerouted 82 clock wires, among them the trunk and the 8 wide
nets: in the ECO's database none of them keeps a wide wire, and the trunk
runs on M3 and M5 (clk_trunk 50.8 um on M3, 15.2 um on M5;
clk_trunk_south 48.3 um on M3, 28.4 um on M5) instead of M7. The strips
or their shorts made the router take the wide nets up and route them
again at the minimum width and off their layers. This is the cause of the
clock-slew and trunk-layer figures below, and is open.

Correction, from run R31: the markers at the round's first pass were not
neighbours that the routing stage had left. R30's routed top has no shape
of another net within 0.072 um of its 93 wide wires; a strip is itself
within 0.072 um of the wide wire that it lines, and within the minimum
spacing of a neighbour at a legal 0.072 to 0.103 um, and the router
counted those (record of runs R31 and R32).

Sign-off
--------

The partition's sign-off run ended::

    SIGNOFF PASS rsmp_plane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The top's ended::

    SIGNOFF FAIL rsmp_top (not signed off): 26 passed; failed: routing, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

- routing: 0 violations, 0 opens, 0 shorts; the check failed only because
  the pending row rsmp_top:routing had nothing left under it. The row is
  removed.
- electrical: 0 pins over 75 ps at every corner and mode (worst
  wire30259/A at 72.9 ps at SS); failed only on its pending row, removed.
- slack: setup -2.6 ps at SS in mode func, one endpoint of 11,103:
  scan_in[5] to u_plane2/scan_in[1]. Hold +12.6 ps at SS, +16.0 ps at
  TT, +7.0 ps at FF; mode shift passes. It stands in signoff/pending as
  rsmp_top:slack.

Passing, among others: record (the recorded figures held), the die-area
goal (75,562 um2), clocks (port skew 28.9 ps at SS, clock slew 26.0 ps at
TT), IR drop (1.304% VDD, 1.286% VSS), power 82.13 mW, DRC, LVS, gate
simulation, the bench, mutants and coverage.

Own checks
==========

``make signoff`` ran from 02:40 to 05:54, 194 minutes, and ended with
``make signoff: failed: rsmp_top own-checks``. The own checks' verdicts
are given in the following table.

+---------------+---------+--------------------------------------------------+
| Check         | Verdict | Figure                                           |
+===============+=========+==================================================+
| clock_slew    | fail    | rsmp_top 5 pins over 45 ps at SS, worst 57.5 ps  |
|               |         | at clk_hub/A and 53.5 ps at clk_delay_free_0_0/A |
|               |         | (55.2 ps at TT, 55.0 ps at FF); rsmp_plane       |
|               |         | passes (42.3 ps)                                 |
+---------------+---------+--------------------------------------------------+
| trunk_layers  | fail    | rsmp_plane 12 stretches; rsmp_top 463, among     |
|               |         | them the trunk on M3 and M5 (clk_trunk 50.8 um   |
|               |         | on M3, clk_trunk_south 48.3 um on M3)            |
+---------------+---------+--------------------------------------------------+
| scan_shift    | pass    | every chain of both levels                       |
+---------------+---------+--------------------------------------------------+
| xprop         | pass    | every control output known after reset           |
+---------------+---------+--------------------------------------------------+
| flat_timing   | fail    | setup -27.9 ps at SS in mode func on the         |
|               |         | partitions' scan inputs (TNS -119 ps); hold      |
|               |         | +7.0 ps at FF; clk insertion 509.7 to 567.7 ps,  |
|               |         | skew 58.0 ps; ring_clk skew 26.1 ps at SS        |
+---------------+---------+--------------------------------------------------+
| targets       | fail    | partition start 49.0%; SLVT 16.9% and 11.0%, IR  |
|               |         | sum 1.74% and 1.75% and channels pass            |
+---------------+---------+--------------------------------------------------+
| timing_model  | pass    | every model within 3.0 ps of its database at SS, |
|               |         | TT and FF                                        |
+---------------+---------+--------------------------------------------------+
| ir_spec       | pass    | memories at the specification's powers: sum      |
|               |         | 1.06% VDD, 1.13% VSS, at most 2%                 |
+---------------+---------+--------------------------------------------------+

The longer clk insertion (up to 567.7 ps against 539.9 ps in R29) and the
clock slew at the hub follow from the trunk on M3 and M5. Flat timing on
the scan inputs misses by 27.9 ps where R29 missed by 16.4 ps; the paths
were not read further in this run.

Next
====

The ECO rounds must hold the clock nets' wires while they route, so that
the strips keep other nets off the wide wires without the trunk being
taken up; the round's time box must then leave room for the second round,
which in R30b repaired the last transition by rule. Both are open.
