.. ---------------------------------------------------------------
.. r16_top_tree_trials.rst     Run R16, the top's tree on the typed estimate
.. ---------------------------------------------------------------

=================================================
R16 The top's tree on the typed estimate
=================================================

Run R14 left the top with hold misses of -46.1 ps at SS on scan inputs into
u_setup, 84.2 ps of port-register skew at u_reset_ring_core and 130 ps of
flat clock skew. Flat timing of R14's netlists put every register of the
hierarchy between 462.6 and 531.8 ps at SS, except u_setup's (mean 551.6,
up to 576.6 ps) and u_reset_ring_core's (592.6 ps), all behind the north
hub's delay chains. The tree stage had estimated every branch at 561 ps.

Cause
=====

The tree stage makes its trunk, hubs, branches and delay chains as new
nets, and these stayed signal nets until the end of the stage. The
parasitic estimate gives a signal net the platform's signal resistance
(32.3 ohm/um), but the clock wire setting (the trunk layer's, 11.9 ohm/um)
to a clock net. Timed on R14's tree stage database with the same
constraints, the latencies were, in ps at SS:

+-----------------------------------+------------+-----------+--------+
| Pin                               | Nets typed | Typed     | Routed |
|                                   | as in the  | CLOCK     | (R14)  |
|                                   | stage      |           |        |
+===================================+============+===========+========+
| clk_hub/Y                         | 145.6      | 107.2     | 93.4   |
+-----------------------------------+------------+-----------+--------+
| u_plane0/clk to u_plane3/clk      | 295 to 298 | 238 to 252| 229 to |
|                                   |            |           | 238    |
+-----------------------------------+------------+-----------+--------+
| u_merge.output_beat_q_reg[18]/CLK | 563.6      | 511.7     | 504.4  |
+-----------------------------------+------------+-----------+--------+
| u_setup.u_sync_commit_req         | 578.0      | 584.1     | 592.5  |
| .first_stage_reg/CLK              |            |           |        |
+-----------------------------------+------------+-----------+--------+

Branches from the hub looked 60 ps slower than they route, so the
balancing gave the north hub's branches, which are nearly all cell delay,
three or four delay cells too many.

Trials
======

With commit 36cc8de every net of the tree is typed CLOCK when it is made,
the slew repair covers ring_clk as well, a fixed clock gate gets a buffer
beside it instead of being moved, and a delay chain far from its source
stands halfway. The tree stage was run on R15's partition views in a
scratch folder (six threads):

+----------------------------+-----------+-----------+
| Tree stage figure at SS    | R14       | R16       |
+============================+===========+===========+
| Register latency, mean     | 561.2     | 487.6     |
+----------------------------+-----------+-----------+
| Estimated skew             | 40.0      | 38.3      |
+----------------------------+-----------+-----------+
| Delay cells, free_9 /      | 18 / 16   | 15 / 12   |
| u_setup status branch      |           |           |
+----------------------------+-----------+-----------+
| Worst clock slew, estimate | 160.3     | 38.6,     |
|                            | (ring)    | trunk 75.0|
+----------------------------+-----------+-----------+
| Hold WNS at SS             | +9.9      | +22.5     |
+----------------------------+-----------+-----------+

The estimate times the trunk at the minimum width, which the routing stage
widens, so its 75 ps is not judged here.

The same scratch run took the routing stage with the first form of the
crossing-net guides (two-pin nets only, 103 of them). The guides were read
and detailed routing ran normally (8,114 violations after the first
iteration, against 7,258 in R14); the trial was stopped there when run R18
took over.

A trial of routing the crossing nets through the plain channel on M7 only,
with obstructions on M2 to M5 in the gaps beside the upper partitions, was
stopped in the global router's overflow rounds. With a wide rule on M5 as
well, the global router stopped with GRT-0229 (edge usage over its limit).
