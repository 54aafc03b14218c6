.. ---------------------------------------------------------------
.. r14_top_third_pass.rst      Run R14, the top on the signed-off partition
.. ---------------------------------------------------------------

=================================================
R14 The top on the signed-off partition
=================================================

rsmp_top was rebuilt from synthesis to GDS (``make final LEVEL=rsmp_top``,
six threads) with the flow of commit e3326a7 on the views of run R13 (the
signed-off partition), and signed off whole (``signoff run
signoff/rsmp_top.toml -j 8 --record``), which wrote runs/signoff.csv.
Against run R12 it leaves the core reset synchronizers to the placer and
routes with resistance-aware layer assignment. A first try with 40 ps of
hold margin after the tree was stopped at the tree stage (7,753 endpoints
within the margin, RSZ-0064, 189 buffers, -29.2 ps at FF); the margin is
back at 10 ps.

Stages
======

The stage figures are given below, at SS with the long-life derates, in
ps, from the stage summaries.

+----------------------------+----------+-----------+------------------+
| Stage                      | Time (s) | Setup WNS | Hold WNS         |
+============================+==========+===========+==================+
| Global placement           | 169      | --        | --               |
+----------------------------+----------+-----------+------------------+
| Clock tree and repair      | 368      | -7.1      | +9.9 SS, +10.9 FF|
+----------------------------+----------+-----------+------------------+
| Routing, no repair         | 1440     | -40.3     | -49.4 (SS)       |
+----------------------------+----------+-----------+------------------+
| ECO stage, no round        | 104      | -45.7     | -45.0 (SS)       |
+----------------------------+----------+-----------+------------------+
| Final, extracted           | 159      | -45.7     | -45.0 SS, -5.5 FF|
+----------------------------+----------+-----------+------------------+

The tree stage estimated register arrivals of 538.8 to 578.8 ps (mean
561.2) with 40.0 ps of skew, the partitions counted at their mean arrival
of 262.9 ps. Global routing had no overflow at 13.9% use.

Sign-off
========

The first whole run read a bump list of the narrower die of runs R9 to
R12: the list was written by the pdn stage's sources step, which ``make
final`` did not run. Its ir check stopped on it ("power.sources ['M9',
19.26, 17.37] lies on no wire of VDD"), as R9's and R12's whole runs had.
With the list rebuilt for this die (``make pdn LEVEL=rsmp_top``, now a
prerequisite of the final stage) the whole run on the same database ended::

    SIGNOFF OPEN rsmp_top (not signed off): 25 passed; open: slack, clocks,
    electrical, goals; not applicable: frozen, antenna, rebuilt, faults,
    record

+-------------+------------------------------------------------------------+
| Check       | Figure                                                     |
+=============+============================================================+
| slack       | setup -45.7 ps at SS (u_setup.u_sync_commit_req to the     |
|             | enable of u_warp's loop clock gate, whose clock pin is     |
|             | reached before its registers'); hold -46.1 ps at SS and    |
|             | -10.0 ps at TT on scan inputs into u_setup, met at FF      |
+-------------+------------------------------------------------------------+
| electrical  | 286 data pins over 75 ps at SS, worst 450.5 ps at          |
|             | wire30034/A, on nets between the north strip and the bus   |
|             | channel (482 ps in R12)                                    |
+-------------+------------------------------------------------------------+
| clocks      | port-register skew 84.2 ps at SS and 47.8 ps at TT against |
|             | 47.15 ps, at u_reset_ring_core.second_stage (12 of 523);   |
|             | clock slew passes at TT (71.4 ps in R9)                    |
+-------------+------------------------------------------------------------+
| goals       | die 76,677 um2 against 75,600: the partition is 79.488 um  |
|             | wide at 48% utilization with its new RTL (78.192 before)   |
+-------------+------------------------------------------------------------+

The ir check passes::

    PASS  ir  1.256 % (at most 1.4), 8.79 mV at u_merge.u_credit2.u_macro
              1.376 % (at most 1.4), 9.63 mV at u_merge.u_credit0.u_macro

at 82.2 mW, each partition at the 14.17 mW of its own run. DRC (on
sign-off's sampled windows, with the trunk's wide rule at three times the
minimum), LVS, levels (the partition's PASS of run R13), gate simulation,
equivalence, crossings and mutants (27 of 30, 18 of 20) pass too.

Own checks
==========

``make own-checks`` on the two databases, with targets and ir_spec run
again after the second whole run, gave::

    FAIL  clock_slew    16 of 7,183 top pins over 45 ps at SS, worst 251.2 ps
                        at clkbuf_0_u_ring.held_clk/A; one partition net
                        without parasitics
    FAIL  trunk_layers  309 failures (4 in the partition), pin-access hops
    ok    scan_shift    every chain of rsmp_plane and rsmp_top
    ok    xprop         every control output known after reset
    FAIL  flat_timing   setup -45.7, hold -48.1 ps at SS; clk insertion
                        462.6 to 592.6 ps, skew 130.0 ps; ring_clk skew 200.8
    ok    targets       channels, utilization 48.2%, SLVT 16.7% and 10.3%,
                        IR sum 1.66% VDD and 1.78% VSS
    ok    timing_model  within 3.0 ps at SS, TT and FF, 12 wire exceptions
    ok    ir_spec       memories at the specification's powers: top 0.57% and
                        0.59%, sum 0.97% and 1.08%

The following table compares the runs of the top.

+------------------------------+-------------+-------------+-------------+
| Figure                       | R9          | R12         | R14         |
+==============================+=============+=============+=============+
| Setup WNS at SS              | -146.8      | -107.8      | -45.7       |
+------------------------------+-------------+-------------+-------------+
| Hold WNS at SS / FF          | -206.8 /    | -52.5 /     | -46.1 /     |
|                              | -202.6      | -11.7       | met         |
+------------------------------+-------------+-------------+-------------+
| Data pins over 75 ps at SS   | 595         | 339         | 286         |
+------------------------------+-------------+-------------+-------------+
| Clock slew at TT             | 71.4 ps     | --          | passes      |
+------------------------------+-------------+-------------+-------------+
| IR drop VDD / VSS            | 2.93% /     | --          | 1.256% /    |
|                              | 2.77%       |             | 1.376%      |
+------------------------------+-------------+-------------+-------------+
| Flat clk insertion at SS     | 413.0 to    | --          | 462.6 to    |
|                              | 864.5       |             | 592.6       |
+------------------------------+-------------+-------------+-------------+
| Flat clk skew at SS          | 451.5       | --          | 130.0       |
+------------------------------+-------------+-------------+-------------+
| DRC markers                  | 4 (M6.W.3)  | --          | none        |
+------------------------------+-------------+-------------+-------------+
| Power, partitions included   | --          | --          | 82.2 mW     |
+------------------------------+-------------+-------------+-------------+

Not done
========

No ECO round ran, so the hold misses on scan inputs and the slow
north-south nets stay as routed. The clock slew repair of the tree stage
covers clk only, which leaves ring_clk's gated branches as the tree
builder made them.
