.. ---------------------------------------------------------------
.. r13_plane_signed_off.rst    Run R13, the partition signed off
.. ---------------------------------------------------------------

=================================================
R13 The partition signed off
=================================================

rsmp_plane was taken again from the clock tree stage to views (``make eco``
then ``make final views LEVEL=rsmp_plane``, eight threads) with the leaf
clusters of commit 9e698db (20 registers within 30 um) and no ECO round,
on the placement of run R11, and signed off whole (``signoff run
signoff/rsmp_plane.toml -j 4 --record``), which wrote runs/signoff.csv.

The run ended::

    SIGNOFF PASS rsmp_plane: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The following table compares it with run R11.

+----------------------------------+-----------------+-----------------+
| Figure                           | R11             | R13             |
+==================================+=================+=================+
| Setup WNS at SS, mode func       | -4.7 ps         | +16.1 ps        |
+----------------------------------+-----------------+-----------------+
| Hold WNS at FF                   | +11.0 ps        | +10.3 ps        |
+----------------------------------+-----------------+-----------------+
| Clock slew at TT, worst          | 50.3 ps         | 35.9 ps         |
+----------------------------------+-----------------+-----------------+
| Port register skew at SS         | 10.6 ps         | 13.4 ps         |
+----------------------------------+-----------------+-----------------+
| Mean register arrival, SS/TT/FF  | 253.1/181.2/    | 262.9/188.0/    |
|                                  | 147.4 ps        | 152.7 ps        |
+----------------------------------+-----------------+-----------------+
| Power, workload                  | 14.2 mW         | 14.2 mW         |
+----------------------------------+-----------------+-----------------+
| IR drop VDD / VSS                | 0.43% / 0.46%   | 0.40% / 0.40%   |
+----------------------------------+-----------------+-----------------+
| Clock cells                      | 255             | 286             |
+----------------------------------+-----------------+-----------------+

The smaller leaf clusters took the worst leaf net from 50.3 to 35.9 ps at
TT and moved the setup path's capture register later, so the stage-3 path
of run R11 now passes. The routed database needed no repair, and the ECO
stage passed it on.

Open at this level
==================

- The trunk-layer script finds four nets off M5 and M6: three short M4
  hops of 0.12 to 2.59 um beside the crowded hub, and clk_split_2_net with
  no routed wire.
- The partition grew with the RTL of commit 2f6cda0 from 22,299 to 23,156
  synthesized cells, and its outline at 48% utilization from 78.192 to
  79.488 um wide; the top's die grows with it (run R14).
