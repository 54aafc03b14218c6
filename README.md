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

![rsmp_top after the final stage (run R37): the L outline with the notch at the northeast, u_plane0 and u_plane1 over the bus channel with the repeater column between them, u_plane2 and u_plane3 flipped below it, the top's cells, coefficient and credit memories in the southwest slot, and the north strip](runs/pictures/rsmp_top_final.png)

The documents are in `doc/`: the specification, the interface reference,
the test plan, the integration notes and the design review table. Run
records are in `runs/`.

## Status

The clean rebuild R36 (`make signoff` from a clean checkout of commit
76deb44 with an empty build folder, its record in `runs/`: "R36 clean
rebuild, and R37 from the ECO stage") is the first full run with the
trunk nets routed first and the ECO's faster-flavor rule. It signed off
the partition, rsmp_plane, and failed the top, rsmp_top, on one setup
endpoint: the enable of a clock gate at -2.3 ps, where the ECO's setup
repair found no gain. Commit 4583cf1 ends the ECO stage with a step that
takes the cells on the worst failing paths to a faster flavor. Run R37
is `make signoff` at 4583cf1 in a copy of R36's stage folders: make
reran the ECO stages (the partition's gave R36's database again) and the
top's stages after its own. In R37 both levels end `SIGNOFF PASS`, but
flat timing of both levels missed setup by 0.8 ps on a scan input path
into u_plane1, which the top's sign-off read at +7.7 ps through the
partition's view. Commit abb9165 repairs the top's setup to 10 ps in the
ECO stage. Run R38 reran the top's ECO and final stages at abb9165 from
R37's stage folders: the top ends `SIGNOFF PASS` with setup +11.7 ps, and
flat timing passes with +3.3 ps.

The block is not signed off, since three of the project's own checks
fail in R37 and R38: the clock slew at two pins of the top (50.6 ps at SS
against 45 ps, on a branch net that the clock tree stage leaves too
long), the clock-trunk layers (10 stretches in the partition, 272 at the
top), and the partition's starting utilization, which cannot meet 48% in
the outline of the die goal. Scan shift, unknowns after reset, the
timing models and the IR drop at the specified memory powers pass in
R37, and flat timing in R38. No clean rebuild has run at abb9165.

Release 1.3 (commit 24a88c9) signed off both levels on the databases of
run R32, and its hand-off views in `handoff/` are R32's. R32 passes the
clock slew check that R37 and R38 fail, so neither is a release. The commits
since release 1.3 change the partition's scan input budget (ca820e9,
951818b), the ECO stage (8471b84, 4583cf1, abb9165), the routing stage
(56197c4), signoff/pending and the documents.

The figures below come from run R37 (commit 4583cf1: the partition's
stages and the top's up to routing from the clean rebuild R36 at
76deb44), unless a row names another run; the R38 figures come from
commit abb9165 on the same stage folders. CI rows come from the CI run
of the newest commit. Timing is at the SS corner with 5% OCV and the 6%
aging derate, 28 ps of setup and 8 ps of hold uncertainty. The memories
have typical-only timing views, derated by 10%, so every slack through a
macro is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, core | 943 ps at SS, derated | rsmp_plane: setup +12.5 ps, hold +10.1 ps at FF (passes, R37); rsmp_top: setup +11.7 ps at SS, hold +6.7 ps at SS, +14.9 at TT, +8.2 at FF (passes); flat timing of both levels +3.3 ps at SS on scan_in[7] into u_plane3, hold +6.7 ps (passes; -0.8 ps in R37) | R38 |
| Throughput | at least 3.6 Gpixel/s per ink | 4.238 Gpixel/s (1,200 beats in 1,201 cycles) | bench workload |
| Latency, issue to beat | at most 13 cycles | 12 cycles, checked group by group on a copy of the RTL, 13 on a mutant with one more stage (fails as it must); the sign-off bench holds a port-level bound of 23 cycles from the last coefficient word | CI |
| Partition size | about 22,000 cells | 23,156 with GATHER_COLUMNS = 2, which clamps every group whose x crosses a column boundary within its four rows (111 to 130 of the workload's 4,800 pixels an ink; none in the within_column case) | R37, bench |
| Die area (goal) | at most 75,600 um2 | 75,562 um2 (263.52 x 286.74 um), with the partition in the outline that the goal was derived from (passes) | R37 |
| Data transition at SS | 75 ps | rsmp_plane worst 67.7 ps, rsmp_top 74.1 ps (both pass) | R37 |
| Routing | no violation | both levels pass sign-off's check, and the router ends every stage with no marker | R37 |
| Clock transition | 45 ps | sign-off at TT: both levels pass; own check at every clock-tree pin, mode and corner: rsmp_plane worst 42.1 ps; rsmp_top 2 pins over at SS, worst 50.6 ps at clk_split_86/A on the branch net clk_free_8 (fails) | R37 |
| Skew and insertion, across the hierarchy | 100 ps, 595 ps | flat timing of both netlists: clk insertion 481.3 to 545.3 ps and skew 64.0 ps at SS, 44.7 ps at TT, 44.9 ps at FF; ring_clk insertion 320.2 to 350.5 ps and skew 30.3 ps at SS (passes) | R37, R38 |
| Port-register skew | 47 ps | both levels pass sign-off | R37 |
| SLVT share | at most 32% of cells | rsmp_plane 16.9%, rsmp_top 10.8% of the final cells | R37 |
| Partition utilization | 48% at the start | 49.006% at the floorplan in the outline of 78.192 x 120.96 um that the die goal was derived from, 0.53 um2 of cells over the one point that the own check allows (fails); by the top floorplan's formula one site more of partition width adds about 0.17 um to the die width through the notch share, 48 um2 against the goal's 38 um2 of room (not run) | R37 |
| Plain channels | at most 12 um | 10.368 um; the upper channel keeps a 2.16 um column of rows in its middle for repeaters | R37 |
| Static IR drop | 0.6% partition, 1.4% top, 2% summed | rsmp_plane 0.434% VDD, 0.462% VSS; rsmp_top 1.304% VDD, 1.282% VSS, with each partition at its own 14.03 mW (sign-off passes both); sum 1.74% on each rail (own check passes) | R37 |
| Power, workload | none stated | rsmp_plane 14.03 mW; rsmp_top 82.22 mW with its four partitions | R37 |
| Clock trunks on their layers | M5-M6 partition, M6-M7 top | rsmp_plane 10 stretches on 6 nets; rsmp_top 272 stretches on 135 nets, 30 of them over 3 um, longest 23.5 um on M4 (clk_free_8) (fails). Trunk cells moved apart at the clock tree stage left 29 top nets off after the pass alone, against 86 from the same placement, but broke the tree's balance (trial R36d) | R37, R36d |
| DRC and LVS | clean | both levels pass sign-off's DRC (on its sampled windows) and LVS | R37 |
| Scan shift, unknowns after reset | every chain shifts; no control output unknown | both pass on the final netlists (own checks) | R37 |
| Mutants | 26 of 30, 14 of 20 in control | rsmp_plane 28 of 30, rsmp_top 27 of 30, 18 of 20 in control at each level; the survivors are named in the test plan | R37 sign-off, bench |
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
- rsmp_plane, signed off in the clean rebuild R36 and again in R37, in
  the outline of the die goal: setup +12.5 ps, hold +10.1 ps, IR drop
  0.46% at 14.03 mW, DRC and LVS clean. Its scan inputs arrive 80 ps after
  the mean clock arrival at the earliest, so it puts no hold buffers
  behind them.
- rsmp_top, signed off in R37 and R38 (and on run R32's databases,
  release 1.3):
  setup, hold and mode shift at every corner, routing, clocks,
  port-register skew, the die-area goal, IR drop, DRC and LVS. The routing
  stage routes the clock trunk nets first and alone. The ECO rounds hold
  the wide clock nets as blockages of their own shapes while they route,
  repair by rule the pins that extraction finds over the transition limit,
  take the drivers of clock-tree pins over 42 ps to a faster flavor, and
  end by taking the cells of the worst setup paths that remain to a
  faster flavor.
- Flat timing of both levels with skew and insertion across the
  hierarchy (R38), scan shift, unknowns after reset, the timing models and
  the IR drop at the specified memory powers (R37) (own checks).
- `make signoff`, `make own-checks`, and `make handoff` with its manifest
  and the timing-model check.

What is open (the own-check misses stand in `signoff/pending` with their
figures, under keys without a colon):

- The clock-trunk layers: in R37 272 stretches on 135 nets at the top and
  10 on 6 nets in the partition. The trunk nets route first and alone,
  with the layers below blocked between the pins of the short ones, but
  among the clock cells that the balancing piles at the hub the keep-outs
  round neighbouring trunk pins leave lanes open on M2 to M5, which the
  router takes (design review L-35). Moving those cells apart at the
  clock tree stage left a third of the nets off after the pass alone, but
  broke the tree's balance and slew (trial R36d); a move that keeps each
  cell on its nets is the next step.
- The clock slew at two pins of the top, 50.6 ps at SS on clk_free_8,
  which a BUFx12 drives over 56 um (design review L-34). The clock tree
  stage must give that branch a larger buffer or split it.
- A clean rebuild at commit abb9165, which the closure needs: R37 and R38
  start from R36's stage folders.
- The partition's starting utilization, which cannot meet 48% within one
  point in the outline of the die goal.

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
mutants on both levels and the coverage (`signoff run --only
lock,design,bench,mutants,coverage`), takes `rsmp_plane` through global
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

    make handoff RUN=R32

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
