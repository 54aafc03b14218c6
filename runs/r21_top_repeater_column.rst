.. ---------------------------------------------------------------
.. r21_top_repeater_column.rst Runs R21 to R21c, the top's repeater column
.. ---------------------------------------------------------------

=================================================
R21 The top with a repeater column
=================================================

Run R18c left the top with two open classes, both on the nets between the
north strip and the bus channel. The global router gives the partitions no
M7 capacity, so these nets went round the upper partitions through the
plain channel with no cell between their ends (349 data pins over 75 ps at
SS, worst 478.2 ps), and u_setup's reset copy stood in the bus channel
while most of u_setup sat in the strip, so its paths crossed the row twice
(setup -91.9 ps at SS). The trunk's end had 63.3 ps of clock slew and
ring_clk's root net 54.3 ps.

Changes
=======

- The channel between u_plane0 and u_plane1 keeps a column of rows 2.16 um
  wide in its middle, blocked during global placement. A net with pins on
  both sides of the upper row gets two BUFx8 repeaters there, at a quarter
  and three quarters of the row's height, after global placement, after
  scan stitching and before the tree stage's repair
  (flow/rsmp_top/repeaters.tcl).
- The trunk gets a BUFx16f repeater halfway, in the column, and goes back
  to three times the minimum width.
- setup_rst_n_q_reg is fixed in the north strip with the ring station.
- ring_clk and ring_rst_n move to the east end of the ring's pins, nearest
  the middle of the strip.
- The top's clock slew target in the tree stage is 30 ps (38 ps in the
  partition).

Three faults of the first version were found on the way and fixed before
R21 ran to the end: repeaters held with dont_touch stopped the repair's
buffering of their drivers' nets (RSZ-3006); the clock net, not yet typed
as a clock before the tree, got repeaters, which left the tree stage with
eight branches and 450 ps of skew; and a hold margin of 20 ps at the top
put seven hold buffers on a coefficient input and cost 64 ps of setup at
the tree stage, so the margin stays at 10 ps.

Runs
====

R21 ran the top from synthesis with the flow of commit 6f7ff2b less its
scan-stage call. The scan stage's repair then put its own buffers in the
opened column and in the rows east of u_plane1, so some chains crossed
with one badly placed buffer (u_setup.band_low_q_reg[6]/SI at -42.7 ps at
global route). R21b added the call after scan stitching and treats the
rows east of the upper row as the bus channel's (commit 6f7ff2b). Both
converged in detailed routing with no violation, in 23 and 24 minutes.

+------------------------------+-------------+-------------+-------------+
| Figure, SS unless named      | R18c        | R21         | R21b        |
+==============================+=============+=============+=============+
| Crossing nets at placement,  | none        | 46, 23      | 50, 38, --  |
| scan, tree stage             |             |             |             |
+------------------------------+-------------+-------------+-------------+
| Setup after the tree stage   | -28.2       | -7.8        | +14.8       |
+------------------------------+-------------+-------------+-------------+
| Hold after the tree, SS / FF | +6.4/+10.5  | +16.8/+9.2  | +18.3/+9.3  |
+------------------------------+-------------+-------------+-------------+
| Clock skew, estimate         | 36.1        | 49.1        | 49.0        |
+------------------------------+-------------+-------------+-------------+
| Global route overflow        | 0           | 0           | 0           |
+------------------------------+-------------+-------------+-------------+
| Setup, routed                | -91.9       | -38.5       | -14.3       |
+------------------------------+-------------+-------------+-------------+
| Hold, routed, SS             | -7.1        | +2.2        | +7.3        |
+------------------------------+-------------+-------------+-------------+
| Data pins over 75 ps, routed | 349         | 102         | 98          |
+------------------------------+-------------+-------------+-------------+
| Worst data transition        | 478.2       | 222.4       | 201.6       |
+------------------------------+-------------+-------------+-------------+

R21b's whole sign-off run, from a scratch folder without the partition's
own sign-off record, passed every check but slack (setup -14.3 ps at SS on
4 endpoints, setup_rst_n_q_reg to u_setup.cfg_offset_x_reg[39], paths that
now cross the row once) and electrical (98 pins at SS), and failed levels
and record only because that folder held no sign-off of the partition.
DRC, LVS, IR drop, clocks and hold passed.

R21c, one ECO round
===================

The ECO stage was run with one round on R21b's routed database, from a
scratch copy of commit cadef9a's scripts. Its repair inserted 512 buffers
for 481 transitions over the limit with the margin, resized 84 cells and
inserted 603 hold buffers, which took setup to +5.3 ps and hold to +10 ps
on the estimate. Detailed routing then stopped twice at the start of its
third iteration on a scan input without access point::

    [ERROR DRT-1231] Pin u_issue.issue_coord_q_reg\[77\]/SI does not have
    access point

The stage unrouted the net and routed again from the first iteration,
which ended at 280 violations. The extracted figures after the round::

    round 1  slew 251  cap 8  wns -1591.1  tns -89564.4  hold 7.9
             cells 1297  unrouted 1274  at 2441 s

Commit 7d912fe set the top's rounds back to none, so the stage again only
measures the routed database.

R23, three repeaters a net
==========================

A trial from R21b's synthesis and floorplan gave each crossing net three
repeaters (at a sixth, a half and five sixths of the row's height) and the
tree stage's repair a slew margin of 40% instead of 20%. It routed clean
and left 38 data pins over 75 ps after routing (19 at global route), but
setup fell to -22.6 ps at the tree stage and -184.1 ps after routing, on
the scan ports of the lower partitions (u_plane3 to scan_out[7], u_plane2
to scan_out[4], scan_in[2] to u_plane1), whose paths round the upper row
through the column got one more repeater each. The trial was not taken
into the flow.
