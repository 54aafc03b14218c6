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

The routing stage was then run again from R18's tree (run R18b below),
with the wide rule on M7 alone, the technology's own spacing, and M7
columns three cells wide.
