.. ---------------------------------------------------------------
.. r8_plane_rerun.rst          Run R8, partition again for the top
.. ---------------------------------------------------------------

=====================================================
R8 Partition again, with chain ends at the scan pins
=====================================================

rsmp_plane was taken again from scan stitching to its views (``make views
LEVEL=rsmp_plane``, eight threads) for the top's first full pass, with the
flow scripts of commit 241cd70 and the RTL of commit 60d04d9. Each change of
the common clock tree and routing scripts since then ran the partition's
stages again; the last two runs from the same clock tree database gave the
same routed database byte for byte at eight threads. Three changes
of the common flow reach the partition:

- Each chain now closes on the flop nearest its scan output. In run R7 the
  partition's chains ended wherever the walk from the scan input left them,
  and the top's worst placed path (scan_out[7] from u_plane3, -20.7 ps)
  spent most of the period inside the partition.
- The scan enable is built as a tree by position before repair. At the top,
  repair_design had made its 4,750 loads into one chain of about 150
  buffers.
- The views stage writes the mean register clock arrival of each corner
  beside each timing view (258.6 ps at SS, 182.0 at TT, 145.8 at FF), which the
  top's clock tree adds to the arrival at each partition's clock pin.

The stage figures are given below, at SS with the long-life derates for
setup and at FF for hold, in ps, from the stage summaries in
build/rsmp_plane/reports.

+-------------------------------+-------------+-----------+----------------+
| Stage                         | Time (s)    | Setup WNS | Hold WNS       |
+===============================+=============+===========+================+
| Scan stitching                | 30          | +50.4     | -10.0, ideal   |
+-------------------------------+-------------+-----------+----------------+
| Clock tree and repair         | 131         | +14.1     | +11.2          |
+-------------------------------+-------------+-----------+----------------+
| Global route, before repair   | 672 (stage) | -7.9      | +7.5           |
+-------------------------------+-------------+-----------+----------------+
| Routed, after repair          |             | -2.6      | +8.0           |
+-------------------------------+-------------+-----------+----------------+
| Final, extracted              | 60          | +17.0     | +7.7           |
+-------------------------------+-------------+-----------+----------------+

The clock tree stage took 131 s against 553 s in run R6, because the
branches are now balanced all at once, with one new estimate a round. The
tree's late arrival at SS is 274 to 296 ps, with 45.7 ps of worst clock
slew in the stage's estimate. The chains hold 845 and 844 flops. Global
routing had no overflow at 26.4% use, and detailed routing ended with no
DRC marker.

The whole sign-off run on this database (``make signoff-plane``, with
``--record``) ended::

    SIGNOFF OPEN rsmp_plane (not signed off): 26 passed; open: ir

with setup +17.0 ps and hold +7.7 ps, and IR drop at 2.08% VDD and 2.78%
VSS, as in run R6. The project's own checks on it: clock slew and scan
shift pass, and 7 of 79 trunk nets keep short hops off M5 and M6 (the
trunk-layer check fails).
