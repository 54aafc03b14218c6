.. ---------------------------------------------------------------
.. r18_top_crossing_nets.rst   Run R18, the top with guided crossing nets
.. ---------------------------------------------------------------

=================================================
R18 The top with guided crossing nets
=================================================

rsmp_top was rebuilt from synthesis (``make final LEVEL=rsmp_top``, six
threads) with the flow of commit 8835731 on the views of run R17, in the
outline of the die goal (263.52 x 286.74 um, 75,562 um2).

Clock tree
==========

The tree stage, with every net of the tree typed as a clock from the
start (run R16), gave the figures below at SS, estimated.

+------------------------------+-------------+-------------+
| Figure                       | R14         | R18         |
+==============================+=============+=============+
| Register latency, mean       | 561.2       | 489.2       |
+------------------------------+-------------+-------------+
| Skew                         | 40.0        | 36.1        |
+------------------------------+-------------+-------------+
| Clock cells                  | 1,099       | 1,045       |
+------------------------------+-------------+-------------+
| Longest delay chain          | 18          | 15          |
+------------------------------+-------------+-------------+
| Setup WNS after repair       | -7.1        | -28.2       |
+------------------------------+-------------+-------------+
| Hold WNS after repair, SS/FF | +9.9/+10.9  | +6.4/+10.5  |
+------------------------------+-------------+-------------+

The setup misses after the tree are paths from setup_rst_n_q into u_setup
that cross the partition row twice, out to gating logic in the north strip
and back to the setup registers in the south. In run R14 the placer had
put 216 of u_setup's 292 flops in the north strip beside the ring station;
R18's count was not taken.

Routing
=======

The routing stage found 112 buffer-driven nets with pins on both sides of
the upper partition row, upsized their drivers to BUFx16f_ASAP7_75t_L and
wrote their guides straight over the partitions on M7, with the wide rule
on M6 and M7 (five times the width, three times the spacing) and one-cell
M7 columns. Detailed routing did not converge in the time there was:

+-----------+------------+---------------+
| Iteration | Violations | Minutes       |
+===========+============+===============+
| 0         | 9,653      | about 25      |
+-----------+------------+---------------+
| 1         | 1,273      | about 25      |
+-----------+------------+---------------+
| 2         | 737        | about 18      |
+-----------+------------+---------------+
| 3         | 100        | 13.6          |
+-----------+------------+---------------+
| 4         | 80         | about 26      |
+-----------+------------+---------------+

In the last iterations one thread worked alone for most of the time, on a
single region. Run R14's whole routing stage had taken 24 minutes. The run
was stopped in its fifth iteration, after 110 minutes of detailed routing.
Where several crossing nets share a driver column, a one-cell column of
0.57 um holds only two wires at five times the width with the spacing that
the rule asked for, which is a likely cause, but the violations were not
read.

Two more routing stages then started from R18's tree side by side, six
threads each:

- R18b: the same guides with the wide rule on M7 alone, the technology's
  own spacing, and M7 columns three cells wide. Its first iteration left
  9,774 violations and its second about 7,500, and it was stopped.
- R18c: no guides and no wide rule on the crossing nets, which go round
  the partitions as in run R14. Detailed routing converged to no
  violation in 26 minutes.

The crossing-net step was taken out of the flow again, so R18c is the
top's run of record. Its eco and final stages and its sign-off are in the
record of run R18c below.

R18c
====

R18c's routing stage ran with the flow of commit 8835731 from a scratch
copy of its scripts in which the crossing-net step was cut off (commit
26ea6a5 then took it out of the flow), and its eco and final stages with
the same copy; the databases were then copied into build/rsmp_top. Its
whole sign-off run (``signoff run signoff/rsmp_top.toml -j 8``) ended::

    SIGNOFF FAIL rsmp_top (not signed off): 25 passed; failed: clocks,
    goals, record; open: slack, electrical; not applicable: frozen,
    antenna, rebuilt, faults

The clocks and goals checks failed only because signoff/pending still
held R14's rows for them, under which nothing failed any more, and the
record check because the slacks had moved from R14's figures. The rows
were taken out and the figures renewed by ``signoff run --only
slack,clocks,goals,electrical --record``.

+------------------------------+-------------+-------------+
| Figure                       | R14         | R18c        |
+==============================+=============+=============+
| Die area                     | 76,677 um2  | 75,562 um2  |
+------------------------------+-------------+-------------+
| Setup WNS at SS              | -45.7 ps    | -91.9 ps    |
+------------------------------+-------------+-------------+
| Hold WNS at SS / TT / FF     | -46.1 /     | -7.5 /      |
|                              | -10.0 / met | met / met   |
+------------------------------+-------------+-------------+
| Port-register skew           | 84.2 ps     | passes      |
+------------------------------+-------------+-------------+
| Data pins over 75 ps at SS   | 286         | 349         |
+------------------------------+-------------+-------------+
| Worst clock slew at SS, own  | 251.2 ps    | 63.3 ps at  |
| check                        | (ring_clk)  | the trunk   |
+------------------------------+-------------+-------------+
| IR drop VDD / VSS            | 1.256% /    | 1.30% /     |
|                              | 1.376%      | 1.27%       |
+------------------------------+-------------+-------------+
| Power, partitions included   | 82.2 mW     | 81.46 mW    |
+------------------------------+-------------+-------------+
| DRC, LVS                     | pass        | pass        |
+------------------------------+-------------+-------------+

The tree did what runs R16 and R18 predicted: the port-register skew and
the hold misses behind the north hub are gone, and ring_clk's gated
branches meet the clock slew limit. Setup got worse. Its 36 failing
endpoints are paths from setup_rst_n_q into u_setup's setup registers
that cross the upper partition row twice, on wires that go round the
partitions through the plain channel on M3 with no cell between their
ends. The global route had them at -14.2 ps; the detour and the lower
layers cost the rest. The trunk at five times the minimum width drives
the hub at 63.3 ps at SS, worse than the 54.7 ps of three times.

A trial with u_setup fixed in the north strip beside the ring station
(run R20, from synthesis in a scratch folder) left -11.7 ps after the tree,
on setup register outputs to the partitions, which cross the row once.
Its global route overflowed by 1,301 (638 on M7 and 492 on M6, in the
strip and the plain channel) and took 12.8 minutes, and the first
iteration of detailed routing left 13,100 violations, so it was stopped
there. The north strip cannot take u_setup's wiring as well as the ring
station's.
