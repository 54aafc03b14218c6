.. ---------------------------------------------------------------
.. r3_plane_placement.rst      Runs R2 and R3, partition placement
.. ---------------------------------------------------------------

==================================
R2 and R3 Partition placement
==================================

The partition was taken through global and detailed placement at 943 ps with
the scan flops swapped in, the long-life derates at SS and 28 ps of setup
uncertainty (``make place LEVEL=rsmp_plane``, eight threads). R2 ran the
three-column gather and R3 the two-column gather that was kept.

The outline follows from the synthesized area. Cells at their scan-flop size
(2,569 um2) and the eight banks (1,873 um2) at 48% need 9,253 um2 of core.
The four banks of a column stand on a 28.08 um pitch, which with the halo and
the 5.4 um strap pitch gives a core height of 118.8 um, so the core is
78.192 um wide and the die 78.192 x 120.96 um. Utilization is 47.8% at the
floorplan and 53% after placement, with taps, ties, port buffers and repair.

The worst path of R3 runs from the offset register into stage 3, where the
offset add feeds the window reach and the bank addresses. The report reads::

    Startpoint: cfg_offset_x_q_reg[4]
    Endpoint: u_address.column_reach_reg[5]
    Corner: ss
                                 27.9   slack (MET)

The next path has 79 ps of slack. Hold is not repaired before the clock
tree, and the worst hold paths are register-to-bank inputs against the
macro's 50 ps hold time::

    Startpoint: write_data_q_reg[38]
    Endpoint: u_bank4.u_macro
                                 -12.3   slack (VIOLATED)

The throw-away global route after global placement has no overflow. M3 is the
busiest layer at 56%, and the total use is 36%. The table below compares the
two runs.

+-----------------------+----------+----------+
| Figure                | R2, G=3  | R3, G=2  |
+=======================+==========+==========+
| Die (um)              | 84.24 x  | 78.192 x |
|                       | 120.96   | 120.96   |
+-----------------------+----------+----------+
| Setup WNS at SS (ps)  | +75.3    | +27.9    |
+-----------------------+----------+----------+
| Setup TNS (ps)        | 0        | 0        |
+-----------------------+----------+----------+
| Hold WNS at FF (ps)   | not kept | -12.3    |
+-----------------------+----------+----------+
| SLVT share            | not kept | 18.4%    |
+-----------------------+----------+----------+
| Utilization           | 53%      | 53%      |
+-----------------------+----------+----------+

The smaller core of R3 packs the stage-3 logic closer to the pins but
lengthens the offset register's fan-out, which costs 47 ps of slack, still
well inside the period. Nothing was routed in these runs, and the slacks rest
on placement estimates of the wires and on the macros' typical-only timing
views with their 10% derate, so they are estimates.

.. image:: pictures/rsmp_plane_place.png
   :width: 40%
