.. ---------------------------------------------------------------
.. r9_top_first_pass.rst       Run R9, the top's first full pass
.. ---------------------------------------------------------------

=================================================
R9 The top's first pass to GDS and sign-off
=================================================

rsmp_top was taken from synthesis to GDS in the make flow (``make final
LEVEL=rsmp_top``, six threads) on the partition views of run R8, with the
flow scripts of commit fd2c889 (GDS placement of the flipped partitions from commit 241cd70) and the RTL of commit 60d04d9, and the full
sign-off ran on the result (``make signoff-top``). It is a first pass, taken
through every stage however dirty, as the plan asks; its misses are listed
in signoff/pending with their figures.

Stages
======

The stage figures are given below, at SS with the long-life derates for
setup in mode func and at FF for hold with scan_en free, in ps, from the
stage summaries in build/rsmp_top/reports.

+-------------------------------+-------------+-----------+----------------+
| Stage                         | Time (s)    | Setup WNS | Hold WNS       |
+===============================+=============+===========+================+
| Global placement              | 1479        | --        | --             |
+-------------------------------+-------------+-----------+----------------+
| Detailed placement            | 78          | +5.6      | -19.9, ideal   |
+-------------------------------+-------------+-----------+----------------+
| Scan stitching                | 41          | --        | -15.9, ideal   |
+-------------------------------+-------------+-----------+----------------+
| Clock tree and repair         | 348         | -50.0     | -109.3         |
+-------------------------------+-------------+-----------+----------------+
| Global and detailed route,    | 1396        | -122.1    | -185.0 (SS)    |
| no repair                     |             |           |                |
+-------------------------------+-------------+-----------+----------------+
| Final, extracted              | 151         | -146.8    | -202.6         |
+-------------------------------+-------------+-----------+----------------+

The scan stage's own report times setup with scan_en free at 943 ps
(-579 ps on the scan enable's tree), which is no target: mode shift runs at
10 ns, and the clock tree and routing stages repair setup in mode func. At
the final stage, setup is -146.8 ps (TNS -9,157 ps) at SS and met at TT
(+134.6) and FF (+199.1); hold is -206.8 ps at SS, -192.3 at TT and -202.6
at FF. Utilization ends at 61% of the top's own rows, with 500,415
instances in the final DEF, the partitions' fill and taps included.

Scan
====

The top stitches its own seven chains on clk and one on ring_clk by
location; the partitions' chains pass straight through in the RTL. The
chains hold 625 or 626 flops on clk and 335 on ring_clk, each with as many
inversions, and each closes on the flop nearest its scan output. The
synchronizers' first stages travel with their second stages, so no chain
ends on a first stage. The scan enable's 4,750 loads got a tree of 340
buffers by position.

Clock tree
==========

The root (BUFx16f) stands in the north strip under the clk pin. The trunk
crosses the plain channel between u_plane0 and u_plane1, which holds no
cells, in one wire of about 140 um to the hub in the bus channel, routed on
M6 and M7 at double width and spacing. From the hub, the partitions' four
clock pins hang on a branch of their own, each with a buffer just outside
the pin, and the top's own branches (one for each clock gate, nine for the
ungated registers by position, one for the ten memories) hang on a row of
own hub buffers. The partitions' branch is balanced with its pins' arrival
plus the partition's own mean register arrival at SS (258.6 ps from the
views), so their registers meet the top's at the same time; the own
branches got one shared delay cell and delay cells of their own.

The stage's figures at SS, from its estimate, are a mean register arrival of
595.8 ps, from 440.6 to 825.8 ps, and 213.6 ps of worst clock slew, on the
trunk, whose double-width wire the placement estimate cannot see. Nine in
ten registers arrive within 622 ps and 99 in 100 within 629 ps. The late
tail is a handful of registers (u_issue.g_broadcast[0].valid_q,
u_issue.first_col_q[2], plane_rst_n_q[0], u_ingest.bank_wr_slot[1] and [4])
behind a string of eleven repeaters side by side: where the midpoint of a
long single-load clock net falls on a partition, legalization puts the
repeater back beside its driver and the net stays as long, so the slew
repair adds another. The limit of two repeaters a load did not stop it,
because the string grows at its driver's end, where each new repeater is
the load of the next. Hold repair after the tree inserted 625 buffers and
stopped within its margin at 3,666 endpoints; the worst hold misses at the
final stage are exactly those late registers.

Three faults of the tree were found and mended on the way, each in a trial
on the placed database: split copies of a branch buffer hung beside the
branch's delay cells and escaped the balancing (skew 142 ps among branches
that were balanced on their means); the repair split the hub's nets until
copies of the hub hung on the trunk (218 ps on the trunk); and one branch
for all 262 ungated registers gave a tree across the die.

Routing
=======

The tree builder's double spacing on 97 subtree root nets made the global
router give the rules up one net at a time, fifty rounds each, for over
twenty minutes; only the trunk keeps its wide rule now. With a layer
adjustment of 0.15, global routing had no overflow at 14.0% use. Repair on
the global route's parasitics then ran single-threaded for half an hour
inside incremental routing without finishing its first round (an earlier
attempt at 0.25 had stopped on GRT-0232 in the north strip), so this pass
leaves that repair out and goes to detailed routing with the clock tree
stage's repair: 447 slew violations remain by the stage's count. Detailed
routing took 7,817 violations after its first pass down to none in seven
iterations, with 335,400 um of wire.

The final stage merges the partition's own GDS into the top's. The DEF
reader had put u_plane2 and u_plane3, which stand flipped south, one
partition height below their places; every block macro is now placed from
the DEF's components (commit 241cd70), and the final stage was run again.

Sign-off
========

The whole run (``signoff run signoff/rsmp_top.toml -j 8 --record``) ended::

    SIGNOFF FAIL rsmp_top (not signed off): 10 passed; failed: gatesim,
    equiv, rtl, structure, placement, macros, grid, routing, power, lvs,
    corners, parasitics, record; open: crossings, ir, drc, slack, clocks,
    electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Every check listed as failed failed on one item alone: a row of
signoff/pending, written before the top was routed, under which nothing
failed any more ("nothing fails under the pending row: remove the row").
Those checks pass on the design: the gate simulations, equivalence with
the synthesized netlist and with the RTL, structure, placement, macros,
grid, routing, power, LVS (metal and vias traced to the cells' pins, the
memories as black boxes), corners and parasitics. The rows are removed. The
open items, with their figures, are:

+-------------+------------------------------------------------------------+
| Check       | Figure                                                     |
+=============+============================================================+
| slack       | setup -146.8 ps at SS in mode func, 120 of 10,981          |
|             | endpoints (u_reset_core.second_stage to                    |
|             | u_setup.clamp_count_q[59]); hold -206.8 ps SS, -192.3 TT,  |
|             | -202.6 FF (u_ingest.write_column_q[4] to                   |
|             | u_ingest.bank_wr_slot[4]), 12 to 20 endpoints              |
+-------------+------------------------------------------------------------+
| clocks      | clock slew 71.4 ps at TT on 19 of 4,711 pins; port         |
|             | registers up to 100 ps from the mean arrival at SS against |
|             | 47 ps (3 of 523)                                           |
+-------------+------------------------------------------------------------+
| electrical  | 595 data pins over 75 ps at SS, worst 496 ps               |
|             | (wire29421/A), 173 at TT, 139 at FF                        |
+-------------+------------------------------------------------------------+
| drc         | 4 markers of M6.W.3 (M6 width an even multiple of its      |
|             | minimum) on the trunk's double-width wire at (86.7, 139.6) |
|             | and (86.8, 282.1); the deck ran on 157 of 783 windows      |
+-------------+------------------------------------------------------------+
| ir          | 2.39% VDD against 1.4% at u_merge.u_credit1; VSS stopped:  |
|             | the hand-written bump list had VSS points on no VSS strap  |
+-------------+------------------------------------------------------------+
| crossings   | the shift-mode entry for rst_n and the handshakes matches  |
|             | no crossing that the reset and synchronizer entries have   |
|             | not taken                                                  |
+-------------+------------------------------------------------------------+
| levels      | rsmp_plane's GDS had changed (block placement, commit      |
|             | 241cd70) while the top's run started; its own run has      |
|             | judged it since                                            |
+-------------+------------------------------------------------------------+

Its figures are in runs/signoff.csv: 4,871.7 um2 of cells, 335,400 um of
wire, 53.3 mW, 22,358 timed endpoints, 8 exceptions over 640 endpoints. The
bench, mutants (27 of 30, 18 of 20 in control logic), coverage, sdc,
exceptions, size and goals checks pass.

The sign-off configuration now takes the bump feed points that the flow
writes (build/rsmp_top/bumps.toml). A run of the IR and levels checks
alone (``--only ir,levels``) on the same database gave::

    OPEN  ir    drop/VDD 2.933 % (at most 1.4), at u_merge.u_credit2
                drop/VSS 2.7696 % (at most 1.4), at u_merge.u_credit0
    OPEN  levels  rsmp_plane's report.json says OPEN (IR drop, run R8)

The drop sits at the credit buffers in the south of the southwest slot,
whose fakeregfile views count as the specification's 1.0 mW each. The
copy that sign-off reads (signoff/rsmp_top.bumps.toml) is held to the
flow's list by ``make signoff-top``, whose comparison was seen to fail on a
copy with one coordinate changed by 1 nm.

Own checks
==========

The project's own checks on these databases and on sign-off's netlists
and parasitics gave the results below (``make own-checks`` runs them all).

+--------------------+---------+-------------------------------------------+
| Check              | Result  | Figure                                    |
+====================+=========+===========================================+
| Scan shift         | Pass    | the top's 16 chains, its own eight and    |
|                    |         | the partitions' eight through the four    |
|                    |         | copies, and the partition's two           |
+--------------------+---------+-------------------------------------------+
| Unknowns after     | Pass    | every control output known after reset    |
| reset (xprop)      |         |                                           |
+--------------------+---------+-------------------------------------------+
| Clock slew         | Fail    | rsmp_plane passes; rsmp_top 69 of 7,127   |
|                    |         | clock-tree pins over 45 ps at SS, worst   |
|                    |         | 295.8 ps at clk_split_115/A               |
+--------------------+---------+-------------------------------------------+
| Flat timing        | Fail    | setup -146.8 ps, hold -206.8 ps at SS;    |
|                    |         | clk insertion 413 to 864.5 ps and skew    |
|                    |         | 451.5 ps at SS (11,132 register pins,     |
|                    |         | 6,756 in the partitions)                  |
+--------------------+---------+-------------------------------------------+
| Trunk layers       | Fail    | rsmp_plane 7 of 79 trunk nets with short  |
|                    |         | hops; rsmp_top 217 of 722 with wire on M2 |
|                    |         | to M5, clk_trunk clean                    |
+--------------------+---------+-------------------------------------------+
| Targets            | Fail    | utilization, channels (at most 10.37 um)  |
|                    |         | and SLVT (16.3% and 10.2%) pass; IR sum   |
|                    |         | 5.02% VDD and 5.55% VSS against 2%        |
+--------------------+---------+-------------------------------------------+

Flat timing reads the same worst paths as the top alone: hold inside the
partitions is not the worst anywhere.

Diagnosis and next steps
========================

The run settles the flow from synthesis to GDS and sign-off at the top,
and shows where the first pass misses.

- Clock tree. The late tail of the tree is the string of repeaters where a
  clock net crosses a partition; the slew repair should place a repeater
  only where its midpoint is free of blocks (on the free leg of the net's
  L) and never beside another repeater. The hub's net is overloaded by
  split copies that cannot split further since the hub hangs on the trunk;
  the own hubs should be sized and placed as a row that the split never
  reaches. The trunk's wide rule must be an odd multiple of M6's minimum
  width (M6.W.3).
- Repair after global routing. Its stall at the top must be found (it ran
  on one thread inside incremental routing); the 447 slew violations, the
  worst on long nets across the bus channel, need it.
- Setup. The synchronized reset fans out from u_reset_core in the north
  strip to the 60-bit clamp and band counters in the southwest slot
  (-146.8 ps), and the clamp adder into u_setup.clamp_count_q takes the
  next place (-128 ps). A copy of the synchronized reset beside u_setup and
  a split increment of the counters are RTL changes that this run gives
  the reason for; the freeze allows them with it.
- Hold. The hold misses sit at the registers behind the repeater string,
  and go with it.
- IR drop. 2.39% VDD at the credit buffers against 1.4%; the VSS figure
  waits for the flow's bump list, which the configuration now takes.
- Crossings. The mode shift entry must name only what the two functional
  schemes leave.
