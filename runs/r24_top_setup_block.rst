.. ---------------------------------------------------------------
.. r24_top_setup_block.rst     Runs R24 to R28c, the top's last open classes
.. ---------------------------------------------------------------

=================================================
R24 to R28c The top's setup block and late repair
=================================================

Run R22 left the top with three open items. Five setup paths at SS
(-12.6 ps) ran between u_setup's own registers across the upper partition
row, 94 data pins were over 75 ps at SS once routed, and the tree stage's
slew repair had strung 19 BUFx16f behind the ring station's staging clock
gate, so ring_clk's flat skew was 478.7 ps. The routing stage repaired
nothing after global routing, and the ECO stage only measured.

Every run below was made from the flow of commit c693503 less the changes
that the run names, on the partition views of run R22. Figures are this
flow's own, from the ECO stage's extraction of the routed database (SS,
and hold at the worst corner under the flow's constraints, which leave
scan_en free). In run R22 those figures equalled sign-off's for setup and
transitions, and read hold 6.6 ps lower.

Tree stage
==========

A clock gate that is fixed with its unit and drives one buffer was given a
further buffer on every pass of the slew repair, because the gate's own
net stayed over the target with a BUFx16f as its load. The repair now
starts such a gate's buffer at BUFx4, sizes it like any other buffer, and
upsizes the gate when the gate's net is over the target. ring_clk's gated
branches then arrive together but about 100 ps after its ungated registers
(clkbuf_regs_0_ at 174.1 ps against 273 to 282 ps), so each gate and the
ungated subtree get delay cells in front of them up to the latest mean
arrival. R24's tree stage ended with 83 clock splits against 151 and the
ungated subtree five delay cells later, within 9 ps of the gates.

Repair after global routing
===========================

R24 repaired after global routing and then routed every net again: 238
slews were found and 389 buffers and 171 hold buffers put in, but each new
global route moved nets that had passed, so 27 pins stayed over the limit
at global route and 42 once routed, many on the scan enable's leaf nets
(92.8 ps at u_ingest.u_skid.u_gate_entry0.u_gate/SE). R25 repaired with
incremental routing from R24's tree and routed only the changed nets:
setup at global route went from -18.5 to +2.3 ps, with 19 pins over the
limit once routed.

R25's worst path, setup_rst_n_q_reg to u_setup.cfg_offset_x_reg[39] at
-25.9 ps, ran from the north strip through the column and 20 buffers to
the south, against a capture clock 98 ps earlier. The placer had put
u_setup's counters and snapshot registers (215 registers) in the north
strip beside the ring station, while their increments (clamp_add_q,
band_done_q) and the configuration registers (89) stood in the south.

Setup block
===========

u_setup's registers, its reset copy and the reset synchronizers into clk
are now fixed before global placement in 16 rows, 48 um wide, at the top
of the bus channel under the upper plain channel. Three attempts (R26)
failed before that. The first block lay off the site grid (DPL-0006 on 305
cells, then DPL-0033). In the second, u_reset_core's first stage stayed in
the north strip at (86.8, 277.0) by its pin while its second stage went to
(90.7, 143.9) with the reset copies, six buffers apart, and the scan stage
stopped (FLW-0032). The third stopped the same way on u_reset_ring_core.
Both synchronizers into clk now stand in the block.

R27 ran the block to the end, with the incremental repair after global
routing at a 30% slew margin and up to four slew rounds. Placement slack
went from -64.6 ps (R22) to +5.2 ps, and no u_setup path is among the
failing ones. The remaining misses are the partitions' scan ports in mode
func, whose paths run from the north edge down the column to the
partitions' pins. The worst, u_plane1's scan_out[1] to scan_out[3], passed
six buffers within a micron of each other (about 120 ps), which the
placement stage had legalized side by side at the partition's edge.

R28 took such strings out before global routing (376 buffers, each
driving only the input of another buffer within 2 um) and left the
repair after global routing to buffer again. R28b added 20 ps of setup
margin to that repair, since R27 and R28 lost 17 to 19 ps on the scan
ports' paths between the repaired global route and the routed database.

R28b's routed top missed by little: setup -0.8 ps on one endpoint
(scan_in[5] to u_plane2), hold -0.6 ps under the flow's constraints and 5
data pins over 75 ps (worst 83.2 ps).

One ECO round on a routed top, with each repair run only for a class that
fails, routed clean in every trial. On R24 (R24b) it brought setup from
-24.2 to -13.9 ps and slews from 42 to 31. On R27 (R27b) hold repair at
the common 10 ps margin, for the -1.2 ps that the flow's constraints
showed, put in 695 cells, and setup went from -15.8 to -21.3 ps and slews
from 6 to 14. On R28b with hold repaired to 2 ps (R28c) the round added 171
cells in 21 minutes and met setup (+9.0 ps) and hold (+1.6 ps), but left 10
pins over 75 ps, on long nets of its own repair (wire29892/A at 87.5 ps).
The ECO stage's incremental global route had not assigned layers by
resistance as the routing stage does. The top's ECO stage now runs one
round, with hold repaired to 2 ps and layers assigned by resistance
(commit cd71f66). The clean rebuild R29, whose routed top equals R28b's in
every figure, ran that round.

Figures
=======

The runs' figures are given in the following table (SS, ps, routed
unless named).

+------------------------------+----------+----------+----------+----------+----------+
| Figure                       | R22      | R24      | R25      | R27      | R28      |
+==============================+==========+==========+==========+==========+==========+
| Setup at placement           | -64.6    | (R22's)  | (R22's)  | +5.2     | (R27's)  |
+------------------------------+----------+----------+----------+----------+----------+
| Setup after the tree         | +14.8    | +10.8    | (R24's)  | +12.0    | (R27's)  |
+------------------------------+----------+----------+----------+----------+----------+
| Setup at global route,       | -25.9    | -13.5    | +2.3     | +3.1     | -8.4     |
| after its repair             |          |          |          |          |          |
+------------------------------+----------+----------+----------+----------+----------+
| Pins over 75 ps at global    | 33       | 27       | 25       | 0        | 0        |
| route                        |          |          |          |          |          |
+------------------------------+----------+----------+----------+----------+----------+
| Setup, routed                | -12.6    | -24.2    | -25.9    | -15.8    | -25.4    |
+------------------------------+----------+----------+----------+----------+----------+
| Hold, routed, flow's         | +0.5     | +0.7     | -0.1     | -1.2     | -1.5     |
| constraints                  |          |          |          |          |          |
+------------------------------+----------+----------+----------+----------+----------+
| Pins over 75 ps, routed      | 94       | 42       | 19       | 6        | 3        |
+------------------------------+----------+----------+----------+----------+----------+
| Worst data transition        | 200.6    | 92.8     | 100.9    | 89.8     | 82.3     |
+------------------------------+----------+----------+----------+----------+----------+
| Worst endpoint               | u_setup  | u_setup  | u_setup  | scan_out | u_plane2 |
|                              |          |          |          | [3]      | (scan_in |
|                              |          |          |          |          | [5])     |
+------------------------------+----------+----------+----------+----------+----------+

R27's routed top was also timed flat with the partition's R22 netlist and
parasitics in four copies (own flat timing check, mode func, SS and FF
only): setup -25.9 ps at SS (scan_in[3] to u_plane1), hold +7.2 ps; clk
insertion 486.1 to 543.6 ps with 57.5 ps of skew; ring_clk insertion
321.5 to 339.5 ps with 18.0 ps of skew (478.7 ps in R22). Its trunk
layers got worse: 334 stretches at the top, 35 over 3 um, the longest
36.9 um on clk_own_hub_8_net, against 264 in R22.

The last runs' figures are given in the following table (SS, ps).

+------------------------------+----------+----------+
| Figure                       | R28b     | R28c     |
+==============================+==========+==========+
| Setup at global route,       | +17.9    | (R28b's) |
| after its repair             |          |          |
+------------------------------+----------+----------+
| Setup, routed                | -0.8     | +9.0     |
+------------------------------+----------+----------+
| Hold, routed, flow's         | -0.6     | +1.6     |
| constraints                  |          |          |
+------------------------------+----------+----------+
| Pins over 75 ps, routed      | 5        | 10       |
+------------------------------+----------+----------+
| Worst data transition        | 83.2     | 87.5     |
+------------------------------+----------+----------+
| Cells added by the ECO round | --       | 171      |
+------------------------------+----------+----------+

Not run: sign-off on any of these databases, mode shift and TT in the flat
check of R27, and the flat check of R28 to R28c.
