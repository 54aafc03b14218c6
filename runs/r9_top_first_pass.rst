.. ---------------------------------------------------------------
.. r9_top_first_pass.rst       Run R9, the top's first full pass
.. ---------------------------------------------------------------

=================================================
R9 The top's first pass to GDS and sign-off
=================================================

rsmp_top was taken from synthesis to GDS in the make flow (``make final
LEVEL=rsmp_top``, six threads) on the partition views of run R8, with the
flow scripts of commit R9_COMMIT and the RTL of commit 60d04d9, and the full
sign-off ran on the result (``make signoff-top``). It is a first pass, taken
through every stage however dirty, as the plan asks; its misses are listed
in signoff/pending with their figures.

Stages
======

The stage figures are given below, at SS with the long-life derates for
setup in mode func and at FF for hold with scan_en free, in ps, from the
stage summaries in build/rsmp_top/reports.

R9_STAGE_TABLE

Scan
====

The top stitches its own seven chains on clk and one on ring_clk by
location; the partitions' chains pass straight through in the RTL. The
chains hold 625 or 626 flops on clk and 335 on ring_clk, each with as many
inversions, and each closes on the flop nearest its scan output. The
synchronizers' first stages travel with their second stages, so no chain
ends on a first stage. The scan enable's 4,750 loads got a tree of 340
buffers by position.

Clock tree
==========

The root (BUFx16f) stands in the north strip under the clk pin. The trunk
crosses the plain channel between u_plane0 and u_plane1, which holds no
cells, in one wire of about 140 um to the hub in the bus channel, routed on
M6 and M7 at double width and spacing. From the hub, the partitions' four
clock pins hang on a branch of their own, each with a buffer just outside
the pin, and the top's own branches (one for each clock gate, nine for the
ungated registers by position, one for the ten memories) hang on a row of
own hub buffers. The partitions' branch is balanced with its pins' arrival
plus the partition's own mean register arrival at SS (258.6 ps from the
views), so their registers meet the top's at the same time; the own
branches got one shared delay cell and delay cells of their own.

R9_CTS_TEXT

Routing
=======

R9_ROUTE_TEXT

Sign-off
========

R9_SIGNOFF_TEXT

Own checks
==========

R9_OWN_TEXT

Diagnosis and next steps
========================

R9_NEXT_TEXT
