.. ---------------------------------------------------------------
.. r15_plane_goal_outline.rst  Runs R15 and R17, the partition in the goal's outline
.. ---------------------------------------------------------------

==========================================================
R15 and R17 The partition in the outline of the die goal
==========================================================

The die-area goal of the top (at most 75,600 um2) was derived from the
partition at 48% utilization with the frozen RTL, 78.192 um wide. With the
gated memory clocks of commit 2f6cda0 the partition has 23,156 cells, and at
48% it grew to 79.488 um and the die to 76,676 um2 (run R14). The partition
now keeps the goal's outline and starts at 48.8% (core_utilization 0.488 in
the partition's settings).

Run R15 took rsmp_plane from synthesis to views with the flow of commit
35b4985 and that one setting (``make final views LEVEL=rsmp_plane``, eight
threads) and signed it off whole (``signoff run signoff/rsmp_plane.toml -j 8``).
Run R17 did the same from the clock tree stage on with the tree changes of
commit 8835731 (nets typed as clocks when made, a chain far from its source
placed halfway, the slew repair on every clock port) and was signed off with
``--record``, which renewed the partition's figures in runs/signoff.csv.
A first sign-off of R17 without ``--record`` failed only the record check,
since the wire length had moved by 2.1% against run R13's figure.

Both runs ended ``SIGNOFF PASS``. R17's last line was::

    SIGNOFF PASS rsmp_plane: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The following table compares the runs with run R13, at SS derated for
setup and at FF for hold.

+----------------------------------+-----------------+-----------------+-----------------+
| Figure                           | R13             | R15             | R17             |
+==================================+=================+=================+=================+
| Outline                          | 79.488 x 120.96 | 78.192 x 120.96 | 78.192 x 120.96 |
+----------------------------------+-----------------+-----------------+-----------------+
| Utilization at the floorplan     | 48.2%           | 48.8%           | 48.8%           |
+----------------------------------+-----------------+-----------------+-----------------+
| Setup WNS, mode func             | +16.1 ps        | +2.5 ps         | +15.8 ps        |
+----------------------------------+-----------------+-----------------+-----------------+
| Hold WNS at FF                   | +10.3 ps        | +9.8 ps         | +9.5 ps         |
+----------------------------------+-----------------+-----------------+-----------------+
| Clock slew at TT, worst          | 35.9 ps         | --              | 39.4 ps         |
+----------------------------------+-----------------+-----------------+-----------------+
| Mean register arrival, SS/TT/FF  | 262.9/188.0/    | 247.1 at SS     | 249.3/176.7/    |
|                                  | 152.7 ps        |                 | 142.4 ps        |
+----------------------------------+-----------------+-----------------+-----------------+
| Power, workload                  | 14.2 mW         | 14.09 mW        | 14.04 mW        |
+----------------------------------+-----------------+-----------------+-----------------+
| IR drop, worst rail              | 0.40%           | --              | 0.46%           |
+----------------------------------+-----------------+-----------------+-----------------+
| Wire length                      | 164,460 um      | 161,410 um      | 160,954 um      |
+----------------------------------+-----------------+-----------------+-----------------+

A dash marks a figure that was not read from that run. R15's worst setup
path was not examined; R17, whose tree was balanced on latencies that the
estimate now gives as the router will route them, has the margin of R13
again in the narrower outline.
