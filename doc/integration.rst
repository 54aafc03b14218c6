.. ---------------------------------------------------------------
.. integration.rst             Notes for chip integration
.. ---------------------------------------------------------------

==================================
Frigatebird-RSMP integration notes
==================================

1 Block
=======

``rsmp_top`` is delivered as one hard block. It takes the source bands of
four inks at its west edge, returns one 160-bit halftone beat per cycle at its
south edge and is set up over the register ring at its north edge. It
contains top logic and four copies of the hardened partition
``rsmp_plane``, which the integrator does not handle separately. Its
behaviour at the pins is given in the Frigatebird-RSMP interface reference,
and its design in the Frigatebird-RSMP specification.

The positions below are read from the block's layout. The measured figures
of section 9 are those of the runs named in the README, and the block is not
signed off yet.

2 Hand-off views
================

``make handoff RUN=<run>`` brings the final stages of both levels up to
date, the partition's views first because the top reads them, and collects
the views below into build/handoff. ``make handoff-only RUN=<run>`` collects
from the databases as they stand and runs no flow stage. Both refuse a
database that differs from the one that the last sign-off run of its level
judged.

The views are listed in the following table. Each level has its own copy of
every view but the set-up script, named after the level (rsmp_top or
rsmp_plane).

+----------------------+----------------------------------------------------+------------------------------+
| View                 | Content                                            | Written by                   |
+======================+====================================================+==============================+
| GDS                  | Layout. The top's has the four partitions merged   | Final stage                  |
|                      | in                                                 |                              |
+----------------------+----------------------------------------------------+------------------------------+
| LEF abstract         | Outline, signal pins, VDD and VSS on M9, every     | Views stage, cut to the L by |
|                      | layer blocked over the L and free in the notch     | scripts/handoff_lef.py       |
+----------------------+----------------------------------------------------+------------------------------+
| Liberty, SS, TT, FF  | Late and early timing models of one corner with    | Views stage's script, with   |
|                      | the long-life derates (section 7), written in a    | VIEW_DERATED=1               |
|                      | session with that corner alone                     |                              |
+----------------------+----------------------------------------------------+------------------------------+
| Latency, SS, TT, FF  | Mean clock arrival at the level's registers from   | Views stage's script         |
|                      | its clock pin, and the mean arrival of each clock  |                              |
|                      | midway between early and late                      |                              |
+----------------------+----------------------------------------------------+------------------------------+
| Model wrapper        | NAME_wrapper.v, a module with the level's ports    | scripts/handoff_sdc.py       |
|                      | around one instance of the model                   |                              |
+----------------------+----------------------------------------------------+------------------------------+
| Verilog netlist      | Final netlist                                      | Final stage                  |
+----------------------+----------------------------------------------------+------------------------------+
| SPEF, SS, TT, FF     | Sign-off's extraction of the same database. The    | signoff run                  |
|                      | kit has one extraction corner, so the three files  |                              |
|                      | are equal                                          |                              |
+----------------------+----------------------------------------------------+------------------------------+
| SDC                  | NAME.func.sdc and NAME.shift.sdc, which source     | Project sources, and         |
|                      | NAME.sdc, longlife.tcl and signoff_sdc.tcl, with   | scripts/handoff_sdc.py for   |
|                      | the port budgets referred to the clock pins        | NAME.sdc and signoff_sdc.tcl |
+----------------------+----------------------------------------------------+------------------------------+
| Long-life set-up     | scripts/longlife_setup.py (section 8)              | Project source               |
+----------------------+----------------------------------------------------+------------------------------+

In the repository the port budgets count from the register clock pin
nearest the mean clock arrival, which a timing model does not have. The
hand-off copy of NAME.sdc refers each budget to the clock pin instead and
adds the level's mean register arrival of that clock at the corner, from
its latency view: inputs arrive that much later and outputs are required
that much later. The hand-off copy of signoff_sdc.tcl holds these arrivals
and takes the long-life cell derate off the model's own cell, so the
constraints read with the models (section 7) or with the netlist, in
OpenSTA or OpenROAD, without the sign-off command. ``make handoff-only``
reads them with the models of each level in both modes at every corner,
and any error or object not found fails it.

The views small enough to review (LEF, Liberty, latency, wrapper, SDC and
Tcl) are copied into handoff/, and handoff/MANIFEST.rst lists every view
with its size and SHA-256 checksum, the run and commit that made it, and
the verdicts of the constraint read and the timing-model check. The
manifest is generated by scripts/handoff_manifest.py and is not edited by
hand.

3 Outline and layers
====================

The block is placed in R0, which the pin edges below assume. Its outline is
an L, whose northeast notch is left to the neighbouring head-data
serializer. The outline is given in the following table, in um from the
block's origin at its southwest corner.

+----------------------------+----------------------------------------+
| Item                       | Value                                  |
+============================+========================================+
| Bounding box               | 266.112 x 286.74                       |
+----------------------------+----------------------------------------+
| Notch                      | x from 172.8 to 266.112 and y from     |
|                            | 171.99 to 286.74, 93.312 x 114.75      |
|                            | (35.1% of the width, 40.0% of the      |
|                            | height)                                |
+----------------------------+----------------------------------------+
| Area inside the L          | 65,597 um2                             |
+----------------------------+----------------------------------------+
| Outline corners            | (0, 0), (0, 286.74), (172.8, 286.74),  |
|                            | (172.8, 171.99), (266.112, 171.99),    |
|                            | (266.112, 0)                           |
+----------------------------+----------------------------------------+

The block uses every metal layer over its L, M1 to M7 for signals and M8
and M9 for its power mesh. Chip signals therefore route around the L and
never across it. The LEF abstract blocks every layer over the L only. Its
SIZE is the bounding box, because the kit's technology LEF has no OVERLAP
layer, so the placer of the chip must be given the notch as free area. The
block's power mesh stops at the edges of the L, and the serializer in the
notch takes its supply from the chip's grid.

4 Pins and port budgets
=======================

The block has 561 signal pins. All of them lie on the west, south and north
edges west of the notch, and none lies on the east edge or in the notch.
They are listed by interface, edge and layer in the following table.
Positions are pin centres in um along the edge.

+-------------------+-------+-------+--------+---------+----------------------------------------+
| Interface         | Edge  | Layer | Inputs | Outputs | Span and order                         |
+===================+=======+=======+========+=========+========================================+
| Swath             | west  | M4    | 129    | 1       | y from 3.372 to 77.628. swath_valid,   |
|                   |       |       |        |         | swath_last, swath_data[0] to [255]     |
|                   |       |       |        |         | from south to north, swath_ready last  |
+-------------------+-------+-------+--------+---------+----------------------------------------+
|                   | west  | M6    | 129    |         |                                        |
+-------------------+-------+-------+--------+---------+----------------------------------------+
| Coefficients      | west  | M4    | 33     | 1       | y from 80.22 to 121.596, in the same   |
|                   |       |       |        |         | order as swath                         |
+-------------------+-------+-------+--------+---------+----------------------------------------+
|                   | west  | M6    | 33     |         |                                        |
+-------------------+-------+-------+--------+---------+----------------------------------------+
| Halftone          | south | M5    | 1      | 163     | x from 2.412 to 84.828. half_valid,    |
|                   |       |       |        |         | half_first, half_last, half_data[0] to |
|                   |       |       |        |         | [159] from west to east, half_ready    |
|                   |       |       |        |         | last                                   |
+-------------------+-------+-------+--------+---------+----------------------------------------+
| Ring              | north | M5    | 17     | 17      | x from 3.228 to 74.7, ring_in_frame    |
|                   |       |       |        |         | westmost                               |
+-------------------+-------+-------+--------+---------+----------------------------------------+
| Clocks and resets | north | M5    | 4      |         | Section 5                              |
+-------------------+-------+-------+--------+---------+----------------------------------------+
| Scan              | north | M5    | 17     | 16      | x from 93.852 to 169.452, scan_en      |
|                   |       |       |        |         | westmost                               |
+-------------------+-------+-------+--------+---------+----------------------------------------+
| Total             |       |       | 363    | 198     |                                        |
+-------------------+-------+-------+--------+---------+----------------------------------------+

The west pins alternate between M4 and M6, about 0.29 um apart for swath
and 0.62 um for the coefficients. Each pin is 0.192 um deep from the edge and
one track wide (0.024 um on M4 and M5, 0.032 um on M6).

The external delay in the following table is the part of the clock period
that the chip's logic outside the block may use. It is counted from the mean
clock arrival at the block's registers and applies to the interface's inputs
and outputs alike.

+-------------------+--------------------------------------------+--------------------+--------------+
| Interface         | Ports                                      | External delay     | Clock        |
+===================+============================================+====================+==============+
| Swath             | swath_valid, swath_ready,                  | 380 ps             | clk          |
|                   | swath_data[255:0], swath_last              |                    |              |
+-------------------+--------------------------------------------+--------------------+--------------+
| Coefficients      | coef_valid, coef_ready, coef_data[63:0],   | 515 ps             | clk          |
|                   | coef_last                                  |                    |              |
+-------------------+--------------------------------------------+--------------------+--------------+
| Halftone          | half_valid, half_ready, half_data[159:0],  | 425 ps             | clk          |
|                   | half_first, half_last                      |                    |              |
+-------------------+--------------------------------------------+--------------------+--------------+
| Ring              | ring_in_data[15:0], ring_in_frame,         | 3.5 ns             | ring_clk     |
|                   | ring_out_data[15:0], ring_out_frame        |                    |              |
+-------------------+--------------------------------------------+--------------------+--------------+
| Scan              | scan_in[14:0], scan_out[14:0]              | 35% of the period  | clk          |
+-------------------+--------------------------------------------+--------------------+--------------+
|                   | scan_in[15], scan_out[15]                  | 3.5 ns             | ring_clk     |
+-------------------+--------------------------------------------+--------------------+--------------+
|                   | scan_en                                    | 35% of the period  | both         |
+-------------------+--------------------------------------------+--------------------+--------------+
| Resets            | rst_n, ring_rst_n                          | Asynchronous       |              |
+-------------------+--------------------------------------------+--------------------+--------------+

The budgets assume that each input is driven by BUFx2_ASAP7_75t_R and each
output loaded with 4 fF. The minimum delay of every input and output is 0.
Inside the block each reset is bounded to one clk period from its pin to the
synchronizers, and its hold check is removed, so the chip needs no timing on
the resets beyond their minimum length. The swath and coefficient senders
must hold valid, data and the last bit until the transfer and must not make
valid wait for ready.

5 Clocks and resets
===================

The clock and reset pins are given in the following table. All four lie on
M5 at the north edge, with their centres at y = 286.644 um.

+-------------+-----------+------------------------------------------------------------+
| Pin         | x (um)    | Requirement                                                |
+=============+===========+============================================================+
| clk         | 86.892    | 943 ps in mode func, 10 ns in mode shift. The pin stands   |
|             |           | over the plain channel between u_plane0 and u_plane1, with |
|             |           | the root buffer below it in the north strip                |
+-------------+-----------+------------------------------------------------------------+
| rst_n       | 85.884    | Active low, asynchronous at the pin, held for at least 80  |
|             |           | ns with clk and ring_clk running                           |
+-------------+-----------+------------------------------------------------------------+
| ring_clk    | 79.068    | 10 ns in both modes, asynchronous to clk. The pin ends the |
|             |           | ring's pins, nearest the middle of the north strip, over   |
|             |           | which the ring station's registers are spread              |
+-------------+-----------+------------------------------------------------------------+
| ring_rst_n  | 76.908    | Active low, asynchronous at the pin, held for at least 80  |
|             |           | ns with clk and ring_clk running                           |
+-------------+-----------+------------------------------------------------------------+

The Liberty models carry no driving cell on the clock pins, so the chip's
clock drivers are timed by the chip. The latency views give the mean clock
arrival inside the block, which the chip's clock tree adds to the arrival at
the clk pin. The block's targets for skew and insertion delay are 100 ps and
595 ps, and section 9 gives the measured figures.

rst_n passes two synchronizer flops and one register of each unit before it
reaches the logic, and ring_rst_n two synchronizer flops, so both clocks must
run during reset. The resets may be asserted alone or together, in any order.
A core reset leaves the ring station and its shadows alone, and a ring reset
leaves the core processing with its setup. The outcome at the ports is given
in the interface reference, section 7.

6 Power
=======

The block has one supply net, VDD, and one ground, VSS. The sign-off IR-drop
run of the top assumes flip-chip bumps on a square lattice of 40 um, with
VDD and VSS alternating like a chess board, wherever a whole 16 um pad lies
inside the L. That gives the 40 bumps below, 20 of each net.

+----------------------------+--------------------------------------------------------+
| Item                       | Value                                                  |
+============================+========================================================+
| Lattice                    | Columns at x = 13.056 + 40k um, rows at y = 23.37 +    |
|                            | 40k um, VDD at (13.056, 23.37)                         |
+----------------------------+--------------------------------------------------------+
| Bumps                      | Seven rows in the four columns from x = 13.056 to      |
|                            | 133.056, and four rows (y up to 143.37) in the three   |
|                            | columns from 173.056 to 253.056                        |
+----------------------------+--------------------------------------------------------+
| Pad                        | 16 um square                                           |
+----------------------------+--------------------------------------------------------+
| Feed points                | Each bump feeds the two M9 straps of its net under its |
|                            | pad, at its centre and 6 um north and south of it, six |
|                            | points a bump and 120 a net                            |
+----------------------------+--------------------------------------------------------+

The chip's bump array must place VDD and VSS bumps at exactly these
positions, and the block's grid must not be fed anywhere else. The grid's
layers are given in the following table. Widths and pitches are in um, and a
pitch is that of one net.

+--------+--------------+---------+---------+------------------------------------------------+
| Layer  | Use          | Width   | Pitch   | Placement                                      |
+========+==============+=========+=========+================================================+
| M1, M2 | Rails        | 0.018   | 0.54    | Along the top's own rows                       |
+--------+--------------+---------+---------+------------------------------------------------+
| M5     | Straps       | 0.12    | 2.7     | Over the top's own cells, VDD half a pitch     |
|        |              |         |         | from VSS                                       |
+--------+--------------+---------+---------+------------------------------------------------+
| M6     | Straps       | 0.544   | 5.4     | Over the top's own cells, on the strap pattern |
|        |              |         |         | of the partition row beside them               |
+--------+--------------+---------+---------+------------------------------------------------+
| M7     | Columns      | 0.544   | 10      | Under the M9 straps only, so that the M7       |
|        |              |         |         | tracks between them stay free                  |
+--------+--------------+---------+---------+------------------------------------------------+
| M8     | Mesh         | 1.0     | 5.4     | Horizontal, over each row of partitions on     |
|        |              |         |         | that row's M6 strap positions and nets         |
+--------+--------------+---------+---------+------------------------------------------------+
| M9     | Mesh and     | 1.6     | 10      | Vertical, four straps of each net in every 40  |
|        | pins         |         |         | um, VDD and VSS 5 um apart                     |
+--------+--------------+---------+---------+------------------------------------------------+

The static IR drop is at most 2% of the supply on each rail, counted from
the bumps to the cells. The top takes 1.4% of it, from the bumps to the
partitions' pins, and each partition 0.6% from its pins. The chip's drop up
to the bumps is outside this figure.

7 Timing models
===============

Each level has two Liberty models at each corner, written from its routed
database with the long-life derates of section 8 applied. They are given in
the following table.

+---------------------------+-------------------+----------------------------------------------+
| File                      | Read with         | Arcs                                         |
+===========================+===================+==============================================+
| NAME_CORNER_late.lib      | read_liberty -max | Setup and hold, clock-to-output at the late  |
|                           |                   | arrival, clock tree latency early and late   |
+---------------------------+-------------------+----------------------------------------------+
| NAME_CORNER_early.lib     | read_liberty -min | The same setup, hold and latency arcs,       |
|                           |                   | clock-to-output at the early arrival         |
+---------------------------+-------------------+----------------------------------------------+

write_timing_model leaves every derate out, so the views script writes the
session's delays as SDF, scales each minimum delay by the early factor and
each maximum delay by the late one (cell or net, and the typical-only
memories' own factors), annotates them back and writes the model from the
annotated delays. The early model is written again from the early delays
alone and keeps the late run's setup and hold arcs. Timing checks are not
derated, as in the set-up. Beyond the load at which it is written, each
clock-to-output table follows its driver's Liberty table scaled by that
driver's factor. The scaled SDF gives each conditional arc's condition
without blanks, because the installed reader matches a condition written
with blanks to no Liberty arc and leaves that arc at the plain arc's
delay, and the script stops when any condition stays unmatched.

The models carry the derates, so a session must not derate the model's
cell again. The hand-off constraints take the cell derate off it, and a
chip's own constraints do the same after their derates:

::

    set_timing_derate -cell_delay -early 1.0 [get_lib_cells */rsmp_top]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells */rsmp_top]

The block is timed through its models with the following lines in
OpenSTA, from the repository's root. The kit's INVBUF library provides
the BUFx2_ASAP7_75t_R that drives every input in the budgets. The wrapper
instantiates the model under a module with the block's ports, so the
constraints name the same ports. The long-life set-up takes its corner
from ``::rsmp_corner``, which must be set before the constraints are
read.

::

    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
    read_liberty -max handoff/rsmp_top/rsmp_top_ss_late.lib
    read_liberty -min handoff/rsmp_top/rsmp_top_ss_early.lib
    read_verilog handoff/rsmp_top/rsmp_top_wrapper.v
    link_design rsmp_top_wrapper
    set ::rsmp_corner SS
    read_sdc handoff/rsmp_top/constraints/rsmp_top.func.sdc
    report_checks -path_delay min_max

The resets rst_n and ring_rst_n have no input delay and are bounded by
set_max_delay alone, so check_setup lists them as inputs without a delay
and as unconstrained endpoints.

In the hand-off constraints every input but the clock ports is driven by
BUFx2_ASAP7_75t_R. The mean arrival that each budget adds is taken without
a clock driver, and the chip times its own. A model launches an output at
the late register arrival while the budget counts from the midway mean, so
the models are about 31 ps more pessimistic at SS than the block's own
sign-off, whose reference register shares the launch's late path. The
flow therefore times the clk outputs 45 ps inside their budgets. The read
of the hand-off constraints fails on every port with negative slack that
signoff/pending does not list as a miss, and the manifest gives each
listed miss with its slack. The misses that the current release lists are
given in section 12.

The timing-model check compares every arc of both models with the full
timing of its database at the same corner, under the same constraints and
with the derates: setup and hold in both, and the clock-to-output arrival
in the late model against the late arrival and in the early model against
the early one, with 4 fF and without external load. It passes within 3
ps on either side. A clock-to-output arc whose pin lies at the end of a
long wire is listed apart, because the model follows the external load
only through its driver's table. The manifest records the check's verdict
for each hand-off.

8 Long-life set-up
==================

scripts/longlife_setup.py reads the installed ASAP7 kit (under FLOW_HOME)
and the sign-off configurations and writes constraints/longlife.tcl, which
only tightens the kit. It runs from the repository's root.

::

    python3 scripts/longlife_setup.py
    python3 scripts/longlife_setup.py --check

The second line regenerates the file in a temporary place and fails where it
differs from the committed one. The file holds the items in the following
table. It fails to load unless the session names a corner.

+------------------------------+--------------------------------------------------------+
| Item                         | Value                                                  |
+==============================+========================================================+
| OCV                          | 5% early and late on cells and nets at every corner    |
+------------------------------+--------------------------------------------------------+
| Aging                        | A further 6% late on cell delays at SS, so cells take  |
|                              | 0.95 early and 1.11 late there                         |
+------------------------------+--------------------------------------------------------+
| Typical-only macros          | fakeram_256x64, fakeregfile_32x46 and                  |
|                              | fakeregfile_64x64 at 10% early and late, with the      |
|                              | aging on top at SS                                     |
+------------------------------+--------------------------------------------------------+
| Transition                   | 75 ps on data and 45 ps on clock paths                 |
+------------------------------+--------------------------------------------------------+
| Hold corners                 | SS, TT and FF, so FF without aging                     |
+------------------------------+--------------------------------------------------------+
| Clock trunk layers           | M5 and M6 in the partition, M6 and M7 at the top       |
+------------------------------+--------------------------------------------------------+

9 Measured figures
==================

The tables of this section are replaced with every recorded run. Their
figures are those of run R51, the clean rebuild named in the README, from
which the hand-off views of release 1.10 come. Every figure that passes
through a memory is an estimate, since the memories have typical-only
views.

The insertion delay per level is given in the following table, in ps. The
partition's figure is the mean arrival at its 1,697 register clock pins from
its own clock pin, as its latency views give it. The top's figure is the
range of arrival from the clock pin at every register of the flat design,
11,188 on clk, as the flat timing script measured it.

+----------------------------------+--------------+--------------+--------------+--------+
| Level                            | SS           | TT           | FF           | Run    |
+==================================+==============+==============+==============+========+
| rsmp_plane, clk, mean            | 234.9        | 168.5        | 137.1        | R51    |
+----------------------------------+--------------+--------------+--------------+--------+
| rsmp_top, clk, flat              | 464.1 to     | 330.0 to     | 264.5 to     | R51    |
|                                  | 524.1        | 378.9        | 313.0        |        |
+----------------------------------+--------------+--------------+--------------+--------+
| rsmp_top, ring_clk, flat         | 299.0 to     | 206.1 to     | 161.0 to     | R51    |
|                                  | 349.4        | 244.5        | 194.4        |        |
+----------------------------------+--------------+--------------+--------------+--------+

The skew of the flat clk range is 60.0 ps at SS and that of ring_clk 50.4
ps, against the specification's 100 ps, and both ranges end below the 595
ps limit. Since run R31 the top's trunk from the root to the hub runs on
M7 again, as in run R29 (design review L-27); in run R30 the ECO round had
rerouted it at the minimum width on M3 and M5, which made the top's
insertion about 25 ps longer at SS.

Power and static IR drop per level and rail are given in the following
table. Power is sign-off's figure for the workload run at TT, with the
memories at their Liberty power and their clocks gated. The top's figure
counts each partition copy with the partition's own run's power.

+--------------+-----------+------------+------------+------------+------------------------+
| Level        | Power     | VDD drop   | VSS drop   | Limit      | Run                    |
|              | (mW)      |            |            |            |                        |
+==============+===========+============+============+============+========================+
| rsmp_plane   | 14.04     | 0.444%     | 0.407%     | 0.6%       | R51, whole sign-off    |
+--------------+-----------+------------+------------+------------+------------------------+
| rsmp_top     | 82.06     | 1.26%      | 1.36%      | 1.4%       | R51, whole sign-off    |
+--------------+-----------+------------+------------+------------+------------------------+

A cell in a partition sees both drops, 1.71% on VDD and 1.76% on VSS
against 2%.

10 Scan
=======

The block has 16 scan chains, listed in the following table. scan_in[k]
feeds chain k and scan_out[k] ends it. Shifting runs with scan_en at 1 and
both clocks at 100 MHz. In functional operation scan_en must be held at 0.
The scan flops use the inverting output of the ASAP7 scan cell, so each
chain inverts once for each flop.

+------------+------------+------------------------------------+------------------------+
| Chains     | Clock      | Registers                          | Flops (run)            |
+============+============+====================================+========================+
| 2i, 2i + 1 | clk        | u_plane<i>, i = 0 to 3             | 845 and 844 (R30)      |
+------------+------------+------------------------------------+------------------------+
| 8 to 14    | clk        | Top registers on clk               | 633, chain 11 634      |
|            |            |                                    | (R30)                  |
+------------+------------+------------------------------------+------------------------+
| 15         | ring_clk   | Top registers on ring_clk          | 335 (R30)              |
+------------+------------+------------------------------------+------------------------+

11 Restrictions
===============

The integrator must not do any of the following.

* Override ``GATHER_COLUMNS`` or any other parameter. The views are built for
  the default of 2, and the top and the partition must agree on it.
* Drive ring packets while ring_rst_n is asserted or in the two ring_clk
  cycles after it is released. The station drops them and sends idle words.
* Hold a reset for less than 80 ns, or stop clk or ring_clk while a reset is
  asserted.
* Make swath_valid or coef_valid wait for the matching ready, or change the
  data or the last bit of a beat before it transfers.
* Drive scan_en to 1 in functional operation, or leave scan_in open.
* Place cells, routing or power straps inside the L, or route chip signals
  across it.
* Feed the block's grid anywhere but at its bumps.
* Time the block with a single corner. Hold is checked at every corner,
  including FF without aging.
* Derate the models' cell again, or read a late model without its early
  one. Hold at the block's outputs needs the early model.
* Expect an offset written over the ring to act at once. It takes effect
  after a COMMIT, at the start of a band.

12 Open items
=============

Both levels pass sign-off in run R51, from which the hand-off views of
release 1.10 come. Through the models, the top misses the scan budget at
scan_out[5] (-5.08 ps) and scan_out[8] (-5.05 ps) at SS in mode func;
sign-off, whose reference register shares the launch's late clock path,
passes them. The own trunk layer check fails: 38 stretches of clock trunk
wire off their layers on 25 nets at the top, the longest 34.86 um on M4,
and 8 on 7 nets in the partition. What is open, with its figure and the
run that gave it, is listed in the README's status section and in
signoff/pending.
