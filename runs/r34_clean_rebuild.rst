.. ---------------------------------------------------------------
.. r34_clean_rebuild.rst       Run R34, clean rebuild and trunk trials
.. ---------------------------------------------------------------

==============================================================
R34 clean rebuild with the partition's scan input budget
==============================================================

Run R34 is ``make signoff`` from a clean checkout of commit ca820e9 with
an empty build folder. It is the first clean rebuild since run R30, and
the first with the ECO rounds of runs R31 and R32. Commit ca820e9 changes
the partition's constraints only: each scan input arrives at the earliest
80 ps after the mean clock arrival, where it was 0. Trials R34a to R34j
ran beside it, on the databases of runs R32 and R34, to put the clock
trunks on their layers. None of their scripts is committed.

Cause read on run R32
=====================

Flat timing of both levels missed setup by 19.0 ps at SS on the first
scan flop of each partition chain, while the top's sign-off read +4.2 ps
on the same path. The path from the north edge, as the flat timing script
reported it::

    330.0  838.5 v input external delay
    ...
     25.1 1189.2 v place29650/Y (BUFx3_ASAP7_75t_L)
     32.5 1221.7 v u_plane2/hold13188/Y (BUFx2_ASAP7_75t_R)
     30.1 1251.8 v u_plane2/hold11799/Y (BUFx2_ASAP7_75t_R)
     30.6 1282.4 v u_plane2/hold13189/Y (BUFx2_ASAP7_75t_R)
     23.1 1305.5 v u_plane2/scan_in1_buffer/Y (BUFx2_ASAP7_75t_L)
     31.0 1336.5 v u_plane2/hold11800/Y (BUFx2_ASAP7_75t_R)
                      -19.0   slack (VIOLATED)

The partition timed its scan inputs with an earliest arrival of 0 after
its mean clock arrival and put four hold buffers behind each, 124 ps of
the path at SS. The top's view of the partition holds that path at
nominal delay, which is why the top read it 23 ps better. A timing session
of this run's own (not committed) read, at FF, the earliest arrival of
every partition scan input across the hierarchy: each comes at least
132.0 ps after the top's mean clock arrival (u_plane0/scan_in[1]), with
128.6 ps of hold slack at the first flop.

The partition's constraints now give scan_in an earliest arrival of 80 ps
(section 10.3 of the specification). The top's hold check at the
partition's pins, through the view, holds the top to it. The partition's
sign-off configuration allows it (commit 951818b): R34's first sign-off
of the partition, at commit ca820e9, failed its input-delay check on
scan_in (``min at most 0``) and passed nothing else less.

Results
=======

``make signoff`` ran from 11:56 to 15:37 (221 minutes) and ended with
``make signoff: failed: rsmp_plane rsmp_top own-checks``. The partition's
sign-off was then run again at commit 951818b into a folder of its own,
and ended ``SIGNOFF PASS``. The top's was run again at commit 576d1ec,
which lists its transition miss in signoff/pending, and ended ``SIGNOFF
OPEN``. Six of the eight own checks pass (clock slew, scan shift, xprop,
flat timing, timing models, IR at the specified memory powers); the trunk
layers and the targets fail. The figures are in the following table,
R32's beside them.

+-------------------------------+------------------------+------------------------+
| Figure                        | R32                    | R34                    |
+===============================+========================+========================+
| rsmp_plane sign-off           | PASS                   | PASS at 951818b (27    |
|                               |                        | passed); FAIL at       |
|                               |                        | ca820e9 on scan_in's   |
|                               |                        | earliest arrival       |
+-------------------------------+------------------------+------------------------+
| rsmp_plane setup, hold        | +15.8, +9.5 ps         | +15.3, +9.6 ps         |
+-------------------------------+------------------------+------------------------+
| rsmp_top sign-off             | PASS                   | OPEN at 576d1ec (28    |
|                               |                        | passed, electrical     |
|                               |                        | pending); FAIL at      |
|                               |                        | ca820e9 on electrical  |
|                               |                        | and on levels, the     |
|                               |                        | partition having       |
|                               |                        | failed                 |
+-------------------------------+------------------------+------------------------+
| rsmp_top setup, hold          | +4.2, +8.2 ps          | +9.9, +8.3 ps          |
+-------------------------------+------------------------+------------------------+
| rsmp_top data transition      | 72.9 ps                | 78.1 ps on 8 scan      |
|                               |                        | enable pins (fails)    |
+-------------------------------+------------------------+------------------------+
| Flat timing, setup at SS      | -19.0 ps               | +2.4 ps (scan_in[2] to |
|                               |                        | u_plane1), hold +8.3   |
|                               |                        | ps; passes             |
+-------------------------------+------------------------+------------------------+
| Trunk layers                  | 12 and 377 stretches   | 13 and 356 stretches   |
+-------------------------------+------------------------+------------------------+
| Power                         | 14.04, 82.13 mW        | 14.04, 82.18 mW        |
+-------------------------------+------------------------+------------------------+

The partition's scan inputs now reach their first flops through the port
buffer alone. Across the hierarchy the worst of these paths, scan_in[2] to
u_plane1/write_data_q_reg[2], is the worst setup path of the block at
+2.4 ps, and flat hold is +8.3 ps at SS and +8.6 ps at FF.

The top's stages took: clock tree 8 minutes, routing 60, ECO 63, final 3.
The routed top had 9 data pins over 75 ps, setup -0.7 ps, hold -2.6 ps and
one clock-tree pin at 44.9 ps on the stage's extraction. The first ECO
round left setup +9.0 ps and hold +2.1 ps, and 8 pins over 75 ps, all on
one scan-enable net (net30828) into u_ingest.write_column_q_reg, for which
the repair by rule found neither a free site halfway nor a larger driver::

    [WARNING FLW-0088] net net30828 over the transition limit: no buffer site and no larger driver

The net is a scan-enable branch of 24 loads and 53.8 um of wire, driven by
wire30828, a BUFx16f of the RVT flavor at (84.17, 144.05) um. Its two
worst pins lie about 15 um from the driver, within the 20 um below which
the rule does not split a net, and the driver has no larger size; a faster
flavor of the same size, which the rule does not try for data nets, is
left. In trial R34j, on R34's final top, wire30828 was taken to the SLVT
flavor in a session of its own and the database extracted: the worst pin
fell from 78.1 ps to 69.9 ps and no pin stayed over 75 ps at SS. The
second round changed nothing and the stage stopped on no gain. The
router ended both rounds with 103 markers between signal nets, which
sign-off's routing check does not find; in trial R34i the 79 nets that
the markers name were unrouted and routed again, and the router ended
clean.

Trunk-layer trials
==================

Run R32 left 12 trunk nets of the partition and 250 of the top with wire
off their layers, almost all short nets between clock cells that stand
side by side. Their guides are right: the global router puts the net on
the trunk layers between its pins and a via stack in each pin's gcell.
The detailed router keeps to guides only by cost, and takes a 1.85 um M2
wire between a clock gate and the buffer beside it over the eight vias of
the stack, even in its first pass. The trials below ran on R32's
databases (R34a on the routed ones, R34b to R34g from the clock tree on).

+-------+--------------------------------------+----------------------------------+
| Trial | Change                               | Result                           |
+=======+======================================+==================================+
| R34a  | Each trunk net off its layers        | Top: 1,818 markers at the first  |
|       | unrouted, given guides on the trunk  | pass, clean after 22 minutes,    |
|       | layers with a via stack at each pin, | but 183 of the 250 nets still    |
|       | and routed again among the routed    | off, with 895 um off where there |
|       | nets                                 | had been 657. Partition: stopped |
|       |                                      | after two DRT-1231 restarts      |
+-------+--------------------------------------+----------------------------------+
| R34b  | Routing stage: the trunk nets routed | Routing stage clean at both      |
|       | first and alone, every other net's   | levels; nets off their layers:   |
|       | pins taken off, then held as         | partition 8 of 133, top 125 of   |
|       | blockages of their own shapes while  | 639. Sign-off's routing check    |
|       | the other nets route                 | on the final databases: 775 and  |
|       |                                      | 6,223 violations, every one      |
|       |                                      | between a clock net and another  |
|       |                                      | net (shorts on M2 to M7,         |
|       |                                      | end-of-line keep-outs), which    |
|       |                                      | the router had not counted       |
+-------+--------------------------------------+----------------------------------+
| R34c  | R34b's routed top through an ECO     | 15,052 markers after the first   |
|       | round that held every trunk net and  | pass (stopped)                   |
|       | wide net as blockages (641 nets,     |                                  |
|       | 32,998 blockages)                    |                                  |
+-------+--------------------------------------+----------------------------------+
| R34d  | Partition, trunk nets alone, layers  | 4 nets off; the gaps between     |
|       | below the trunk blocked gcell by     | cells side by side stay open,    |
|       | gcell in each short net's box where  | since each gcell there holds the |
|       | no trunk pin reaches                 | next cell's pin                  |
+-------+--------------------------------------+----------------------------------+
| R34e  | Blocked over each short net's pin    | 1 net off, 61 markers after four |
|       | box a micron wider, less a keep-out  | passes (via stacks too near the  |
|       | of 0.1 um round every trunk pin      | blockages)                       |
+-------+--------------------------------------+----------------------------------+
| R34f  | Keep-out 0.15 um, blockages at the   | 28 markers, unchanged over five  |
|       | minimum width's spacing              | passes                           |
+-------+--------------------------------------+----------------------------------+
| R34g  | Keep-out 0.3 um                      | 2 nets off (clk_hub_net 1.49 um  |
|       |                                      | on M2, clknet_0_clk_free 0.12    |
|       |                                      | um on M4), 1 marker left after   |
|       |                                      | 64 passes                        |
+-------+--------------------------------------+----------------------------------+

Blockages in the lower layers between the pins of the short trunk nets
keep those nets on their layers, but held blockages do not keep the other
nets off the trunk nets' wires (R34b). The next attempt routes the trunk
nets alone with R34g's blockages and then routes every net together, with
the trunk nets' wires in place, so that the router sees them as wires;
whether it then keeps them where they are is what that run must show.

What was not run or not checked
===============================

- The trials' scripts are not committed, and none of them reached
  sign-off but R34b's routing check.
- The partition's second sign-off, at commit 951818b, wrote a folder of
  its own, which was then put in place of the first before the own checks
  and the top's second sign-off read it. Both sign-offs read the same
  databases.
- The hand-off views and manifest stay those of run R32, since R34's top
  is not signed off.
