.. ---------------------------------------------------------------
.. r47_clean_rebuild.rst       Run R47, clean rebuild of the mended RTL
.. ---------------------------------------------------------------

===========================================
R47 clean rebuild of the mended RTL
===========================================

Run R47 is ``make signoff`` from a clean checkout of commit 859ee84 with an
empty build folder, 03:03 to 06:53, then ``make handoff-only RUN=R47``
with the views that ``make signoff`` had written (``-o handoff-views``).
It is the first layout of the RTL with all four port-level faults mended
(design review P-1 to P-3 and P-5, commits dfce97f, 79c4afd, 4cf1c42 and
1c0e9d2).
The partition ran at 8 threads and the top at 10.

During the top's routing the checkout was moved twice, to d277743 and then
to de320ff, so that sign-off ran the bench with the long_band case across
the wrap of the column count and the single-edge core reset, and the
hand-off used the mended views script. Between 859ee84 and de320ff the only
files that a flow stage reads and that changed are constraints/rsmp_top.sdc,
whose change takes effect only in a views session, and the views script,
whose nominal path is unchanged. The other changes are the bench, the model
and its cases, the bump list, documents and run records.

Results
=======

The partition signs off, and the top fails only on the die-area goal::

    SIGNOFF PASS rsmp_plane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN rsmp_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The partition's outline at its 48.8% starting utilization is 79.056 x
120.96 um with 23,427 cells after synthesis, so the die is 266.112 x
286.74 um, 76,305 um2 against the goal of 75,600. The bump list was renewed
from the top's power grid before sign-off (commit d277743). The record check
passed on both levels against the committed figures.

Six of the eight own checks pass, among them the timing models, which
failed in R46::

    ok    flat_timing   CHECK PASS: flat timing in modes func shift at corners SS TT FF, setup and hold met, skew at most 100.0 ps and insertion at most 595.0 ps
    ok    timing_model  CHECK PASS: timing models of rsmp_plane rsmp_top within 3.0 ps of their databases at SS TT FF
    FAIL  clock_slew    CHECK FAIL: clock slew, 6 failures on rsmp_plane rsmp_top (limit 45.0 ps)
    FAIL  trunk_layers  CHECK FAIL: trunk layers, 54 failures

The clock slew misses lie on one net of the top, the issue unit's gated
clock. Its driver clkbuf_0_u_issue.issue_clk is already a BUFx16f in SLVT,
so the ECO's repair by rule found no faster flavor and left its four loads
over the ECO's 42 ps target::

    [INFO FLW-0095] clock-tree pin clkbuf_3_0_0_u_issue.issue_clk/A at 49.2 ps
    [WARNING FLW-0093] clock driver clkbuf_0_u_issue.issue_clk (BUFx16f_ASAP7_75t_SL) has no faster flavor

The own check reads 49.2 ps at SS, 45.9 ps at TT and 45.7 ps at FF on
clkbuf_3_0_0_u_issue.issue_clk/A, and up to 48.7 ps on three more loads of
that net at SS. R46's miss on clk_split_91/A is gone. The trunk layer script
finds 8 stretches on 7 nets in the partition, the longest 3.87 um on M4,
and 46 on 31 nets at the top, the longest clk_repeat_24_net with 34.86 um
on M4 and 15.64 um on M5.

The views script's mend (commit 945d62d) gives every conditional arc its
own delay in the derated models, and the top's views are written without
port drivers, so the top's mean clock arrival in its latency view no
longer holds the clock port's buffer. The worst model arc lies 1.41 ps from
full timing (rsmp_top ring_out_data[15] at SS), against 12.97 ps in R46.

==============================  ==========  ==========
Figure                          R46         R47
==============================  ==========  ==========
rsmp_plane setup, SS            +22.5 ps    +21.8 ps
rsmp_plane hold, FF             +9.3 ps     +9.4 ps
rsmp_plane power                14.08 mW    14.04 mW
rsmp_top setup, SS              +27.6 ps    +25.6 ps
rsmp_top hold, FF               +8.3 ps     +9.6 ps
rsmp_top power                  81.97 mW    81.89 mW
rsmp_top IR drop, VDD / VSS     1.29/1.32%  1.26/1.35%
Die area                        75,933 um2  76,305 um2
clk skew, flat, SS              69.4 ps     62.2 ps
Worst clock-tree pin, SS        54.6 ps     49.2 ps
Trunk stretches, partition      4 on 3      8 on 7
Trunk stretches, top            45 on 32    46 on 31
Timing models, worst arc        -12.97 ps   -1.41 ps
==============================  ==========  ==========

The top's worst setup path at SS runs from u_issue.low_mark_q_reg[4] into
the clock gate of the ingest's skid entry 0 (+25.6 ps), and the partition's
from u_select.data_base_bank_reg[0] into u_select.row_top_reg[3] (+21.8
ps). The top's worst data transition at SS is 74.99 ps against 75 ps, at
crossing_repeater_236/A.

.. figure:: pictures/rsmp_top_final.png

   rsmp_top after the final stage of run R47.

Decision
========

Release 1.8 is R47's. The block is not signed off: the top misses the
die-area goal, and the clock slew and trunk layer scripts fail. All three
stand in signoff/pending.

What was not run
================

- Any repair of the issue clock's net, such as a split of its load or a
  second driver. The ECO buffers data nets only.
- A second whole sign-off with the checkout at one commit from the first
  stage to the last.
