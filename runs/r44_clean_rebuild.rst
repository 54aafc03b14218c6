.. ---------------------------------------------------------------
.. r44_clean_rebuild.rst       Run R44, ECO setup target of 25 ps
.. ---------------------------------------------------------------

========================================
R44 clean rebuild with the new ECO target
========================================

Run R44 is ``make signoff`` from a clean checkout of commit 07ad048 with
an empty build folder, 01:50 to 06:10, then ``make handoff-only
RUN=R44`` in the same folder. The commit raises the top ECO's setup target
from 10 to 25 ps (trial R43a in the record "R43 clean rebuild with clock
strings"). During the top's routing the checkout was moved twice, to
commits d6107ff and d18ad81, which change only documents, run records,
signoff/pending and runs/signoff.csv, so that sign-off's record check read
the figures that R43a had written. No file that a flow stage reads
changed, and no stage ran again.

Results
=======

Both levels sign off, and seven of the eight own checks pass::

    SIGNOFF PASS rsmp_plane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rsmp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    ok    flat_timing   CHECK PASS: flat timing in modes func shift at corners SS TT FF, setup and hold met, skew at most 100.0 ps and insertion at most 595.0 ps
    FAIL  trunk_layers  CHECK FAIL: trunk layers, 45 failures

The partition repeated R43 exactly (the same stage summaries and sign-off
figures), and the top repeated R43's stages up to the ECO and R43a's from
there: 50 cells to a faster flavor, setup +30.3 ps at SS (coef_data[28]
into u_coef.u_input), hold +22.3, +17.7 and +10.1 ps at SS, TT and FF,
81.91 mW, IR drop 1.304% on VDD. Flat timing passes at +5.1 ps, the
partition's own path from cfg_offset_x_q_reg[9] into
u_address.read_address_reg[22], with hold +8.6 ps at FF and clk skew 53.2
ps at SS. The trunk layer script finds R43's 45 failures, net for net: 6
stretches on 5 nets in the partition and 39 on 30 at the top.

==============================  ==========  ==========
Figure                          R43         R44
==============================  ==========  ==========
rsmp_top setup, SS              +8.3 ps     +30.3 ps
Flat timing setup, SS           -10.1 ps    +5.1 ps
Flavor cells in the ECO         20          50
SLVT share at the top           11.3%       11.4%
Trunk stretches, top            39          39
==============================  ==========  ==========

.. figure:: pictures/rsmp_top_final.png

   rsmp_top after the final stage of run R44.

Decision
========

Release 1.6 is R44's. The block is still not signed off, since the trunk
layer script fails.

What was not run
================

- No trial of the trunk layers ran in this run; its stretches are read in
  the record of R43.
