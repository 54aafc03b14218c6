.. ---------------------------------------------------------------
.. release_notes.rst           Release 1.0 of the block
.. ---------------------------------------------------------------

===================================
Frigatebird-RSMP release 1.0 notes
===================================

1 The block
===========

rsmp_top is the media-stretch resampler of a web-press print-engine
controller. It takes 128-line source bands of four inks column by column,
steps a piecewise cubic warp down each output column, gathers and
bilinearly interpolates four output pixels per ink per cycle in four copies
of the hardened partition rsmp_plane, and returns one 160-bit beat per
cycle to the halftoner. A register ring on its own clock sets it up. It is
built on ASAP7 for 1.06 GHz (943 ps) at the SS corner with the ten-year
aging derate, in an L outline of 263.52 x 286.74 um with 38 SRAM macros.

Release 1.0 is the commit that first holds these notes. Its figures come
from run R22, which rebuilt both levels with ``make signoff`` and ``make
handoff-only RUN=R22`` from a clean checkout of commit 7d912fe with an
empty build folder. The commits after 7d912fe change the documents, the
run records and figures, the committed hand-off views, signoff/pending,
and the order of ``make signoff``, which now writes the top's views before
the own checks. No script of a flow stage changed after 7d912fe.

2 What is signed off
====================

The partition rsmp_plane is signed off. Its sign-off run in R22 ends
``SIGNOFF PASS`` (27 checks passed), on databases identical to run R17's.
The figures of record are given in the following table.

+------------------------------+---------------------------------------------+
| Figure                       | rsmp_plane, run R22                         |
+==============================+=============================================+
| Setup at SS, derated         | +15.8 ps                                    |
+------------------------------+---------------------------------------------+
| Hold at FF                   | +9.5 ps                                     |
+------------------------------+---------------------------------------------+
| Static IR drop, VDD / VSS    | 0.434% / 0.463%, limit 0.6%                 |
+------------------------------+---------------------------------------------+
| Power, workload at TT        | 14.04 mW                                    |
+------------------------------+---------------------------------------------+
| Outline                      | 78.192 x 120.96 um, 8 column-bank memories  |
+------------------------------+---------------------------------------------+

The top rsmp_top is not signed off. Its sign-off run in R22 passed 26
checks, among them the die-area goal (75,562 um2), the clocks, hold at
SS, TT and FF, IR drop (1.30% VDD, 1.28% VSS against 1.4%), DRC, LVS,
the bench, mutants and coverage. Two checks are open and one failed, as
section 3 gives.

3 Open items
============

Every open item stands in signoff/pending with its figure and reason.

+------------------------------+---------------------------------------------+
| Item                         | Figure in run R22                           |
+==============================+=============================================+
| rsmp_top setup at SS         | -12.6 ps on 5 endpoints, paths between      |
|                              | u_setup's registers across the upper row    |
+------------------------------+---------------------------------------------+
| rsmp_top data transitions    | 94 pins over 75 ps at SS, worst 200.6 ps    |
+------------------------------+---------------------------------------------+
| rsmp_top sign-off record     | failed in the rebuild because the recorded  |
|                              | setup figure was run R18c's; renewed after  |
+------------------------------+---------------------------------------------+
| Flat timing of both levels   | setup -33.4 ps at SS; ring_clk skew 478.7   |
|                              | ps and insertion 654.4 ps at SS, from 19    |
|                              | buffers in series behind one clock gate     |
+------------------------------+---------------------------------------------+
| Clock trunk layers           | rsmp_plane 12 short stretches; rsmp_top 264 |
|                              | stretches off M6 and M7                     |
+------------------------------+---------------------------------------------+
| Partition utilization        | 49.0% at the start against 48% within one   |
|                              | point, in the outline of the die goal       |
+------------------------------+---------------------------------------------+

The own checks of clock slew at every clock-tree pin, scan shift,
unknowns after reset, the SLVT share, the IR sum and the IR drop with the
memories at the specification's powers pass.

4 Hand-off
==========

``make handoff RUN=R22`` writes the views of both levels to
build/handoff/: the GDS, the LEF abstract, Liberty timing models at SS with
the long-life derates, at TT and at FF unaged, the Verilog netlist, SPEF of
each corner, the SDC of each mode and the long-life set-up script.
handoff/MANIFEST.rst lists every view with its size and SHA-256. The
abstracts, timing models and constraints are committed in handoff/; the
GDS, netlists and SPEF are rebuilt by the command and named in the
manifest by their checksums. The integration notes give the outline, pins,
port budgets, clocks, power and bumps, and the restrictions on use.
