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

![rsmp_top after the final stage (run R18c): the L outline with the notch at the northeast, u_plane0 and u_plane1 over the bus channel, u_plane2 and u_plane3 flipped below it, the top's cells, coefficient and credit memories in the southwest slot, and the north strip](runs/pictures/rsmp_top_final.png)

The documents are in `doc/`: the specification, the interface reference,
the test plan, the integration notes and the design review table. Run
records are in `runs/`.

## Status

The partition, rsmp_plane, is signed off: its whole sign-off run (run R17)
ends `SIGNOFF PASS`. The top, rsmp_top, is not: its latest run (R18c) is
taken to GDS and through a whole sign-off run whose open items are setup
and hold timing and data transitions. That run ended `SIGNOFF FAIL`, with
the clocks, goals and record checks failed only because signoff/pending
and runs/signoff.csv still held run R14's rows and slacks; both were
renewed after it and the run was not repeated. The block as a whole is
therefore not signed off. `make signoff` has not yet run end to end from a clean
checkout: its first attempt (run R19) found a fault in the Makefile, and
its second was stopped while the top's detailed routing of run R18 did not
converge (runs/index.rst).

The figures below come from runs R17 (rsmp_plane, flow of commit 8835731,
RTL of commit 2f6cda0) and R18c (rsmp_top, the tree of R18 from commit
8835731 routed without the crossing-net step, which commit 26ea6a5 took
out of the flow again), which `runs/index.rst` lists with their records;
figures of earlier runs name them. Timing is at the SS corner with 5% OCV
and the 6% aging derate, 28 ps of setup and 8 ps of hold uncertainty. The
memories have typical-only timing views, derated by 10%, so every slack
through a macro is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, core | 943 ps at SS, derated | rsmp_plane: setup +15.8 ps, hold +9.5 ps at FF (sign-off passes); rsmp_top: setup -91.9 ps at SS on 36 endpoints, paths from the setup unit's reset copy that cross the upper partition row twice, and -3.2 ps at scan_out[8]; hold -7.5 ps at SS on one scan input, met at TT and FF | R17, R18c |
| Throughput | at least 3.6 Gpixel/s per ink | 4.238 Gpixel/s (1,200 beats in 1,201 cycles) | bench workload |
| Latency, issue to beat | at most 13 cycles | 12 cycles, checked group by group on a copy of the RTL, 13 on a mutant with one more stage (fails as it must); the sign-off bench holds a port-level bound of 23 cycles from the last coefficient word | CI |
| Partition size | about 22,000 cells | 23,156 with GATHER_COLUMNS = 2, which clamps every group whose x crosses a column boundary within its four rows (111 to 130 of the workload's 4,800 pixels an ink; none in the within_column case) | R17, bench |
| Die area (goal) | at most 75,600 um2 | 75,562 um2 (263.52 x 286.74 um), with the partition in the outline that the goal was derived from (passes) | R18c |
| Data transition at SS | 75 ps | rsmp_plane passes; rsmp_top 349 pins over, worst 478.2 ps, on nets between the north strip and the bus channel (fails) | R17, R18c |
| Clock transition | 45 ps | sign-off at TT: both levels pass; own check at every corner: rsmp_plane worst 42.3 ps at SS (passes); rsmp_top 3 of 7,083 pins over at SS, worst 63.3 ps at the trunk's end (fails); ring_clk's gated branches now pass | R17, R18c |
| Skew and insertion, across the hierarchy | 100 ps, 595 ps | flat timing of both netlists: clk insertion 450.9 to 501.8 ps and skew 50.9 ps at SS (passes; 130.0 ps in R14), 42.4 ps at TT, 42.0 ps at FF; ring_clk skew 113.1 ps at SS (fails; 200.8 ps in R14) | R17, R18c |
| Port-register skew | 47 ps | both levels pass sign-off (84.2 ps at the top in R14) | R17, R18c |
| SLVT share | at most 32% of cells | rsmp_plane 16.9%, rsmp_top 10.6% of the final cells | R17, R18c |
| Partition utilization | 48% at the start | 49.0% at the floorplan in the outline of 78.192 x 120.96 um that the die goal was derived from (the own check allows one point and fails; the two targets cannot both hold with the RTL of commit 2f6cda0) | R17 |
| Plain channels | at most 12 um | 10.368 um | R5, R18c |
| Static IR drop | 0.6% partition, 1.4% top, 2% summed | rsmp_plane 0.434% VDD, 0.463% VSS; rsmp_top 1.30% VDD, 1.27% VSS, with each partition at its own 14.04 mW (sign-off passes both); sum 1.73% on each rail (own check passes) | R17, R18c |
| Power, workload | none stated | rsmp_plane 14.04 mW; rsmp_top 81.46 mW with its four partitions | R17, R18c |
| Clock trunks on their layers | M5-M6 partition, M6-M7 top | rsmp_plane: 12 stretches of up to 1.85 um on M2 and M4 beside its buffers; rsmp_top: 247 stretches on M2 to M5, 32 over 3 um, the longest 21.4 um (fails) | R17, R18c |
| DRC and LVS | clean | both levels pass sign-off's DRC (on its sampled windows) and LVS | R17, R18c |
| Scan shift, unknowns after reset | every chain shifts; no control output unknown | both pass on the final netlists (own checks) | R17, R18c |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; the survivors are named in the test plan | bench |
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
- rsmp_plane, signed off in run R17 in the outline of the die goal: setup
  +15.8 ps, hold +9.5 ps, clock slew 39.4 ps at TT, IR drop 0.46% at 14.04
  mW, DRC and LVS clean.
- The die-area goal (75,562 um2, run R18c).
- The top's clock tree: branches for each partition pin from a block hub,
  a north hub for the north strip, repeaters only on rows and off the
  partitions, every net of the tree typed as a clock from the start so
  that the balancing works on the latencies that the router gives (runs
  R16 and R18), and the slew repair on ring_clk too. The port-register
  skew and the hold misses behind the north hub's delay chains of run R14
  are gone.
- `make signoff`, `make own-checks` and `make handoff` with its manifest
  and the timing-model check, and the own IR check with the memories at
  the specification's powers.

What is open (each stands in `signoff/pending` with its figure):

- rsmp_top's setup: the placer splits the setup unit between the north
  strip and the south, so paths from its reset copy cross the upper
  partition row twice on wires with no cell between their ends. A trial
  with the setup unit fixed in the north strip (run R20) left -11.7 ps at
  the tree stage on paths that cross once, but its global route
  overflowed in the strip and the plain channel.
- rsmp_top's data transitions on the about 110 nets between the north strip
  and the bus channel, which the global router sends round the partitions
  through the plain channel on M3 and M5. Guides of the flow's own straight
  over the partitions on M7 did not route (runs R18 and R18b). A repeater
  column in the plain channel is the next step.
- The trunk's slew at the hub: 63.3 ps at SS at five times the minimum
  width, against 54.7 ps at three times (run R14).
- The ECO stage runs no round, since its detailed routing stalled at 448
  violations on the partition while sign-off found no short (run R11).
- The own checks that fail are listed in `signoff/pending` under keys
  without a colon.
- `make signoff` from a clean checkout.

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
views, so the partition goes first. The `eco` stage repairs the routed
database in time-boxed rounds and routes it again; at present it runs no
round at either level and only measures and passes the database on (see
run R11). `make signoff-plane` and `make signoff-top` run each level's
whole sign-off. `make own-checks` runs the project's own checks beside
sign-off: clock slew at every clock-tree pin at every corner, clock trunk
layers, scan shift through every chain, unknowns after reset, flat timing
of both levels, the utilization, channel, SLVT and IR-sum targets, the
timing models against their databases, and the IR drop with the memories
at the specification's powers.

    make signoff

rebuilds every level from a clean checkout to GDS (the partition with its
views first, then the top with its four copies), runs `signoff run` on
`rsmp_plane` and then on `rsmp_top`, in every mode at every corner, and
then the own checks. Each step runs even when one before it fails, and the
target fails when any of them did. It runs outside CI.

    make handoff RUN=R18c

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
| `handoff/` | Reviewed hand-off views (abstracts, timing models, constraints) and their manifest, written by `make handoff` |
