.. ---------------------------------------------------------------
.. r29_clean_rebuild.rst       Run R29, make signoff from a clean checkout
.. ---------------------------------------------------------------

=================================================
R29 make signoff from a clean checkout
=================================================

Commit c693503 was cloned into a fresh folder whose build/ was a link to an
empty cache folder, and ``make signoff`` was started there, then ``make
handoff-only RUN=R29``. While the top was in detailed routing, the folder
was brought to commit cd71f66, which changes only the ECO stage's scripts
(flow/common/eco.tcl, the new flow/rsmp_top/eco.tcl and that stage's
inputs in the Makefile). Every stage before the ECO stage therefore ran on
the same inputs as a rebuild of cd71f66 from the start, and the ECO stage
and everything after it ran at cd71f66.

The steps took the times in the following table.

+---------------------------+-------------------+
| Step                      | Minutes           |
+===========================+===================+
| rsmp_plane, synthesis to  | 20                |
| views                     |                   |
+---------------------------+-------------------+
| rsmp_top, synthesis to    | 77 (routing 35,   |
| GDS                       | ECO round 27)     |
+---------------------------+-------------------+
| Sign-off of rsmp_plane    | 9                 |
+---------------------------+-------------------+
| Sign-off of rsmp_top      | 17                |
+---------------------------+-------------------+
| Top's views and own       | 31                |
| checks                    |                   |
+---------------------------+-------------------+

``make signoff`` took 153 minutes and ended with ``make signoff: failed:
rsmp_top own-checks``.

Partition
=========

The partition's databases, GDS and views are identical byte for byte to
run R22's, and so to run R17's. Its sign-off run ended::

    SIGNOFF PASS rsmp_plane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Top
===

The top's routed database equalled run R28b's in every figure of the
routing and ECO stages' reports (setup -0.8 ps at SS, hold -0.6 ps under
the flow's constraints, 5 data pins over 75 ps). The ECO round added 171
cells in 27 minutes and ended with setup +8.1 ps, hold +1.7 ps and 4 pins
over 75 ps, with no violation from the detailed router. Its sign-off run
ended::

    SIGNOFF FAIL rsmp_top (not signed off): 25 passed; failed: routing, slack, record; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

- slack: every timing item passed (setup +6.9 ps at SS, hold +11.7 ps at
  SS, +15.8 ps at TT and +8.1 ps at FF); the check failed only because
  the pending row rsmp_top:slack had nothing left under it. The row is
  removed.
- electrical: 4 data pins over 75 ps at SS (worst 85.3 ps at
  u_issue.g_broadcast[3].u_gate_broadcast.u_gate/SE, three of them on that
  scan-enable leaf net, and wire42653/A at 82.4 ps), against 94 in R22.
- routing: 25 spacing markers, 24 on M7 and one on M6, between the wide
  clock trunk in the upper plain channel (clk_trunk, clk_trunk_south) and
  three nets that the ECO round made beside it (net42613 at 87.904, 276.010
  um). The ECO round's detailed routing had reported none. They stand in
  signoff/pending as rsmp_top:routing.
- record: the setup and wire-length figures had moved from R22's; they
  were renewed with ``signoff run --only ... --record`` on R29's databases.

Passing, among others: the die-area goal (75,562 um2), clocks (port
skew 26.0 ps at SS, clock slew 23.9 ps at TT), IR drop (1.304% VDD, 1.286%
VSS), power 82.15 mW, DRC, LVS, gate simulation, the bench, mutants and
coverage.

Own checks
==========

``make own-checks`` ran after the top's views were written, as the
Makefile now orders it. The checks' verdicts are given in the following
table.

+---------------+---------+--------------------------------------------------+
| Check         | Verdict | Figure                                           |
+===============+=========+==================================================+
| clock_slew    | fail    | rsmp_top 2 pins over 45 ps at SS, worst 51.0 ps  |
|               |         | at u_merge.u_credit2.u_gate_write.u_gate/CLK and |
|               |         | 47.2 ps at clk_delay_free_0_0/A, both at the     |
|               |         | hub; rsmp_plane passes (42.3 ps)                 |
+---------------+---------+--------------------------------------------------+
| trunk_layers  | fail    | rsmp_plane 12 stretches; rsmp_top 322, 26 over   |
|               |         | 3 um, longest 24.3 um on M4                      |
+---------------+---------+--------------------------------------------------+
| scan_shift    | pass    | every chain of both levels                       |
+---------------+---------+--------------------------------------------------+
| xprop         | pass    | every control output known after reset           |
+---------------+---------+--------------------------------------------------+
| flat_timing   | fail    | setup -16.4 ps at SS in mode func on the         |
|               |         | partitions' scan inputs; hold +8.1 ps at FF;     |
|               |         | clk skew 54.0 ps, ring_clk skew 22.8 ps at SS    |
+---------------+---------+--------------------------------------------------+
| targets       | fail    | partition start 49.0%; SLVT 16.9% and 10.9%, IR  |
|               |         | sum 1.74% and 1.75% and channels pass            |
+---------------+---------+--------------------------------------------------+
| timing_model  | pass    | every model within 3.0 ps of its database at SS, |
|               |         | TT and FF                                        |
+---------------+---------+--------------------------------------------------+
| ir_spec       | pass    | memories at the specification's powers: sum      |
|               |         | 1.07% VDD, 1.13% VSS, at most 2%                 |
+---------------+---------+--------------------------------------------------+

The clock slew check passed in R22. Its two pins at the hub were not
judged on the routed database before the ECO round, so whether the round's
rerouting or the tree's new neighbours at the hub raised them is not
known.
