.. ---------------------------------------------------------------
.. r7_top_placement.rst        Run R7, top placement in the make flow
.. ---------------------------------------------------------------

=====================================
R7 Top placement in the make flow
=====================================

The top was placed through the common flow (``make place LEVEL=rsmp_top``,
six threads) at commit 429fb7c, with the four partitions read as blocks from
the abstract and Liberty views that ``make views LEVEL=rsmp_plane`` wrote
from the routed partition of run R6 (6_final.odb and its SPEF). Placement
and its repair use the mode func constraints, in which scan_en is held at 0,
because the flow's own SDC times scan_en's 4,700 loads at 943 ps and steered
the placer (run R5). The ring station and the reset synchronizers' registers
are fixed in the north strip before global placement.

The worst endpoints at SS with the long-life derates are given below. The
first run, on the views of the placed partition, missed by 120 ps on the
same endpoints.

+-------------------------------------------------+-------------+
| Endpoint                                        | Slack (ps)  |
+=================================================+=============+
| scan_out[7], from u_plane3/scan_out[1]          | -20.7       |
+-------------------------------------------------+-------------+
| scan_out[0], scan_out[2], scan_out[1]           | +0.1 to +4.0|
+-------------------------------------------------+-------------+
| u_setup.band_done_q to band_count_q[15]         | +6.1        |
+-------------------------------------------------+-------------+
| u_setup.clamp_add_q[9] to clamp_count_q[57]     | +6.5        |
+-------------------------------------------------+-------------+

The partitions' scan outputs pass straight through the top. Inside the
partition, clock to scan_out takes 407 to 434 ps with ideal clocks, which
leaves the top about 150 ps to reach the north pins, and for u_plane3 that
is about 240 um, partly over u_plane1, where no buffer can stand. Ending
each partition chain near its scan_out pin would remove the miss. The
register stage added to the status events in run R5 holds, with 6 ps to
spare.

Global routing of the legalized placement at the routing stage's adjustment
of 0.25 gave no overflow (M2 and M3 at 21%). At 0.5 it gave 175, all in the
north strip between x 79 and 104 um. Cells fill 21% of the top's rows
(3,834 of 18,152 um2), and the flow's utilization figure over the bounding
box of the core is 59%. Hold at FF is -20 ps before the clock tree, and 167
slew violations of up to 240 ps remain on wire buffers, since the place stage
ends with setup repair. The early sign-off run on this database ended
SIGNOFF PARTIAL with lock, placement taps, constrained, exceptions and sdc
passing, and the floorplan and scan check passed.

.. image:: pictures/rsmp_top_place.png
   :width: 60%
