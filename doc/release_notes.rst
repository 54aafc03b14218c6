.. ---------------------------------------------------------------
.. release_notes.rst           Releases of the block
.. ---------------------------------------------------------------

===================================
Frigatebird-RSMP release notes
===================================

1 The block
===========

rsmp_top is the media-stretch resampler of a web-press print-engine
controller. It takes 128-line source bands of four inks column by column,
steps a piecewise cubic warp down each output column, gathers and
bilinearly interpolates four output pixels per ink per cycle in four copies
of the hardened partition rsmp_plane, and returns one 160-bit beat per
cycle to the halftoner. A register ring on its own clock sets it up. It is
built on ASAP7 for 1.06 GHz (943 ps) at the SS corner with the ten-year
aging derate, in an L outline of 266.112 x 286.74 um with 38 SRAM macros.

Release 1.10
============

Release 1.10 is the commit that first holds this section. Its hand-off
views come from run R51, ``make signoff-build`` from a clean checkout of
commit 2a3853a, moved to c1cfee5 for the top's repair and final stages,
with sign-off, the own checks and ``make handoff-only RUN=R51`` at d5ad816
(record in runs/: "R51 clean rebuild with the wide-wire clean-up, and
R50"). Both levels end SIGNOFF PASS: rsmp_plane setup +21.8 ps at SS,
hold +9.4 ps at FF, 14.04 mW; rsmp_top setup +37.1 ps at SS, hold +8.6 ps
at FF, 82.06 mW, die 76,305 um2 under the goal of at most 76,340 um2. The
clock slew script passes at every clock-tree pin, mode and corner of both
levels. The trunk layer script fails (38 stretches at the top, 8 in the
partition), and through the models two top scan outputs miss their budget
(integration notes, section 12).

Changes from release 1.9:

- The clean-up stages route again every net within the kit's spacing
  table of a wide clock wire, with the wide wires held (design review
  L-41).
- The top's pin clean-up routes again a wire end left in a marker beside
  a memory's unused pins (design review L-42).
- The issue clock's tree meets 45 ps at every pin (R48's layout did not).

The section on release 1.9 below holds where this section does not say
otherwise.

Release 1.9
===========

Release 1.9 is the commit that first holds this section. Its hand-off
views come from run R48, ``make signoff-build`` from a clean checkout of
commit 12072e2, with ``make handoff-only RUN=R48`` at 578e12e (record in
runs/: "R48 repeat build of R47's flow, and trials"). rsmp_plane ends
SIGNOFF PASS. rsmp_top passes every sign-off check but the record of its
power, the die-area goal of at most 76,340 um2 among them. The block is
not signed off.

Changes from release 1.8:

- The hand-off constraints leave the clock ports undriven, and their read
  fails on any port with negative slack that signoff/pending does not
  list. Two top scan outputs are listed (integration notes, section 12).

The section on release 1.8 below holds where this section does not say
otherwise.

Release 1.8
===========

Release 1.8 is the commit that first holds this section. Its hand-off
views come from run R47, ``make signoff`` from a clean checkout of commit
859ee84 with an empty build folder, moved to de320ff during the top's
routing, and ``make handoff-only RUN=R47`` at de320ff (record in runs/:
"R47 clean rebuild of the mended RTL"). rsmp_plane ends SIGNOFF PASS
(setup +21.8 ps at SS, hold +9.4 ps at FF). rsmp_top ends SIGNOFF OPEN
(setup +25.6 ps at SS, hold +9.6 ps at FF, 81.89 mW), because its die is
76,305 um2 against the goal of at most 75,600 um2. The clock slew script
fails on four loads of the top's issue clock (up to 49.2 ps at SS against
45 ps), and the trunk layer script on 46 stretches at the top and 8 in the
partition. The block is not signed off.

Changes from release 1.7:

- The layout holds commit 1c0e9d2, so groups that straddle F + 8,192 and
  bands across the wrap of the column count give the pixels of the
  interface reference, section 3.5. The bench now takes the column count
  through its wrap.
- The derated models give every conditional arc of the kit its own delay,
  and the top's models carry no port driver, as the partition's never
  did. Both levels' models lie within 1.41 ps of full timing.
- The partition is 0.432 um wider, and the die 1.296 um wider, than in
  release 1.7. The bump lattice moves to x = 13.056 + 40k um.

The section on release 1.7 below holds where this section does not say
otherwise.

Release 1.7
===========

Release 1.7 is the commit that first holds this section. Its hand-off
views come from run R46, the layout of the RTL with the three port-level
faults of design review P-1 to P-3 mended (record in runs/: "R46 layout of
the mended RTL"), written by ``make handoff-only RUN=R46`` in R46's
folder. rsmp_plane ends SIGNOFF PASS (setup +22.5 ps at SS, hold +9.3 ps
at FF). rsmp_top ends SIGNOFF OPEN (setup +27.6 ps at SS, hold +8.3 ps at
FF, 81.97 mW), because its die is 75,933 um2 against the goal of at most
75,600 um2 (signoff/pending). The block is not signed off.

Changes from release 1.6:

- The low mark of an output column is held at the band's last column,
  distances from F run from -512 to 15,871 in the low mark and the gather,
  and a coefficient half is handed to the warp column by column, so a band
  change costs one cycle (specification 2.1, 2.2, 4.2 and 4.3). A band
  holds at most 15,360 columns (interface reference 3.4).
- The timing models are derated, a late and an early model for each
  corner, and the hand-off constraints read with them (section 6 below).
- The partition is 0.648 um wider, and the die 1.296 um wider, than in
  release 1.6.

Known faults of this release: R46's partition predates commit 1c0e9d2,
which mends the order and clamp of groups that straddle F + 8,192 in a band
longer than 8,192 columns, and of columns 8,192 to 15,871 from F in a band
across the wrap of the column count. Such groups give wrong pixels in this
release's layout. The timing-model check fails on ten hold arcs of
ring_in_data[1] and ring_in_data[8] of rsmp_top, where the model's hold
value lies up to 12.97 ps below the routed database's (SS, falling data
captured at the rising ring_clk edge). The cause lies in the views script
and is mended in release 1.8.

The section on release 1.6 below holds where this section does not say
otherwise.

Release 1.6
===========

Release 1.6 is the commit that first holds this section. Its hand-off
views come from run R44: ``make signoff`` from a clean checkout of commit
07ad048 with an empty build folder, and ``make handoff-only RUN=R44`` in
R44's folder at commit d18ad81, which differs from 07ad048 in documents,
run records and the sign-off record only (record in runs/: "R44 clean
rebuild with the new ECO target"). Both levels end SIGNOFF PASS
(rsmp_plane setup +5.1 ps, hold +8.6 ps at FF; rsmp_top setup +30.3 ps,
hold +10.1 ps at FF), flat timing of both levels passes at +5.1 ps, and
the timing models are within 3 ps of their databases. The block is still
not signed off: the clock-trunk layer script fails with 39 stretches on
30 nets at the top and 6 on 5 nets in the partition (signoff/pending).

Changes from release 1.5:

- The clock tree stage stands each delay chain, and each run of clock
  cells that drive one another alone, as a string of cells side by side
  (commit 3d0d325). The clock skew across the hierarchy fell from 82.8 to
  53.2 ps at SS, the partition's latency at SS is 255.8 to 279.8 ps on the
  tree stage's estimate, and the partition's setup margin fell from +16.9
  to +5.1 ps.
- The top's ECO repairs setup until its extraction reads 25 ps, where it
  read 10 ps (commit 07ad048), because the partition's views carry no
  derate and flat timing read a path into u_plane2 18.4 ps worse than the
  top did (run R43).

The section on release 1.5 below holds where this section does not say
otherwise.

Release 1.5
===========

Release 1.5 is the commit that first holds this section. Its hand-off
views come from run R40: ``make signoff`` from a clean checkout of commit
23600e4 with an empty build folder, and ``make handoff-only RUN=R40`` in
R40's folder at the same commit (record in runs/: "R40 clean rebuild with
branch buffers out and trunk repair"). Both levels end SIGNOFF PASS
(rsmp_plane setup +16.9 ps, hold +8.9 ps; rsmp_top setup +25.6 ps, hold
+8.8 ps at FF), flat timing passes at +12.5 ps, and the timing models are
within 3 ps of their databases. The block is still not signed off: the
clock-trunk layer script fails with 56 stretches on 44 nets at the top and
13 on 8 nets in the partition (signoff/pending). Commit 0f5e721, after
R40, padded the top's clock cells in the tree stage. Its clean rebuild,
run R41, failed the top's sign-off on routing, DRC and data transition
(record in runs/: "R41 clean rebuild with padded clock cells"), and
commit 38e07cb reverts it, so the flow is again the one that built the
views in handoff/. The sections below describe
release 1.4 and hold where this section does not say otherwise.

2 Release 1.4
=============

Release 1.4 is the commit that first holds these notes under this title.
Its figures come from run R39: ``make signoff`` from a clean checkout of
commit 56ef076 with an empty build folder, and ``make handoff-only
RUN=R39`` in R39's folder at the same commit (record in runs/: "R39 clean
rebuild with grouped ties and tree fixes"). The commits after 56ef076 up
to release 1.4 change the documents, run records, pictures, committed
hand-off views and signoff/pending only.

2.1 Changes from release 1.3
----------------------------

- The partition's scan inputs arrive 80 ps after the mean clock arrival
  at the earliest, in its constraints and its sign-off configuration
  (commits ca820e9, 951818b).
- The ECO's repair by rule takes a driver at its largest size to a faster
  flavor (8471b84), the ECO stage ends with a step that takes the cells on
  the worst setup paths to a faster flavor (4583cf1), and the top repairs
  setup to 10 ps there (abb9165).
- The routing stage routes the clock trunk nets first and alone (56197c4).
- Neighbouring tied pins of one memory share a tie cell, eight to a tie
  (56ef076): the partition starts at 48.8%.
- The clock tree stage starts each slew repair pass and balancing round
  from a new estimate, its fine balancing step keeps to the slew target,
  at the top nets that reach over 40 um aim at 26 ps and far delay chains
  stand 0.3 of the way from their own hub, and a branch stays on the copy
  of the hub that a split moved it to (56ef076).

2.2 What is signed off
----------------------

Both levels end ``SIGNOFF PASS`` in the clean rebuild R39: rsmp_plane
with 27 checks passed, rsmp_top with 29. The figures of record are given
in the following table.

+------------------------------+----------------------+----------------------+
| Figure                       | rsmp_plane           | rsmp_top             |
+==============================+======================+======================+
| Setup at SS, derated         | +15.8 ps             | +10.2 ps             |
+------------------------------+----------------------+----------------------+
| Hold at SS / TT / FF         | +8.8 ps at FF        | +13.3 / +16.3 / +8.1 |
|                              |                      | ps                   |
+------------------------------+----------------------+----------------------+
| Data transition at SS        | 67.0 ps worst        | 74.1 ps worst        |
+------------------------------+----------------------+----------------------+
| Static IR drop, VDD / VSS    | 0.447% / 0.529%,     | 1.30% / 1.28%, limit |
|                              | limit 0.6%           | 1.4%                 |
+------------------------------+----------------------+----------------------+
| Power, workload at TT        | 14.03 mW             | 82.26 mW             |
+------------------------------+----------------------+----------------------+
| Outline                      | 78.192 x 120.96 um   | 263.52 x 286.74 um,  |
|                              |                      | 75,562 um2           |
+------------------------------+----------------------+----------------------+

The own checks of clock slew at every clock-tree pin (worst 38.4 ps at
SS at the top, 39.8 ps in the partition), flat timing of both levels
(setup +0.7 ps at SS, hold +8.1 ps at FF, clk skew 74.8 ps, insertion
460.4 to 535.2 ps), the starting utilization (48.8%), the channels, the
SLVT share, the IR sum (1.75% VDD, 1.81% VSS), scan shift, unknowns after
reset, the timing models and the IR drop with the memories at the
specification's powers pass.

2.3 Open items
--------------

Every open item stands in signoff/pending with its figure and reason.

+------------------------------+---------------------------------------------+
| Item                         | Figure in run R39                           |
+==============================+=============================================+
| Clock trunk layers           | rsmp_top 134 stretches off M6 and M7 on 91  |
|                              | nets, 5 over 3 um, longest 7.7 um;          |
|                              | rsmp_plane 9 stretches on 8 nets            |
+------------------------------+---------------------------------------------+

Flat timing passes by 0.7 ps on the path from scan_in[5] into u_plane2,
which the top's sign-off reads at +11.4 ps through the partition's view.
Against release 1.3, flat timing (-19.0 ps there), the starting
utilization and the clock slew at SS pass, and the top's trunk stretches
fell from 377 to 134.

3 Release 1.3
=============

Release 1.3 is the commit that first holds these notes under this title.
Its figures come from run R32: ``make signoff`` at commit e1c710e and
``make handoff-only RUN=R32``, in a copy of the stage folders of run R31,
which ran ``make signoff`` at commit f5df461 in a copy of those of the
clean rebuild R30. Make reran what the changed ECO scripts reach, the
ECO stages of both levels and the top's stages after its own, so the
partition's stages and the top's up to routing are R30's from a clean
checkout. Commit 3e63e67 changes comments of the ECO script only, and
both ECO stages run at 3e63e67 gave databases identical to R32's (run
R33). The commits after 3e63e67 up to 24a88c9, which is release 1.3,
change the documents, run records, figures, committed hand-off views and
signoff/pending only. The hand-off manifest names commit 23e5376, at which
``make handoff-only RUN=R32`` ran, on R32's databases.

Commit ca820e9 and the commits after it are not part of release 1.3. They
give the partition's scan inputs an earliest arrival of 80 ps in its
constraints and its sign-off configuration. Their clean rebuild, run R34,
signs off the partition, but not the top, which has 8 scan-enable pins
over the transition limit (its record in runs/: "R34 clean rebuild with
the partition's scan input budget"). Commit 8471b84 adds a faster flavor
to the ECO's repair by rule, and commit 56197c4 routes the clock trunk
nets first and alone; trials on R34's databases judge them (run R35).
Their clean rebuild, run R36, signs off the partition, and the top misses
setup by 2.3 ps. Commit 4583cf1 ends the ECO stage with a setup step by
flavor, and run R37 from R36's stage folders signs off both levels. It
fails the own checks of clock slew at the top (50.6 ps at SS), which R32
passed, of flat timing (-0.8 ps, R32 -19.0 ps), of the trunk layers and
of the starting utilization, so no release follows it (record in runs/:
"R36 clean rebuild, and R37 from the ECO stage"). Commit abb9165 repairs
the top's setup to 10 ps in the ECO stage, for the flat-timing miss, and
run R38 at abb9165 from R37's stage folders passes the top's sign-off
and flat timing, with the clock slew miss unchanged.

3.1 Changes from release 1.2
----------------------------

- The ECO rounds no longer put strips of blockage beside the wide clock
  wires, which were themselves too near those wires and made the router
  reroute the trunk. While a round routes, each net with a wide wire is
  held as blockages of its own shapes, with its wire and pins off the net,
  and is put back afterwards.
- The top repairs setup in the ECO stage until its extraction reads 3 ps,
  and its time box is 100 minutes.
- The ECO rounds take the driver of each clock-tree pin over the level's
  clock slew target (42 ps at the top) to the next faster flavor of the
  same size.

3.2 What is signed off
----------------------

Both levels are signed off. The partition rsmp_plane's sign-off run ends
``SIGNOFF PASS`` (27 checks passed), on databases identical to runs
R17's, R22's, R29's and R30's. The top rsmp_top's whole sign-off run on
R32's databases ends ``SIGNOFF PASS``. The figures of record are given in
the following table.

+------------------------------+----------------------+----------------------+
| Figure                       | rsmp_plane           | rsmp_top             |
+==============================+======================+======================+
| Setup at SS, derated         | +15.8 ps             | +4.2 ps              |
+------------------------------+----------------------+----------------------+
| Hold at SS / TT / FF         | +9.5 ps at FF        | +13.4 / +16.0 / +8.2 |
|                              |                      | ps                   |
+------------------------------+----------------------+----------------------+
| Data transition at SS        | under 75 ps          | 72.9 ps worst        |
+------------------------------+----------------------+----------------------+
| Static IR drop, VDD / VSS    | 0.434% / 0.463%,     | 1.30% / 1.29%, limit |
|                              | limit 0.6%           | 1.4%                 |
+------------------------------+----------------------+----------------------+
| Power, workload at TT        | 14.04 mW             | 82.13 mW             |
+------------------------------+----------------------+----------------------+
| Outline                      | 78.192 x 120.96 um   | 263.52 x 286.74 um,  |
|                              |                      | 75,562 um2           |
+------------------------------+----------------------+----------------------+

The own checks of clock slew at every clock-tree pin (worst 41.8 ps at
SS at the top, 42.3 ps in the partition), scan shift, unknowns after
reset, the timing models, the SLVT share, the channels, the IR sum and
the IR drop with the memories at the specification's powers pass.

3.3 Open items
--------------

Every open item stands in signoff/pending with its figure and reason.

+------------------------------+---------------------------------------------+
| Item                         | Figure in run R32                           |
+==============================+=============================================+
| Flat timing of both levels   | setup -19.0 ps at SS in mode func on the    |
|                              | partitions' scan inputs; skew and insertion |
|                              | pass                                        |
+------------------------------+---------------------------------------------+
| Clock trunk layers           | rsmp_top 377 stretches off M6 and M7, 39    |
|                              | over 3 um; rsmp_plane 12 short stretches    |
+------------------------------+---------------------------------------------+
| Partition utilization        | 49.0% at the start against 48% within one   |
|                              | point, in the outline of the die goal       |
+------------------------------+---------------------------------------------+

Against release 1.2, the top passes sign-off (setup -2.6 ps there), its
clock trunk runs on M7 again, and the clock slew check passes.

4 Release 1.2
=============

Release 1.2 is the commit that first held these notes under its title.
Its figures come from run R30, which rebuilt both levels with ``make
signoff`` and ``make handoff-only RUN=R30`` from a clean checkout with an
empty build folder. The rebuild was started at commit 1109b74, stopped in
the top's global routing, was started again at commit 191ba34, and its
folder was brought to commit 582611e, which changes only the ECO stage's
scripts, while the top was in routing. The commits after 582611e change
the documents, run records, figures, committed hand-off views and
signoff/pending only.

4.1 Changes from release 1.1
----------------------------

- The top's wide clock rule keeps the kit's 0.072 um beside its wires,
  and clk's nets that drive no register and reach over 60 um are routed
  with it.
- The ECO rounds repair by rule the pins that extraction finds over the
  transition limit, and keep a strip beside each wide wire free while
  they route; the top runs up to two rounds, design repair in the first.

4.2 What is signed off
----------------------

The partition rsmp_plane is signed off. Its sign-off run in R30 ends
``SIGNOFF PASS`` (27 checks passed), on databases identical to runs R17's,
R22's and R29's. The figures of record are given in the following table.

+------------------------------+---------------------------------------------+
| Figure                       | rsmp_plane, run R30                         |
+==============================+=============================================+
| Setup at SS, derated         | +15.8 ps                                    |
+------------------------------+---------------------------------------------+
| Hold at FF                   | +9.5 ps                                     |
+------------------------------+---------------------------------------------+
| Static IR drop, VDD / VSS    | 0.434% / 0.463%, limit 0.6%                 |
+------------------------------+---------------------------------------------+
| Power, workload at TT        | 14.04 mW                                    |
+------------------------------+---------------------------------------------+
| Outline                      | 78.192 x 120.96 um, 8 column-bank memories  |
+------------------------------+---------------------------------------------+

The top rsmp_top is not signed off. Its sign-off run in R30 passed 26
checks, among them routing (no violation), data transitions (none over 75
ps), hold at every corner (+7.0 ps at FF), mode shift, the die-area goal
(75,562 um2), the clocks, IR drop (1.30% VDD, 1.29% VSS against 1.4%),
DRC, LVS, the bench, mutants and coverage. Its routing and electrical
checks failed only because their pending rows had nothing left under
them; the rows are removed.

4.3 Open items
--------------

Every open item stands in signoff/pending with its figure and reason.

+------------------------------+---------------------------------------------+
| Item                         | Figure in run R30                           |
+==============================+=============================================+
| rsmp_top setup at SS         | -2.6 ps in mode func on one endpoint,       |
|                              | scan_in[5] to u_plane2's scan input         |
+------------------------------+---------------------------------------------+
| rsmp_top clock trunk         | the ECO round rerouted the trunk and the    |
|                              | wide clock nets at the minimum width on M3  |
|                              | and M5: clock slew 57.5 ps at SS at         |
|                              | clk_hub/A (own check), 463 stretches off    |
|                              | the trunk layers (own check)                |
+------------------------------+---------------------------------------------+
| Flat timing of both levels   | setup -27.9 ps at SS in mode func on the    |
|                              | partitions' scan inputs; skew and insertion |
|                              | pass                                        |
+------------------------------+---------------------------------------------+
| Partition utilization        | 49.0% at the start against 48% within one   |
|                              | point, in the outline of the die goal       |
+------------------------------+---------------------------------------------+

The own checks of scan shift, unknowns after reset, the SLVT share and
the IR sum pass. The timing-model check and the IR drop with the memories
at the specification's powers are given in the run record of R30.

Against release 1.1, the top's routing and data transitions are clean,
its setup misses where release 1.1's passed, and its clock trunk runs on
M3 and M5 instead of M7, with the longer insertion and the clock slew
above.

5 Release 1.1
=============

Release 1.1 is the commit that first held these notes under its title.
Its figures come from run R29, which rebuilt both levels with ``make
signoff`` and ``make handoff-only RUN=R29`` from a clean checkout with an
empty build folder. The rebuild started at commit c693503, and its folder
was brought to commit cd71f66 before the top's ECO stage, which is the
only stage that cd71f66 changes. The commits after cd71f66 change the
documents, run records, figures, committed hand-off views and
signoff/pending only.

5.1 Changes from release 1.0
----------------------------

- u_setup, its reset copy and the reset synchronizers into clk are fixed
  in a block at the top of the bus channel under the upper plain channel.
- The tree stage balances ring_clk's gated and ungated branches and
  upsizes a fixed clock gate instead of stringing buffers behind it.
- The top repairs after global routing, with incremental routing, after
  taking out repair buffers strung side by side.
- The top's ECO stage runs one round, each repair only for a class that
  fails.

5.2 What is signed off
----------------------

The partition rsmp_plane is signed off. Its sign-off run in R29 ends
``SIGNOFF PASS`` (27 checks passed), on databases identical to runs R17's
and R22's. The figures of record are given in the following table.

+------------------------------+---------------------------------------------+
| Figure                       | rsmp_plane, run R29                         |
+==============================+=============================================+
| Setup at SS, derated         | +15.8 ps                                    |
+------------------------------+---------------------------------------------+
| Hold at FF                   | +9.5 ps                                     |
+------------------------------+---------------------------------------------+
| Static IR drop, VDD / VSS    | 0.434% / 0.463%, limit 0.6%                 |
+------------------------------+---------------------------------------------+
| Power, workload at TT        | 14.04 mW                                    |
+------------------------------+---------------------------------------------+
| Outline                      | 78.192 x 120.96 um, 8 column-bank memories  |
+------------------------------+---------------------------------------------+

The top rsmp_top is not signed off. Its sign-off run in R29 passed 25
checks, among them every timing item (setup +6.9 ps at SS, hold +8.1 ps
at FF), the die-area goal (75,562 um2), the clocks, IR drop (1.30% VDD,
1.29% VSS against 1.4%), DRC, LVS, the bench, mutants and coverage. The
open and failed checks are given in section 3.3.

5.3 Open items
--------------

Every open item stands in signoff/pending with its figure and reason.

+------------------------------+---------------------------------------------+
| Item                         | Figure in run R29                           |
+==============================+=============================================+
| rsmp_top routing             | 25 spacing markers on M6 and M7 between the |
|                              | wide clock trunk and three nets of the ECO  |
|                              | round                                       |
+------------------------------+---------------------------------------------+
| rsmp_top data transitions    | 4 pins over 75 ps at SS, worst 85.3 ps      |
+------------------------------+---------------------------------------------+
| rsmp_top sign-off record and | failed in the rebuild because the recorded  |
| slack                        | figures were run R22's and the slack row of |
|                              | signoff/pending had nothing under it; the   |
|                              | figures were renewed and the row removed    |
+------------------------------+---------------------------------------------+
| rsmp_top clock slew at SS    | 2 clock-tree pins over 45 ps at the hub,    |
|                              | worst 51.0 ps (own check)                   |
+------------------------------+---------------------------------------------+
| Flat timing of both levels   | setup -16.4 ps at SS in mode func on the    |
|                              | partitions' scan inputs; skew and insertion |
|                              | pass                                        |
+------------------------------+---------------------------------------------+
| Clock trunk layers           | rsmp_plane 12 short stretches; rsmp_top 322 |
|                              | stretches off M6 and M7                     |
+------------------------------+---------------------------------------------+
| Partition utilization        | 49.0% at the start against 48% within one   |
|                              | point, in the outline of the die goal       |
+------------------------------+---------------------------------------------+

The own checks of scan shift, unknowns after reset, the SLVT share and
the IR sum pass. The timing-model check and the IR drop with the memories
at the specification's powers are given in the run record of R29.

6 Hand-off
==========

``make handoff RUN=R39`` writes the views of both levels to
build/handoff/: the GDS, the LEF abstract, two Liberty timing models at
each of SS, TT and FF, the latency views, a wrapper netlist for the
models, the Verilog netlist, SPEF of each corner, the SDC of each mode and
the long-life set-up script. The timing models carry the long-life
derates: NAME_CORNER_late.lib, read with -max, holds the setup and hold
arcs and the late clock-to-output arrival, and NAME_CORNER_early.lib, read
with -min, the same setup and hold arcs and the early arrival. At SS cells
take 0.95 early and 1.11 late and nets 0.95 and 1.05, and at TT and FF
(unaged) cells and nets take 0.95 and 1.05. A session that reads the
models takes the cell derate off the model's own cell, as the hand-off
constraints do. Those constraints refer every port budget to the clock
pin plus the block's mean register arrival from its latency view, so they
read with the models. ``make handoff`` reads them with the models of each
level in both modes at every corner in OpenSTA and compares both models
with the derated timing of their databases, and fails on either.
handoff/MANIFEST.rst lists every view with its size and SHA-256 and the
verdicts of both checks. The abstracts, timing models, wrappers and
constraints are committed in handoff/; the GDS, netlists and SPEF are
rebuilt by the command and named in the manifest by their checksums. The
integration notes give the outline, pins, port budgets, clocks, power and
bumps, the recipe for timing the block through its models, and the
restrictions on use.

7 Release 1.0
=============

Release 1.0 came from run R22 at commit 7d912fe. Its partition is
identical to release 1.1's. Its top missed setup by 12.6 ps at SS on five
paths of u_setup across the upper partition row and had 94 data pins over
75 ps at SS, and ring_clk's flat skew was 478.7 ps.
