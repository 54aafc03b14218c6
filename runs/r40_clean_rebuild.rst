.. ---------------------------------------------------------------
.. r40_clean_rebuild.rst       Run R40, branch buffers out and trunk repair
.. ---------------------------------------------------------------

=====================================================
R40 clean rebuild with branch buffers out and trunk repair
=====================================================

Run R40 is ``make signoff`` from a clean checkout of commit 23600e4 with
an empty build folder, 08:21 to 11:34, then ``make handoff-only RUN=R40``.
The commit moves the top's branch buffers from the hub toward their sinks
before the tree builder runs (trial R39d) and routes again, once, the
trunk nets that the pass alone leaves off their layers. The partition's
stages took 27 minutes, the top's 121 (routing 42, detailed routing 30,
ECO 36).

Results
=======

Both levels sign off::

    SIGNOFF PASS rsmp_plane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rsmp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

- rsmp_plane: setup +16.9 ps at SS, hold +8.9 ps at FF, IR drop 0.448%
  VDD and 0.529% VSS, 14.03 mW.
- rsmp_top: setup +25.6 ps at SS (scan_in[5] into u_plane2), hold +8.8 ps
  at FF, IR drop 1.303% VDD and 1.281% VSS, 82 mW, worst data transition
  71.2 ps, port-register skew 44.9 ps at SS against 47.2 ps.
- Tree stage at the top: skew 64.0 ps, worst clock pin 37.0 ps on the
  estimate, 50 branch buffers moved by 16.0 um on average.

Seven of the eight own checks pass: clock slew (top 38.1 ps, partition
40.8 ps at SS), flat timing (+12.5 ps at SS in mode func, hold +8.8 ps at
FF, clk skew 82.8 ps and insertion 462.7 to 545.5 ps at SS), targets,
scan shift, xprop, timing models and IR at specified power. The trunk
layer script fails with 60 failures: 56 stretches on 44 nets at the top,
none over 3 um (longest 2.95 um on M5, clk_u_merge_u_credit1_u_gate_write),
and 13 on 8 nets in the partition (longest 4.52 um on M4,
clknet_0_address_clk). At the top the pass alone left 56 nets off, the
repair 42 (with 16 markers that detailed routing cleared), detailed
routing 43 and the ECO 44. In the partition the repair routed its 4 nets
again onto the same M2 jogs.

Trials
======

- R39e: one repair round on R39d's pass alone (8 threads): 64 nets off
  to 30, 36 markers.
- R39f and R39g: the same repair on a fully routed database (the
  partition's and R39d's top): 1,609 and 28,867 markers after the first
  iteration, since the blockages stood against the other nets' wires.
  Stopped; the repair runs only after the pass alone.
- Cut margins of 0.05 and 0.07 um round the wires in place, on R39's
  partition pass alone: 628 and 209 markers (M4 spacing), where 0.1 um
  gave none. Stopped.
- R40a: commit 23600e4 with the top's clock cells padded by 8 sites in the
  tree stage's legalization, from R39's placed top with R39's partition
  views (4 threads): skew 50.7 ps, worst clock pin 37.0 ps, setup +10.4 ps
  on the tree stage's estimate; 23 nets off after the pass alone, 17 after
  the repair, 19 after detailed routing (no marker), against R40's 56, 42
  and 43. Taken into the flow as commit 0f5e721, not yet in a clean
  rebuild. The stretches left lie between cells in neighbouring rows,
  which padding does not move apart.
- R40b: the same padding in the partition: 1 net off after the pass alone
  against 4, but its latency rose to 261.2 to 292.6 ps (R40: 256.2 to
  281.7 ps). Not taken.

What was not run
================

- Commit 0f5e721 (padding) has not run in a clean rebuild or in sign-off.
- runs/signoff.csv was not renewed; sign-off's record check passes.
