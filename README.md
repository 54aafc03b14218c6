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

![rsmp_top after the final stage (run R44): the L outline with the notch at the northeast, u_plane0 and u_plane1 over the bus channel with the repeater column between them, u_plane2 and u_plane3 flipped below it, the top's cells, coefficient and credit memories in the southwest slot, and the north strip](runs/pictures/rsmp_top_final.png)

The documents are in `doc/`: the specification, the interface reference,
the test plan, the integration notes and the design review table. Run
records are in `runs/`.

## Status

Run R44 is `make signoff` from a clean checkout of commit 07ad048 with an
empty build folder, 01:50 to 06:10 (its record in `runs/`: "R44
clean rebuild with the new ECO target"). Both levels end `SIGNOFF PASS`:
rsmp_plane (setup +5.1 ps at SS, hold +8.6 ps at FF) and rsmp_top with its
four copies (setup +30.3 ps at SS, hold +10.1 ps at FF). Seven of the
eight own checks pass, among them flat timing of both levels (+5.1 ps at
SS) and clock slew (worst 40.0 ps at the top, 41.5 ps in the partition).
The clock-trunk layers still fail, with 39 stretches on 30 nets at the top
and 6 on 5 nets in the partition, so the block is not signed off and
`make signoff` ends with `failed: own-checks`.

Commit 3d0d325 stands the clock tree's delay chains as strings of cells
side by side. Its clean rebuild R43 cut the trunk stretches by a third
(R40: 56 on 44 nets at the top, 13 on 8 in the partition) and the clock
skew across the hierarchy from 82.8 to 53.2 ps at SS, but flat timing
failed by 10.1 ps on scan_in[4] into u_plane2, which the top's sign-off
read at +8.3 ps through the partition's view. The views' arcs carry no
derate, so commit 07ad048 raises the top ECO's setup target from 10 to 25
ps (record "R43 clean rebuild with clock strings"). R44 repeats R43's
partition and the top's stages up to the ECO exactly.

Release 1.6 is R44's: its hand-off views in `handoff/` come from R44's
databases (`make handoff-only RUN=R44` in R44's folder). Release 1.5 was
run R40's.

The table below holds run R44's figures at commit 07ad048. CI rows come from the CI run of the newest commit. Timing is
at the SS corner with 5% OCV and the 6% aging derate, 28 ps of setup and
8 ps of hold uncertainty. The memories have typical-only timing views,
derated by 10%, so every slack through a macro is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, core | 943 ps at SS, derated | rsmp_plane: setup +5.1 ps, hold +8.6 ps at FF; rsmp_top: setup +30.3 ps at SS (coef_data[28] into u_coef.u_input), hold +22.3 ps at SS, +17.7 at TT, +10.1 at FF; flat timing of both levels +5.1 ps at SS (the partition's own path), hold +8.6 ps at FF (all pass). R43 at 3d0d325, with the ECO's old target: top +8.3 ps, flat timing -10.1 ps | R44 |
| Throughput | at least 3.6 Gpixel/s per ink | 4.238 Gpixel/s (1,200 beats in 1,201 cycles) | bench workload |
| Latency, issue to beat | at most 13 cycles | 12 cycles, checked group by group on a copy of the RTL, 13 on a mutant with one more stage (fails as it must); the sign-off bench holds a port-level bound of 23 cycles from the last coefficient word | CI |
| Partition size | about 22,000 cells | 23,156 with GATHER_COLUMNS = 2, which clamps every group whose x crosses a column boundary within its four rows (111 to 130 of the workload's 4,800 pixels an ink; none in the within_column case) | R44, bench |
| Die area (goal) | at most 75,600 um2 | 75,562 um2 (263.52 x 286.74 um), with the partition in the outline that the goal was derived from (passes) | R44 |
| Data transition at SS | 75 ps | rsmp_plane worst 65.8 ps, rsmp_top 74.0 ps (both pass) | R44 |
| Routing | no violation | both levels pass sign-off's check, and the router ends every stage with no marker | R44 |
| Clock transition | 45 ps | sign-off at TT: both levels pass; own check at every clock-tree pin, mode and corner: rsmp_plane worst 41.5 ps at u_address.group_tag_reg[1]/CLK, rsmp_top 40.0 ps at clk_delay_free_3_0/A, both at SS (passes) | R44 |
| Skew and insertion, across the hierarchy | 100 ps, 595 ps | flat timing of both netlists: clk insertion 464.1 to 517.3 ps and skew 53.2 ps at SS, 50.1 ps at TT, 50.2 ps at FF; ring_clk insertion 299.2 to 347.5 ps and skew 48.3 ps at SS (passes) | R44 |
| Port-register skew | 47 ps | both levels pass sign-off (top 30.4 ps at SS against 47.15 ps, partition 12.8 ps) | R44 |
| SLVT share | at most 32% of cells | rsmp_plane 17.1%, rsmp_top 11.4% of the final cells | R44 |
| Partition utilization | 48% at the start | 48.8% at the floorplan (cells 2660 um2, macros 1873 um2, core 9289 um2), with the tied pins of each memory sharing a tie cell by eight (passes) | R44 |
| Plain channels | at most 12 um | 10.368 um; the upper channel keeps a 2.16 um column of rows in its middle for repeaters | R44 |
| Static IR drop | 0.6% partition, 1.4% top, 2% summed | rsmp_plane 0.348% VDD, 0.376% VSS; rsmp_top 1.304% VDD, 1.285% VSS, with each partition at its own 14.02 mW (sign-off passes both); sum 1.65% VDD, 1.66% VSS (own check passes) | R44 |
| Power, workload | none stated | rsmp_plane 14.02 mW; rsmp_top 81.91 mW with its four partitions | R44 |
| Clock trunks on their layers | M5-M6 partition, M6-M7 top | rsmp_plane 6 stretches on 5 nets, longest 6.66 um in 4 segments on M4; rsmp_top 39 stretches on 30 nets, 28 of them round the hub, all but two at most 3.2 um (fails; R40: 13 on 8 and 56 on 44) | R44 |
| DRC and LVS | clean | both levels pass sign-off's DRC (on its sampled windows) and LVS | R44 |
| Scan shift, unknowns after reset | every chain shifts; no control output unknown | scan shift passes through every chain of both final netlists; the unknowns check simulates the top's RTL in Icarus through both resets, with ring register traffic and no swath, coefficient or output traffic, and passes (own checks) | R44 |
| Mutants | 26 of 30, 14 of 20 in control | rsmp_plane 28 of 30, rsmp_top 27 of 30, 18 of 20 in control at each level; the survivors are named in the test plan | R44 sign-off, bench |
| Coverage | 90% of lines and branches | rsmp_plane 99.2% lines, 92.3% branches; rsmp_top 99.2%, 95.5% (in CI) | bench |

What is closed:

- The specification with the insertion budget and the GATHER_COLUMNS clamp
  counts, the interface reference, the design review table with the
  findings of the layout passes, the integration notes, and a bit-exact
  Python reference model with its generated cases.
- The RTL at full size (38 macros), changed after its freeze by commit
  2f6cda0 for runs R8 and R9: a reset register for every unit, the status
  counters split into bytes, and every memory clock gated by its enable. The
  self-checking testbench of twelve runs, written from the specification,
  passes at both levels with mutants and coverage.
- rsmp_plane, signed off in the clean rebuild R44 (as in R39, R40 and R43) in
  the outline of the die goal: setup +5.1 ps, hold +8.6 ps, IR drop 0.38%
  at 14.02 mW, DRC and LVS clean, starting at 48.8%. Its scan inputs
  arrive 80 ps after the mean clock arrival at the earliest, so it puts no
  hold buffers behind them.
- rsmp_top, signed off in the clean rebuild R44 (as in R39, R40 and R43):
  setup, hold and mode shift at every corner, routing, clocks,
  port-register skew, the die-area goal, IR drop, DRC and LVS. The
  routing stage routes the clock trunk nets first and alone. The ECO
  rounds hold the wide clock nets as blockages of their own shapes while
  they route, repair by rule the pins that extraction finds over the
  transition limit, take the drivers of clock-tree pins over 42 ps to a
  faster flavor, and end by taking the cells of the worst setup paths
  under 25 ps to a faster flavor.
- The own checks of clock slew at every clock-tree pin, the utilization,
  channel, SLVT and IR-sum targets, scan shift, unknowns after reset, the
  timing models, the IR drop at the specified memory powers, and flat
  timing of both levels with skew and insertion across the hierarchy
  (R44).
- `make signoff`, `make own-checks`, and `make handoff` with its manifest
  and the timing-model check; release 1.6 from R44.

What is open (the own-check miss stands in `signoff/pending` with its
figures, under a key without a colon):

- The clock-trunk layers: in R44, as in R43, 39 stretches on 30 nets at the top and
  6 on 5 nets in the partition. The trunk nets route first and alone,
  with the layers below blocked between the pins of the short ones, but
  among the clock cells that stand side by side near the hubs the trunk
  wires that come down to neighbouring pins, the supply straps and the
  keep-outs round neighbouring trunk pins leave lanes open on M2 to M5,
  which the router takes (design review L-35). Detailed routing of the
  other nets then routes a few long tree nets again, by their cheapest
  path below the trunk layers. Moving trunk cells apart after the
  balancing broke the tree twice (trials R36d and R39c), and padding the
  top's clock cells broke its routing (run R41). Strings of clock cells
  side by side (commit 3d0d325) cut the stretches by a third. Of the
  top's 30 nets, 11 join a delay chain's last cell to the branch buffer
  that it feeds, 1 to 3 um away, which the strings do not take in. Putting the
  trunk nets' wires back on the routed partition and routing the nets
  round them again left more nets off (trial R42c).
- The trunk repair routes against the pass alone's blockages, since the
  router reads blockages once a session (design review L-39).
- The partition's setup margin fell from +16.9 ps (R40) to +5.1 ps with
  the clock strings; not read further.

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
writes the top's abstract and timing models, and then runs the own checks. Each step runs even when one before it fails, and the
target fails when any of them did. It runs outside CI.

    make handoff RUN=R39

collects the hand-off views of both levels (GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF of each corner, SDC of each mode, the long-life
set-up) into `build/handoff/`, checks each timing model against its
database, and writes `handoff/MANIFEST.rst` with each view's size and
SHA-256.

## RTL freeze

The RTL (`rtl/`) and the memory models (`models/`) were frozen at commit
60d04d9. Commit 2f6cda0 changed the RTL after it, with runs R8 and R9 as
its reasons: a reset register for each unit of the core, the status
counters split into bytes, and every memory clock gated by its enable. A
further RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message.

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
