.. ---------------------------------------------------------------
.. r41_clean_rebuild.rst       Run R41, padded clock cells, and trials
.. ---------------------------------------------------------------

================================================
R41 clean rebuild with padded clock cells
================================================

Run R41 is ``make signoff`` from a clean checkout of commit 0b5de8e with
an empty build folder, 15:09 to 19:45. Against run R40 (commit
23600e4) the flow differed only by commit 0f5e721, which keeps 8 free
sites on each side of the top's clock cells in the tree stage's
legalization (trial R40a). The partition's stages and sign-off repeated
R40's figures exactly, since its flow had not changed. The top's stages
ran beside trials on the same machine and took longer than R40's
(routing 75 minutes, ECO 52).

Results
=======

The partition signs off and the top does not::

    SIGNOFF PASS rsmp_plane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL rsmp_top (not signed off): 26 passed; failed: routing, drc, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The top's failures, as sign-off gives them:

- routing: 60 M6 and 50 M7 spacing markers and 3 M6 non-rectangle
  markers, all beside clk_free_8 and clknet_0_clk_free_8 near (106 to
  132, 129 to 145) um. Both nets carry the wide clock rule in R41, where
  R40 gave it to clk_free_8 alone. The ECO's routing ended with 229
  markers (R40: none), which the clean-up session routed again to none
  on the router's count. Sign-off holds nets with a non-default rule to
  the LEF's spacing.
- drc: 2 markers of M6.AUX.3 ("M6 may not bend") on clk_free_8 at
  (111.68, 144.51) um.
- electrical: 5 data pins over 75 ps at SS in both modes, worst
  wire41950/A at 88.2 ps and u_setup.snapshot_ack_q_reg/QN at 88.0 ps.

The layout picture shows R41's top after the final stage. The markers
lie east of the top's hub (about 85, 139 um), between x 106 and 132 um.

.. figure:: pictures/rsmp_top_final_r41.png

   rsmp_top after the final stage of run R41.

The table below compares the top's figures with R40's, as sign-off's
report gives them.

============================  ==========  ==========
Figure                        R40         R41
============================  ==========  ==========
Setup slack, func, SS         +21.6 ps    +14.2 ps
Hold slack, SS                +13.4 ps    +7.1 ps
Hold slack, FF                +8.8 ps     +9.4 ps
Port-register skew, SS        44.9 ps     27.1 ps
Clock skew, SS                75.7 ps     61.4 ps
Router markers at sign-off    0           113
DRC markers judged            0           2
Power, workload               82.00 mW    82.10 mW
IR drop, VDD                  1.303%      1.303%
============================  ==========  ==========

The setup figure is the worse of the register and output checks: R40's
output path u_plane2/scan_out[1] to scan_out[5], R41's coef_data[33] into
u_coef.u_input.

Seven of the eight own checks pass: clock slew (at most 45 ps at every
clock-tree pin), flat timing (+10.3 ps setup and +7.1 ps hold at SS, clk
skew 68.2 ps and insertion 477.8 to 546.0 ps at SS), targets, scan shift,
xprop, timing models and IR at specified power. ``make signoff`` ended
with ``make signoff: failed: rsmp_top own-checks``.

The trunk-layer script, run on R41's routed databases, fails with 49
failures: 79 stretches on 24 nets at the top (R40: 56 on 44), 4 of them
over 3 um and the longest 5.99 um on M4 (clknet_0_u_ingest.g_copy[1].copy_clk),
and 13 on 8 nets in the partition, as in R40. At the top the pass alone
left 18 nets off, the repair 8, detailed routing 22 and the ECO 24: the
padding cut what the pass alone leaves, and detailed routing then took
14 nets off again.

Decision
========

Commit 38e07cb reverts 0f5e721. The flow is again R40's, whose clean
rebuild signs off both levels, and R41's partition showed that the
rebuild repeats exactly. The padding moved the trunk stretches but not
to none, and it changed the top's tree enough to break routing and
transition elsewhere. A version of it would need the ECO's routing
beside the wide clock nets mended first.

Trials
======

Each trial started from a database of R40 or R41 at a pinned thread
count. None was taken into the flow.

- R41a to R41d: delay chains of HB4xp67, a cell of about two BUFx2 steps,
  to halve the 331 delay cells at the top's hub. Into a branch buffer the
  HB4xp67 took 87 ps where the step assumes 44, and the partition's tree
  skew rose from 25.5 to 134.9 ps on the tree stage's estimate (R41b).
  With single cells at each chain's end the partition reached 46.1 ps
  (R41d) and the top 155.3 ps with 58.3 ps of clock slew (R41c). The cell
  falls 16 ps slower than it rises (75 and 59 ps at SS), so the rising and
  falling arrivals at the top's registers parted by 57 ps. Stopped.
- R41e: on R40's routed partition, each of the 8 trunk nets off its
  layers and the 2,768 other nets whose wires met its blockage region
  lost their wires; the trunk nets were routed as after the pass alone,
  and the others in a session of their own. The 8 came onto their
  layers, but 5 other trunk nets left them during the trunk pass
  (clknet_2_0_0_data_clk with 38.1 um below M5), and after the others
  were routed 11 nets were off (the router ended with no marker). Run in
  one session, the second routing started from stale data and its first
  iteration ended with 78,156 markers. Stopped.
- R41f: 16 sites of padding at the top: the tree stage's legalization
  failed on two repair buffers (DPL-0036). Stopped.
- R41g and R41h: trunk guides on the trunk layers two gcells (1.14 um)
  wider on each side. The top's pass alone left 22 nets off against 23
  (R40a's tree), the partition's 4 against 4, and the partition's
  detailed routing 8 against 8.
- R41i: the global router's capacity on M5 and M6 halved in each 2.28 um
  bin that holds a partition trunk pin: 4, 4 and 8 nets off after the
  pass alone, the repair and detailed routing, as in R40. The top's run
  of the same (R41j) was stopped in global routing.

In the partition the pass alone leaves M2 jogs of about 1.1 um at the
hub, where the M5 wires that come down to neighbouring trunk pins and an
M5 strap take the tracks above a pin. Its other 4 nets are long tree
nets that detailed routing routes again with an M4 bridge where the pass
alone had laid M6 over the same pins.

What was not run
================

- No trial reached sign-off. The top's routing beside the wide clock
  nets was not mended.
- runs/signoff.csv was not renewed.
