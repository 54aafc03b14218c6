# Frigatebird-RSMP

Frigatebird-RSMP (`rsmp_top`) is the media-stretch resampler of a web-press
print-engine controller, implemented on ASAP7 for 1.06 GHz (943 ps) and a
ten-year grade. It takes 128-line source bands of four inks column by
column, steps a piecewise cubic warp down each output column four rows per
cycle, gathers and bilinearly interpolates four output pixels per ink per
cycle in four copies of a hardened partition (`rsmp_plane`, one per ink), and
returns one 160-bit beat per cycle to the halftoner. A daisy-chained register
ring on its own clock sets it up. The block has 38 SRAM macros: eight column
banks in each partition, two coefficient buffers and four credit buffers in
the top.

![rsmp_top after the final stage (run R46): the L outline with the notch at the northeast, u_plane0 and u_plane1 over the bus channel with the repeater column between them, u_plane2 and u_plane3 flipped below it, the top's cells, coefficient and credit memories in the southwest slot, and the north strip](runs/pictures/rsmp_top_final.png)

The documents are in `doc/`: the specification, the interface reference,
the test plan, the integration notes and the design review table. Run
records are in `runs/`.

## Status

Run R46 lays out both levels from the RTL with three faults at the ports
mended (design review P-1 to P-3; record in `runs/`: "R46 layout of the
mended RTL"). Its stages ran from clean checkouts in an empty build
folder, the partition at commit dfce97f and the top at 096c6cf, and
sign-off, the hand-off and the own checks ran at commit 974a202 with the
die-area row of `signoff/pending`. No RTL, constraint or stage script
differs between those commits except the views script, which wrote the
partition's views byte for byte as before. The steps of `make signoff` ran
by hand, not as one command.

- rsmp_plane: `SIGNOFF PASS` (setup +22.5 ps at SS, hold +9.3 ps at FF).
- rsmp_top: `SIGNOFF OPEN`, 28 checks passed (setup +27.6 ps at SS, hold
  +8.3 ps at FF, 81.97 mW). The open check is the die-area goal: the die
  is 264.816 x 286.74 um, 75,933 um2 against at most 75,600 um2, because
  the mended gather added about 140 cells to the partition and the
  floorplan keeps its starting utilization.
- Own checks: five of the eight pass (scan shift, unknowns after reset, flat timing of both levels at +22.5 ps, the targets and the IR drop at the specified memory powers). Three fail and stand in `signoff/pending`: the clock-trunk layers (45 stretches on 32 nets at the top, 4 on 3 in the partition), clock slew (rsmp_top clk_split_91/A at 54.6 ps at SS, on a net that runs 78 um below the trunk layers) and the timing models (10 hold arcs of ring_in_data at the top up to 12.97 ps below the routed database).

Commit 1c0e9d2, after R46, mends a fourth fault in the gather: groups that
straddle F + 8,192 in a band longer than 8,192 columns, and columns 8,192
to 15,871 from F in a band across the wrap of the column count, were
ordered and clamped wrongly. R46's partition does not hold it, so the
layout of the current RTL has not been built, and the block is not signed
off.

Release 1.7 is R46's: its hand-off views in `handoff/` come from R46's
databases (`make handoff-only RUN=R46` in R46's folder), with late and
early timing models of each corner. Release 1.6 was run R44's.

The table below holds run R46's figures. CI rows come from the CI run of the newest commit. Timing is
at the SS corner with 5% OCV and the 6% aging derate, 28 ps of setup and
8 ps of hold uncertainty. The memories have typical-only timing views,
derated by 10%, so every slack through a macro is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, core | 943 ps at SS, derated | rsmp_plane: setup +22.5 ps at SS (u_interpolate.horizontal_fraction_y_reg[14] into pixel_data_reg[29]), hold +9.3 ps at FF; rsmp_top: setup +27.6 ps at SS (u_issue.g_broadcast[0].valid_q_reg to scan_out[8]; +29.8 ps inside, u_warp.cand_coord_q_reg[7] into u_issue.column_mark_q_reg[2]), hold +13.5 ps at SS, +8.3 ps at FF; flat timing of both levels +22.5 ps at SS (the partition's own path), hold +8.3 ps at FF (all pass) | R46 |
| Throughput | at least 3.6 Gpixel/s per ink | 4.238 Gpixel/s (1,200 beats in 1,201 cycles); across band changes at full rate 4.238 Gpixel/s for ten bands of 33 output columns (9,900 beats in 9,909 cycles) and 4.239 to 4.241 for bands of 34, 100, 32 and 41 | bench workload, band_end |
| Latency, issue to beat | at most 13 cycles | 12 cycles, checked group by group on a copy of the RTL, 13 on a mutant with one more stage (fails as it must); the sign-off bench holds a port-level bound of 23 cycles from the last coefficient word | CI |
| Partition size | about 22,000 cells | 23,293 with GATHER_COLUMNS = 2, which clamps every group whose x crosses a column boundary within its four rows (111 to 130 of the workload's 4,800 pixels an ink; none in the within_column case) | R46, bench |
| Die area (goal) | at most 75,600 um2 | 75,933 um2 (264.816 x 286.74 um); the partition, sized at its starting utilization, is 0.648 um wider than the outline that the goal was derived from (fails, in `signoff/pending`) | R46 |
| Data transition at SS | 75 ps | rsmp_plane worst 67.1 ps, rsmp_top 67.9 ps (both pass) | R46 |
| Routing | no violation | both levels pass sign-off's check, and the router ends every stage with no marker | R46 |
| Clock transition | 45 ps | sign-off at TT: rsmp_plane 37.7 ps, rsmp_top 27.5 ps (pass); own check at every clock-tree pin, mode and corner: rsmp_plane worst 40.5 ps at valid_input_reg/CLK (passes), rsmp_top 54.6 ps at clk_split_91/A at SS, 51.7 at TT, 51.5 at FF, one pin over (fails) | R46 |
| Skew and insertion, across the hierarchy | 100 ps, 595 ps | flat timing of both netlists: clk insertion 439.0 to 508.4 ps and skew 69.4 ps at SS, 50.7 ps at TT, 46.2 ps at FF; ring_clk insertion 299.2 to 346.6 ps and skew 47.4 ps at SS (passes) | R46 |
| Port-register skew | 47 ps | both levels pass sign-off (top 19.7 ps at SS against 47.15 ps, partition 11.9 ps) | R46 |
| SLVT share | at most 32% of cells | rsmp_plane 16.1%, rsmp_top 8.0% of the final cells | R46 |
| Partition utilization | 48% at the start | 48.8% at the floorplan (cells 2682 um2, macros 1873 um2, core 9341 um2), with the tied pins of each memory sharing a tie cell by eight (passes) | R46 |
| Plain channels | at most 12 um | 10.37 um; the upper channel keeps a 2.16 um column of rows in its middle for repeaters | R46 |
| Static IR drop | 0.6% partition, 1.4% top, 2% summed | rsmp_plane 0.418% VDD, 0.310% VSS; rsmp_top 1.288% VDD, 1.318% VSS, with each partition at its own 14.08 mW (sign-off passes both); sum 1.71% VDD, 1.63% VSS (own check passes) | R46 |
| Power, workload | none stated | rsmp_plane 14.08 mW; rsmp_top 81.97 mW with its four partitions | R46 |
| Clock trunks on their layers | M5-M6 partition, M6-M7 top | rsmp_plane 4 stretches on 3 nets, longest 2.61 um on M4 (coord_clk); rsmp_top 45 stretches on 32 nets, most of them 1 to 3 um round the hub, the longest clk_split_89_net with 78 um in 60 segments on M2 to M5 (fails; R44: 6 on 5 and 39 on 30) | R46 |
| DRC and LVS | clean | both levels pass sign-off's DRC (on its sampled windows) and LVS | R46 |
| Scan shift, unknowns after reset | every chain shifts; no control output unknown | scan shift passes through every chain of both final netlists; the unknowns check simulates the top's RTL in Icarus through both resets, with ring register traffic and no swath, coefficient or output traffic, and passes (own checks) | R46 |
| Mutants | 26 of 30, 14 of 20 in control | rsmp_plane 28 of 30, rsmp_top 27 of 30, 18 of 20 in control at each level; the survivors are named in the test plan, three of the partition's without a test or reason yet | R46 sign-off, bench |
| Coverage | 90% of lines and branches | rsmp_plane 100% lines, 96.2% branches; rsmp_top 99.4%, 95.9% (in CI) | bench |
| Timing models | derated, late and early | a late and an early model of each level at SS, TT and FF; the hand-off constraints read with them in OpenSTA in every mode and corner (pass); the model check against the routed databases fails on 10 hold arcs of rsmp_top's ring_in_data[1] and [8], the model up to 12.97 ps below (SS, falling ring_clk edge) | R46 hand-off |

What is closed:

- The specification with the insertion budget and the GATHER_COLUMNS clamp
  counts, the interface reference, the design review table with the
  findings of the layout passes and of the ports, the integration notes,
  and a bit-exact Python reference model with its generated cases.
- The RTL at full size (38 macros), changed after its freeze for runs R8
  and R9 (commit 2f6cda0) and for the four faults at the ports (commits
  dfce97f, 79c4afd, 4cf1c42 and 1c0e9d2). The self-checking testbench of
  twelve runs, written from the specification, passes at both levels with
  mutants and coverage, and its cases for the four faults fail on the RTL
  before each mend.
- rsmp_plane, signed off in run R46 (as in R39 to R44): setup +22.5 ps,
  hold +9.3 ps, IR drop 0.42% at 14.08 mW, DRC and LVS clean, starting at
  48.8%.
- rsmp_top in run R46: every sign-off check but the die-area goal, that is
  setup, hold and mode shift at every corner, routing, clocks,
  port-register skew, IR drop, DRC and LVS. The routing stage routes the
  clock trunk nets first and alone, and the ECO ends by taking the cells of
  the worst setup paths under 25 ps to a faster flavor.
- The own checks of scan shift, unknowns after reset, flat timing of both levels with skew and insertion across the hierarchy, the utilization, channel, SLVT and IR-sum targets, and the IR drop at the specified memory powers (R46).
- `make signoff`, `make own-checks`, and `make handoff` with its manifest,
  the read of the hand-off constraints with the models and the
  timing-model check; release 1.7 from R46.

What is open (each miss stands in `signoff/pending` with its figures; the
project's own checks under a key without a colon):

- A layout of the current RTL. R46's partition predates commit 1c0e9d2.
- The die-area goal: 75,933 um2 against 75,600 um2 in R46. Meeting it with
  the partition's 48% starting utilization needs one of the two locked
  limits to change.
- The clock-trunk layers: 45 stretches on 32 nets at the top and 4 on 3
  nets in the partition in R46. The trunk nets route first and alone, but
  among the clock cells that stand side by side near the hubs the trunk
  wires that come down to neighbouring pins, the supply straps and the
  keep-outs round neighbouring trunk pins leave lanes open on M2 to M5,
  which the router takes (design review L-35), and detailed routing of
  the other nets routes a few long tree nets again below the trunk layers.
- Clock slew: one pin of the top's tree, clk_split_91/A, at 54.6 ps at SS
  against 45 ps, because its net runs 78 um below the trunk layers.
- The timing-model check: 10 hold arcs of rsmp_top's ring_in_data[1] and
  ring_in_data[8] lie up to 12.97 ps below the routed database's in the
  models of R46. The cause is not known.
- The trunk repair routes against the pass alone's blockages, since the
  router reads blockages once a session (design review L-39).

## Building and testing

The project needs the machine's EDA tools on the PATH: `signoff` (the
project's sign-off command), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout, with `FLOW_HOME` pointing at OpenROAD flow
scripts, whose ASAP7 platform the flow reads in place. Python 3.11 with
pytest runs the reference model's tests.

The test command, which CI runs on every landing, is

    bash scripts/ci_checks.sh

It runs the model's tests, holds the generated cases and the long-life
set-up to their generators, checks the locked limits, runs the
issue-to-beat latency check on a copy of the RTL and on a mutant with one
more stage (`tests/latency_check_fails.sh`), runs the bench and the
coverage on both levels and the mutants on `rsmp_top` only (`signoff run
--only lock,design,bench,coverage` for `rsmp_plane`, with `mutants` added
for `rsmp_top`), takes `rsmp_plane` through global
placement (`make ci-flow`) and detailed placement, runs `signoff run
--early` on both levels and the floorplan and scan check, and ends with a
count of passed and failed checks.

The flow is driven by make, one stage at a time, each saving a database
under `build/LEVEL/`:

    make synth floorplan pdn gpl place scan cts route eco final views LEVEL=rsmp_plane
    make final LEVEL=rsmp_top

A stage runs again when the content of one of its inputs changes, and
`build/` may be a link to a cache folder. The top reads the partition's
views, so the partition goes first. The `route` stage runs three
sessions: global routing and repair with the clock trunk nets routed
alone on their layers (`flow/common/route.tcl`, `trunk_layers.tcl`),
every other net with the trunk nets' wires in place (`detail_route.tcl`),
and the nets that the router's last markers name, routed again
(`route_clean.tcl`, which also follows the `eco` stage). The `eco` stage repairs the routed
database in time-boxed rounds and routes it again; the top runs up to two
rounds, design repair in the first and repair by rule of the extracted
transition misses (a driver at its largest size to a faster flavor) and
of clock-tree pins over 42 ps in both, with the
wide clock nets held as blockages while a round routes
(`flow/rsmp_top/eco.tcl`), and the partition's
stage only measures and passes the database on (see run R11). `make signoff-plane` and `make signoff-top` run each level's
whole sign-off. `make own-checks` runs the project's own checks beside
sign-off: clock slew at every clock-tree pin at every corner, clock trunk
layers, scan shift through every chain, unknowns after reset, flat timing
of both levels, the utilization, channel, SLVT and IR-sum targets, the
timing models against their databases, and the IR drop with the memories
at the specification's powers.

    make signoff

rebuilds every level from a clean checkout to GDS (the partition with its
views first, then the top with its four copies), runs `signoff run` on
`rsmp_plane` and then on `rsmp_top`, in every mode at every corner,
writes the abstracts and the derated timing models of both levels, and then runs the own checks. Each step runs even when one before it fails, and the
target fails when any of them did. It runs outside CI.

    make handoff RUN=R39

collects the hand-off views of both levels (GDS, LEF, a late and an early
Liberty model at each of SS, TT and FF, the latency views, netlist, SPEF of
each corner, SDC of each mode, the long-life set-up) into
`build/handoff/`, reads the hand-off constraints with the models in
OpenSTA, checks each timing model against its database on the late and the
early side, and writes `handoff/MANIFEST.rst` with each view's size and
SHA-256 and both verdicts.

## RTL freeze

The RTL (`rtl/`) and the memory models (`models/`) were frozen at commit
60d04d9. Commit 2f6cda0 changed the RTL after it, with runs R8 and R9 as
its reasons: a reset register for each unit of the core, the status
counters split into bytes, and every memory clock gated by its enable.
Commits dfce97f, 79c4afd, 4cf1c42 and 1c0e9d2 changed it for the faults
at the ports of design review P-1 to P-3 (the low mark at the band's last
column, distances from F over the whole count, and the column-by-column
hand-over of a coefficient half), each with a bench case that fails
before it. A further RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | Simulation models of the three SRAM macros with their LEF pins |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact Python reference model, case generator, error budget |
| `tests/cases/` | Generated test cases and the project's own test inputs |
| `constraints/` | SDC by level and mode, and the generated long-life set-up |
| `flow/` | Yosys and OpenROAD scripts by stage, settings by level |
| `scripts/` | Set-up, flow utilities and the project's own checks |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification, interface reference, test plan, integration notes |
| `runs/` | Table of runs, their records, layout pictures and sign-off figures |
| `handoff/` | Hand-off views (abstracts, timing models, constraints) and their manifest, written by `make handoff` |
