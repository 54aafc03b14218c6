.. ---------------------------------------------------------------
.. r49_clean_rebuild.rst       Run R49, clean rebuild with the split clock root
.. ---------------------------------------------------------------

================================================
R49 clean rebuild with the split clock root net
================================================

Run R49 is ``make signoff-build`` from a clean checkout of commit 71576e2
in an empty build folder (partition at 8 threads, top at 10), then, at the
same commit, ``signoff run signoff/rsmp_plane.toml --record`` (beside the
top's build, 4 jobs), ``signoff run signoff/rsmp_top.toml --record`` after
the partition's run had ended, ``make handoff-views``, ``make own-checks``
and ``make -o handoff-views handoff-only RUN=R49``. It is the first routed
layout with the clock tree setting of commit 5e77ec6 (a clock net of more
than four buffers aims at 22 ps) and the 45 ps flow margin on the clk
outputs.

Results
=======

::

    SIGNOFF PASS rsmp_plane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL rsmp_top (not signed off): 27 passed; failed: routing, record; not applicable: lock, frozen, antenna, rebuilt, faults

The partition's figures equal R47's and R48's. The top: setup +27.0 ps at
SS, hold +10.3 ps, 82.07 mW, die 76,305 um2 (the die-area goal passes).
The record check failed only because signoff/pending still held the row of
R48's wrongly recorded power; runs/signoff.csv now holds R49's figures and
the row is gone.

The top fails sign-off's routing check: 58 spacing markers on M6 and 78
on M7, nearly all beside clock nets with a non-default rule (clk_trunk
at x = 86.1 to 86.3 um against crossing repeater nets, clk_split_136_net
near y = 130 to 138 um, clknet_0_clk_free_8). The router ended every stage
with no marker. Sign-off's note says that nets with a non-default rule are
held to the LEF's spacing, not to the rule's. The same routing check run
again on R48's top database with the same sign-off version passes, so the
markers are of R49's layout, not of a change in the tool.

Own checks: seven of eight pass. Clock slew passes at every clock-tree pin,
mode and corner of both levels (top worst 40.8 ps at clk_split_138/A at
SS, 35.7 ps at TT, 34.1 ps at FF; partition worst 40.4 ps at SS). The
trunk layer check fails: at the top 44 stretches on 28 nets, the longest
clk_repeat_44_net with 34.86 um on M4 and 15.64 um on M5; in the partition
8 stretches on 7 nets, the longest 3.87 um on M4 (clknet_0_read_clk).

Hand-off read of R49's views: every port within its budget in every mode
and corner of both levels; the top's worst setup slack through the models
is +0.16 ps at SS in mode func (R48: -7.08 ps). Timing models within 3 ps
of their databases (check passes).

The read was also run on a copy of the constraints with the coefficient
input budget (set_input_delay -max of coef_valid, coef_data and
coef_last) raised from 515 to 620 ps. It fails the func SS session and
names the inputs by port: coef_data[2] -10.35 ps and coef_data[31]
-2.83 ps. On the committed constraints it passes.

Cause of the longest trunk stretch
==================================

clk_repeat_44_net joins clk_repeat_44/Y at (188.2, 140.3) um to
clk_u_plane3_clk/A at (224.5, 124.3) um, just north of u_plane3. An M6
VDD strap (y = 140.128 to 140.672 um) lies over the driver's pin and an
M6 VSS strap (y = 124.468 to 125.012 um) beside the load's, so the via
stack to M6 has no room in either pin's gcell, which is where the trunk
guides put it, and the router takes M4 and M5 the whole way. In trial
R49a, on R48b's pass-alone database, the trunk repair round with stack
guides that also take the neighbouring gcells free of straps brought this
net to 0.79 um, but that round, run in a session of its own, moved other
trunk nets off (21 off where it started from 24). Not taken; not yet
tried from the routing stage.

Trials on the partition's routed database (R49b): routing the off trunk
nets again alone left 7 nets off; with the 1,528 other nets near them
unrouted and routed again too, 7 stretches on 5 nets, with no marker. Not
taken: the count moves by chance, not by a cause.

What was not run
================

- An ECO of the top's routing markers, which stand in signoff/pending.
- R49's views are not copied into handoff/: the release stays 1.9 (R48),
  because R49's top fails sign-off's routing check.
