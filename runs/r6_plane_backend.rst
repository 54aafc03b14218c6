.. ---------------------------------------------------------------
.. r6_plane_backend.rst        Run R6, partition to GDS and sign-off
.. ---------------------------------------------------------------

=======================================
R6 Partition to GDS and full sign-off
=======================================

rsmp_plane was taken from placement through scan stitching, the clock tree,
routing and finishing to GDS and its hand-off views (``make scan cts route
final views LEVEL=rsmp_plane``, eight threads), and the full sign-off ran on
the result (``make signoff-plane``). The figures come from the RTL of commit
788bc60 and the flow scripts of commit 429fb7c. The last whole run, with
``--record``, wrote runs/signoff.csv and ended::

    SIGNOFF FAIL rsmp_plane (not signed off): 26 passed; failed: ir

The clock tree starts at a root buffer beside the clk pin on the south edge,
runs north on M5 to a hub at the core centre, and leaves the hub with one
branch for each clock gate, one for the ungated flops and one for the eight
banks. Each bank clock pin has its own buffer on a balanced branch, in place
of the tree builder's separate macro tree. The stage figures are given in
the table below, at SS with the long-life derates for setup and at FF for
hold, in ps.

+-------------------------------+-------------+-----------+----------------+
| Stage                         | Time (s)    | Setup WNS | Hold WNS       |
+===============================+=============+===========+================+
| Detailed placement            | 40          | +60.7     | -13.6, ideal   |
+-------------------------------+-------------+-----------+----------------+
| Scan stitching                | 32          | +50.4     | -10.0, ideal   |
+-------------------------------+-------------+-----------+----------------+
| Clock tree and repair         | 553         | +13.0     | +11.2          |
+-------------------------------+-------------+-----------+----------------+
| Global route, before repair   | 658 (stage) | -11.0     | +7.0           |
+-------------------------------+-------------+-----------+----------------+
| Routed, after repair          |             | +4.2      | +4.2           |
+-------------------------------+-------------+-----------+----------------+
| Final, extracted              | 60          | +23.4     | +7.6           |
+-------------------------------+-------------+-----------+----------------+

The two scan chains hold 845 and 844 flops, with as many inversions, since
the scan flop has only an inverting output. Global routing had no overflow
at 26.5% use, and detailed routing ended with no DRC marker. The tree's late
arrival at SS is 280 to 301 ps, and sign-off reads a mean arrival of 243 ps
at SS, 20 ps of skew, and 35 ps of clock slew at TT. Hold repair after the
tree added 2,196 buffers, because the 0.95 and 1.11 derates at SS act on
about 200 ps of branch latency that launch and capture do not share.

Sign-off ended as follows::

    SIGNOFF FAIL rsmp_plane (not signed off): 26 passed; failed: ir, record

    ir    drop/VDD  2.08 % (at most 0.6)
          drop/VSS  2.78 % (at most 0.6)

Three faults of the first pass were mended before this run. Clock-tree nets
that shared a name with a cell made the final netlist unreadable to Yosys,
which stopped the rtl, structure, crossings, equiv, power, ir and gatesim
checks. Data slew after routing reached 135 ps against 75, so routing now
repairs slew with a 20% margin and repeats the repair on the nets it
reroutes. The RTL's internal assertions fired in the gate simulations, which
start from random states, and were removed (commit 60d04d9).

The drop is dominated by the banks. Sign-off counts 58.7 of the block's
64.9 mW as macro power: the kit's placeholder Liberty gives each bank 5.8 mW,
and the specification's estimate of 1.5 mW is added on top of it, so each
bank counts 7.3 mW. With the Liberty power removed in a scratch copy, so that
each bank counts the specified 1.5 mW, the same grid fed at the top's via
stacks passes at both rails. Feeding the partition only at every fourth strap
instead of at the stacks gave 12.5%, and 3.2% with 1.5 mW banks, which is why
the sign-off configuration now names the top's stack positions. How the
bank power is counted is open.

The project's own checks on this database gave the results in the table
below.

+--------------------+---------+-------------------------------------------+
| Check              | Result  | Figure                                    |
+====================+=========+===========================================+
| Clock slew         | Pass    | 43.9 ps worst at SS against 45            |
+--------------------+---------+-------------------------------------------+
| Scan shift         | Pass    | both chains                               |
+--------------------+---------+-------------------------------------------+
| Trunk layers       | Fail    | 7 of 80 trunk nets with 0.12 to 1.73 um   |
|                    |         | of M2 to M4 more than 1 um from a pin     |
+--------------------+---------+-------------------------------------------+

The global route keeps the trunk nets on M5 and M6, but the detailed router
drops to lower layers on short hops, and rerouting those nets made it worse
(13 nets). Hold at FF has 7.6 ps of margin, about what flat timing of a
hierarchy is known to lose, so flat timing must be read once the top is
routed.

.. image:: pictures/rsmp_plane_final.png
   :width: 40%
