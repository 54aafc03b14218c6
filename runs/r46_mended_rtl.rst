.. ---------------------------------------------------------------
.. r46_mended_rtl.rst          Run R46, layout of the mended RTL
.. ---------------------------------------------------------------

=================================
R46 layout of the mended RTL
=================================

Run R46 lays out both levels from the RTL with three port-level faults
mended (design review P-1 to P-3): the low mark of a column held at the
band's last column (commit 79c4afd), distances from F read from -512 to
15,871 in the low mark and the gather (dfce97f, 79c4afd), and the
coefficient halves handed to the warp column by column (4cf1c42). The
clock-tree strings of commit 5b7549f, never run whole, were taken back
first (26f095c), so the flow is the one that built run R44.

The stages ran from clean checkouts in an empty build folder, but not as
one ``make signoff``, so that the top could start while the RTL was still
being tested:

- rsmp_plane, ``make LEVEL=rsmp_plane final views`` at commit dfce97f,
  22:09 to 22:59.
- rsmp_top, ``make LEVEL=rsmp_top synth`` at 096c6cf, then ``make
  LEVEL=rsmp_top final`` in the same folder, 23:00 to 01:08, at 10
  threads (commit 096c6cf). Between dfce97f and 096c6cf only the top's
  RTL and the Makefile's thread count changed.
- Sign-off, the hand-off and the own checks at commit 974a202 with the
  pending row of the die-area goal added (commit 3b2a1d1 in R46's folder,
  which the hand-off manifest names; the same row is commit 0f3c7ea
  here). From 096c6cf to there no RTL,
  constraint or stage script changed except the views script, whose
  partition views came out byte for byte the same, so make ran no stage
  again.

The two levels' sign-off ran side by side at first. The top's run then
found no report of the partition's (sign-off empties its folder when it
starts), so it failed the levels check and counted no partition power
(25.67 mW). The top's sign-off was run again alone afterwards, and its
figures below are from that run.

After R46, commit 1c0e9d2 mends a fourth fault in the gather, found by
the proof of a surviving mutant: groups that straddle F + 8,192 in a long
band, and distances from 8,192 to 15,871 in a band across the wrap of
the column count, were ordered and clamped wrongly, because the offset
sum still carried a bias of 8,192 columns. R46's partition does not hold
that change, so R46 is not the layout of the current RTL.

Results
=======

The partition signs off, and the top fails on the die-area goal::

    SIGNOFF PASS rsmp_plane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    fail die_area_um2: 75933 (at most 75600)

The top's run ends::

    SIGNOFF OPEN rsmp_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The partition grew by about 140 cells with the mended gather (23,293
against 23,156 after synthesis). The floorplan keeps the 48% starting
utilization, so the partition is 0.648 um wider, the two partitions side
by side widen the die by 1.296 um, and the die is 264.816 x 286.740 um,
333 um2 over the goal. The bump lattice moves with the die, so the
committed bump list was renewed from the flow's (commit f2bfb4f).

==============================  ==========  ==========
Figure                          R44         R46
==============================  ==========  ==========
rsmp_plane setup, SS            +5.1 ps     +22.5 ps
rsmp_plane hold, FF             +8.6 ps     +9.3 ps
rsmp_plane power                14.02 mW    14.08 mW
rsmp_top setup, SS              +30.3 ps    +27.6 ps
rsmp_top hold, FF               +10.1 ps    +8.3 ps
rsmp_top power                  81.91 mW    81.97 mW
Die area                        75,562 um2  75,933 um2
Trunk stretches, partition      6 on 5      4 on 3
Trunk stretches, top            39 on 30    45 on 32
==============================  ==========  ==========

Five of the eight own checks pass, and three fail::

    ok    flat_timing   CHECK PASS: flat timing in modes func shift at corners SS TT FF, setup and hold met, skew at most 100.0 ps and insertion at most 595.0 ps
    ok    targets       CHECK PASS: targets (channels, ir, slvt, utilization)
    ok    ir_spec       CHECK PASS: IR drop at specified memory power within each level's share and 2.0% in sum on rsmp_plane rsmp_top
    FAIL  trunk_layers  CHECK FAIL: trunk layers, 49 failures
    FAIL  clock_slew    CHECK FAIL: clock slew, 6 failures on rsmp_plane rsmp_top (limit 45.0 ps)

Scan shift and unknowns after reset pass too. Flat timing reads +22.5 ps
at SS, the partition's own path, and clk skew 69.4 ps at SS (R44: 53.2
ps). The clock slew check fails on one pin of the top, clk_split_91/A,
at 54.6 ps at SS, 51.7 ps at TT and 51.5 ps at FF in both modes. Its net,
clk_split_89_net, is also the longest trunk stretch: detailed routing
took it below the trunk layers, 78 um in 60 segments on M2 to M5, and the
ECO ended with that one clock pin over its 42 ps target::

    [INFO FLW-0084] flavor   slew     0  cap    0  wns     28.5  tns        0.0  hold      2.3  clock slew   1  cells    35  by flavor


The hand-off writes late and early timing models of both levels for the
first time (commit fd29e7c). Their constraints read with the models in
every mode and corner at both levels. The model check fails on 10 items,
all hold arcs of ring_in_data[1] and ring_in_data[8] of rsmp_top, where
the model's hold value lies 3.1 to 12.97 ps below the routed database's
(worst ring_in_data[8] with falling data, captured at the rising ring_clk
edge, at SS, model 172.65 ps, full timing 185.62 ps)::

    FAIL  rsmp_top SS hold late ring_in_data[8] ring_clk fall: model 172.65 ps, full timing 185.62 ps, off by -12.97 ps

The cause was not found in this run. It was found afterwards on R46's
databases: the SDF reader matched many of the kit's conditional arcs to
no Liberty arc, because write_sdf writes their conditions with blanks,
so those arcs kept the slowest condition's delay. ring_in_data[8] passes
an AO32x1 pin B1 whose fastest condition full timing takes. Commit
945d62d writes the conditions without blanks, and views of R46 written
with it pass the model check (rsmp_top worst -1.13 ps at SS).

Decision
========

The layout of the current RTL, with commit 1c0e9d2, is the next run. The
die-area goal stands in signoff/pending, since meeting it together with
the partition's starting utilization needs one of the two locked limits
to change.

What was not run
================

- ``make signoff`` as one command. Its steps ran by hand as listed above.
- No layout of commit 1c0e9d2.
- The cause of the ten hold-arc gaps of the top's timing models.
- An ECO for clk_split_91/A, or any change of the trunk routing.
