.. ---------------------------------------------------------------
.. r39_clean_rebuild.rst       Run R39, rebuild with grouped ties and tree fixes
.. ---------------------------------------------------------------

=====================================================
R39 clean rebuild with grouped ties and tree fixes
=====================================================

Run R39 is ``make signoff`` from a clean checkout of commit 56ef076 with
an empty build folder. The commit groups the partition's tie cells on
each memory's tied pins and changes the clock tree stage: fresh estimates
at every decision, a lower slew target for long nets at the top, far
delay chains nearer their own hub, and a fine balancing step that keeps
to the slew target. Trials R39a to R39d ran beside it or before it, each
in a build folder of its own: R39a on the partition through sign-off,
R39b to R39d on the top's clock tree stage from R36's placed database
(6 threads, 4 for R39d's tree stage), with R36's partition views.

Results of R39
==============

``make signoff`` ran from 03:33 to 06:37 and ended with ``make signoff:
failed: own-checks``, the trunk layers alone. The partition's stages took
24 minutes, the top's 115, of which routing took 43 (global routing,
repair and the trunk nets alone), detailed routing 25 and the ECO 34.
Both levels sign off::

    SIGNOFF PASS rsmp_plane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rsmp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

and seven of the eight own checks pass::

    ok    clock_slew    CHECK PASS: clock slew at most 45.0 ps at every clock-tree pin of rsmp_plane rsmp_top, modes func shift, corners SS TT FF
    FAIL  trunk_layers  CHECK FAIL: trunk layers, 143 failures
    ok    scan_shift    CHECK PASS: scan shift through every chain of rsmp_plane, rsmp_top
    ok    xprop         CHECK PASS: xprop, every control output known after reset
    ok    flat_timing   CHECK PASS: flat timing in modes func shift at corners SS TT FF, setup and hold met, skew at most 100.0 ps and insertion at most 595.0 ps
    ok    targets       CHECK PASS: targets (channels, ir, slvt, utilization)
    ok    timing_model  CHECK PASS: timing models of rsmp_plane rsmp_top within 3.0 ps of their databases at SS TT FF
    ok    ir_spec       CHECK PASS: IR drop at specified memory power within each level's share and 2.0% in sum on rsmp_plane rsmp_top

The top's ECO rounds and its step by flavor::

    round 1  slew     0  cap    0  wns     -5.8  tns       -5.8  hold      0.5  clock slew   0  cells   145  unrouted   148  at 1150 s
    round 2  slew     0  cap    0  wns     -0.9  tns       -0.9  hold      0.5  clock slew   0  cells     1  unrouted     0  at 1947 s
    [INFO FLW-0107] flavor pass 1: 12 cells faster, setup -0.9 to 10.4 ps, hold 0.5 ps

+------------------------------+--------------------------+--------------------------+
| Figure                       | R36 (and R37, R38)       | R39                      |
+==============================+==========================+==========================+
| rsmp_plane setup SS, hold FF | +12.5 ps, +10.1 ps       | +15.8 ps, +8.8 ps        |
+------------------------------+--------------------------+--------------------------+
| rsmp_top setup SS, hold FF   | -2.3 ps (R38: +11.7),    | +10.2 ps (output to      |
|                              | +8.2 ps                  | scan_out[5]), +8.1 ps    |
+------------------------------+--------------------------+--------------------------+
| Flat timing, setup SS, hold  | -2.3 ps (R38: +3.3),     | +0.7 ps (scan_in[5] into |
|                              | +6.7 ps                  | u_plane2), +8.1 ps at FF |
+------------------------------+--------------------------+--------------------------+
| clk skew, insertion at SS    | 64.0 ps, 481.3 to 545.3  | 74.8 ps, 460.4 to 535.2  |
| (flat)                       | ps (R38)                 | ps                       |
+------------------------------+--------------------------+--------------------------+
| Clock slew at SS, worst pin  | rsmp_top 50.6 ps         | rsmp_top 38.4 ps         |
|                              | (clk_split_86/A),        | (clk_split_97/A),        |
|                              | rsmp_plane 42.1 ps       | rsmp_plane 39.8 ps       |
+------------------------------+--------------------------+--------------------------+
| Data transition at SS        | 67.7 ps, 74.1 ps (R37)   | 67.0 ps, 74.1 ps         |
+------------------------------+--------------------------+--------------------------+
| IR drop, VDD and VSS         | plane 0.434%, 0.462%;    | plane 0.447%, 0.529%;    |
|                              | top 1.304%, 1.282%       | top 1.303%, 1.277%;      |
|                              |                          | sums 1.75%, 1.81%        |
+------------------------------+--------------------------+--------------------------+
| Power, workload              | 14.03 mW, 82.22 mW       | 14.03 mW, 82.26 mW       |
+------------------------------+--------------------------+--------------------------+
| Starting utilization         | 49.006%                  | 48.8%                    |
+------------------------------+--------------------------+--------------------------+
| SLVT share                   | 16.9%, 10.8%             | 17.1%, 11.2%             |
+------------------------------+--------------------------+--------------------------+
| Trunk nets off, pass alone   | plane 2, top 111 of 638  | plane 4, top 85 of 628   |
+------------------------------+--------------------------+--------------------------+
| Trunk stretches, routed      | plane 10 on 6 nets;      | plane 9 on 8 nets; top   |
|                              | top 272 on 135 nets, 30  | 134 on 91 nets, 5 over 3 |
|                              | over 3 um, longest 23.5  | um, longest 7.7 um       |
+------------------------------+--------------------------+--------------------------+
| Top tree stage estimate      | skew 49.0 ps, latency    | skew 62.5 ps, latency    |
|                              | 480.0 to 529.0 ps        | 456.6 to 519.1 ps        |
+------------------------------+--------------------------+--------------------------+

Flat timing passes by 0.7 ps, on the path from scan_in[5] into u_plane2,
which the top's sign-off reads at +11.4 ps through the partition's view:
flat timing reads it 10.7 ps worse. The top's tree stage gave more skew
than in R36 (62.5 ps against 49.0 on the estimate, 74.8 ps flat), with its
earliest registers earlier (456.6 ps). The 54 branch means lay within
20.6 ps of each other (477.1 to 497.7 ps; R36 490.1 to 510.4 ps), so most
of the spread lies inside the branches. Neither was read further.

Of the trunk stretches at the top, 112 of the 134 start within 20 um of
the hub, among the clock cells that stand side by side there; the
longest is 7.7 um on M4 on clknet_0_u_setup.snapshot_clk. The top's pass
alone held 33.9 GB (R36: 18 GB) and stayed at 46 markers for at least
16 rounds before it ended with 2.

Hand-off: ``make handoff-only RUN=R39`` ran in R39's folder at commit
56ef076, and its views are the ones in ``handoff/`` (release 1.4).

Tie cells by eight (trial R39a)
===============================

The partition started at 49.006% in R36, 0.53 um2 of cells over the one
point that the own check allows round 48%. The floorplan gave each tied
pin a tie cell of its own, and the only tied pins are the memories'
write masks, held at one: 64 pins a bank on M4 at the bank's pin edge,
0.096 um apart, so 512 TIEHIx1 cells (22.4 um2) stood against the banks'
pin edges, where the data and address pins need their buffers. Since
commit 56ef076 neighbouring tied pins of one macro share a tie, eight a
tie, the middle one kept::

    [INFO FLW-0108] tied macro pins share 64 tie cells in groups of up to 8, 448 tie cells removed
    ok    starting utilization 48.8% (cells 2660 um2, macros 1873 um2, core 9289 um2), target 48% within 1 point

Trial R39a ran the partition with the change from its floorplan through
sign-off (8 threads). Its first routing stopped at a pin that no guide
reached::

    [ERROR DRT-0222] Pin clk_split_0/Y is not visited by any guide

clk_split_0 was a copy of the partition's hub that the slew repair had
made on the trunk net, and it drove no load: every branch whose delay
chain the balancing rebuilt had been put back on the hub's own net. The
tree stage now starts a rebuilt chain on the net where its branch hangs.
With that, R39a signed off::

    SIGNOFF PASS rsmp_plane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

+------------------------------+------------------+------------------+
| Figure                       | R36              | R39a             |
+==============================+==================+==================+
| Starting utilization         | 49.006%          | 48.8%            |
+------------------------------+------------------+------------------+
| Setup at SS, hold at FF      | +12.5 ps, +10.1  | +13.1 ps, +8.9   |
+------------------------------+------------------+------------------+
| Tree stage skew (estimate)   | 29.2 ps          | 25.5 ps          |
+------------------------------+------------------+------------------+
| IR drop VDD, VSS             | 0.434%, 0.462%   | 0.471%, 0.502%   |
+------------------------------+------------------+------------------+
| Power, workload              | 14.03 mW         | 14.02 mW         |
+------------------------------+------------------+------------------+
| Trunk nets off after the     | 2 and 6          | 4 and 10         |
| pass alone, after routing    |                  |                  |
+------------------------------+------------------+------------------+

R39a ran before the last tree changes of commit 56ef076 (the clock gate
rule and the pass count of the slew repair below), so R39's partition is
not R39a's.

The clock slew at the top (trial R39b)
======================================

In R36 the own check read 50.6 ps at SS at clk_split_86/A, a load of
clk_free_8, and 45.5 ps at a load of clk_own_hub_7_net. Trial R39b reran
the top's tree stage on R36's placed database with a probe that printed
the estimated slew of those nets after each repair and balancing step.
Three faults showed:

- The estimate lagged. Right after a slew repair, clk_free_8 read 16.2 ps,
  and 19.8 ps once the probe itself estimated the parasitics again; with
  the probe's new estimates the balancing chose other buffer sizes. Every
  repair pass, balancing round and fine step now starts from a new
  estimate.
- The fine balancing step kept the size in place whatever its slew. In
  the last balancing, clk_free_8 rose from 27.0 to 41.9 ps and its
  branch buffer stayed a BUFx12. A size that breaks the slew target is
  now kept only when none meets it, and then the one with the least slew.
- The own hub's net to the free branches reached 52 to 70 um, because the
  delay chains of far branches stood halfway to their branch buffers: it
  had six loads, and 29.3 ps on the estimate gave 45.5 ps routed. At the
  top, far chains now stand 0.3 of the way from their own hub, and a
  chain of two cells or more ends halfway between there and its branch
  buffer, its last two cells of the hub's size. Nets that reach over 40
  um aim at 26 ps instead of 30.

A clock gate already beside its load counted as a repair in every pass,
so the passes ran out; it no longer counts, and the repair runs up to ten
passes and logs the nets that it leaves over target (FLW-0111). After the
last repair of the stage only the 23 clock gates' own outputs stay over
30 ps (32 to 35 ps, each driving a buffer within a micron).

+------------------------------+--------------+--------------+
| Tree stage, SS estimate      | R36          | R39b         |
+==============================+==============+==============+
| clk_free_8, worst load       | 41.4 ps      | 24.5 ps      |
+------------------------------+--------------+--------------+
| clk_own_hub_7_net, worst load| 29.3 ps      | 21.0 ps      |
+------------------------------+--------------+--------------+
| Skew                         | 49.0 ps      | 45.3 ps      |
+------------------------------+--------------+--------------+
| Latency                      | 480.0 to     | 478.1 to     |
|                              | 529.0 ps     | 523.4 ps     |
+------------------------------+--------------+--------------+
| Worst clock pin              | 41.4 ps      | 37.0 ps      |
+------------------------------+--------------+--------------+
| Setup at SS                  | -3.8 ps      | -1.4 ps      |
+------------------------------+--------------+--------------+

Two nets that reach over 40 um are still over 26 ps at the end of the
stage, since the last balancing comes after the last repair:
clk_split_98_net (31.5 ps, 64 um, a copy of clk_free_8's branch buffer
that drives a copy of the tree builder's root 60 um west) and the
coefficient memory's clock driver net (28.5 ps, 61 um). R39b's routing
was stopped to free memory for R39d, so no routed figure comes from it.

Trunk cells apart, rebalanced (trial R39c)
==========================================

Trial R36d had moved every trunk cell apart after the balancing and
broken the tree. R39c moved only the flow's own trunk cells (named
clk_*) that had another trunk cell within 0.8 um, to every fourth row
with 0.8 um gaps, after the second balancing, then ran the last slew
repair and balancing, and moved the cells that those had crowded again::

    [INFO FLW-0109] 459 of 1132 trunk cells crowded
    [INFO FLW-0110] 459 trunk cells spread to every 4-th row, 7.2 um moved on average, 0 left where they stood
    [INFO FLW-0109] 325 of 1157 trunk cells crowded
    [INFO FLW-0110] 325 trunk cells spread to every 4-th row, 10.5 um moved on average, 0 left where they stood

The tree broke as in R36d: skew 197.4 ps, latency 491.7 to 689.1 ps,
clock slew 71.2 ps, setup -100.8 ps at SS. The second move scattered the
cells of the rebuilt delay chains up to 20 um apart with no balancing
after it. Its routing was stopped. Not committed.

Branch buffers toward their sinks (trial R39d)
==============================================

The pile at the hub comes from the branch buffers, which all start in a
grid at the hub, and from the delay chains that stand beside them. The
legalizer pushed some of them far away: clk_branch_free_8 stood at x =
155.5 um, 70 um east of the hub and 50 um east of its sinks. Trial R39d
moved every branch buffer that starts at the hub toward the centre of its
sinks, by half the way and at most 15 um, before the tree builder runs::

    [INFO FLW-0112] 50 branch buffers moved toward their sinks, 15.9 um on average

The tree stage's figures stayed as R39b's (skew 45.3 ps, latency 479.1
to 524.4 ps, worst clock pin 37.0 ps, setup -1.1 ps at SS), and the
densest 4 by 4 um square round the hub held 23 clock cells where R39b's
held 50. The pass alone then left 64 of 660 trunk nets off their layers,
against 85 of 628 in R39 and 111 of 638 in R36::

    [INFO FLW-0099] trunk nets routed alone: 12 markers, 660 nets, 64 off their layers

Its first routing, beside R39's, was stopped by the machine's memory
(the kernel ended it, with its raised OOM score, at 24.7 GB while R39's
pass alone held 33.9 GB); the figures above are from its second.
Detailed routing (4 threads, 34 minutes) then ended with no marker and
67 trunk nets off their layers, against R39's 90 (the tree builder's
nets count as well: 619 trunk nets in R39d, 587 in R39, since moved
branch buffers give the tree builder other roots). The trunk layer script
on the routing stages' databases (before the ECO) counts 77 stretches on
67 nets in R39d, none over 3 um and the longest 2.65 um, against 132 in
R39; 32 of R39d's 77 start within 20 um of the hub, where 112 of R39's
final 134 do. Not committed: it helps, but leaves most of the off nets.
