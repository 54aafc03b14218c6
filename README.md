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

![rsmp_top after the final stage (run R22): the L outline with the notch at the northeast, u_plane0 and u_plane1 over the bus channel with the repeater column between them, u_plane2 and u_plane3 flipped below it, the top's cells, coefficient and credit memories in the southwest slot, and the north strip](runs/pictures/rsmp_top_final.png)

The documents are in `doc/`: the specification, the interface reference,
the test plan, the integration notes and the design review table. Run
records are in `runs/`.

## Status

`make signoff` ran end to end from a clean checkout of commit 7d912fe with
an empty build folder (run R22, recorded in `runs/r22_clean_rebuild.rst`),
followed by `make handoff-only RUN=R22`. The partition, rsmp_plane, is
signed off: its sign-off run in that rebuild ends `SIGNOFF PASS`, on a
database identical to run R17's. The top, rsmp_top, is not: its sign-off
run in the rebuild has two open checks, setup at SS on five endpoints (by
12.6 ps at worst) and data transitions at SS on 94 pins (worst 200.6 ps),
and failed the record check only because its figures had moved from run
R18c's; they were renewed afterwards. The block as a whole is therefore
not signed off.

The figures below come from run R22 at commit 7d912fe, unless a row names
another run. Timing is at the SS corner with 5% OCV and the 6% aging
derate, 28 ps of setup and 8 ps of hold uncertainty. The memories have
typical-only timing views, derated by 10%, so every slack through a macro
is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, core | 943 ps at SS, derated | rsmp_plane: setup +15.8 ps, hold +9.5 ps at FF (sign-off passes); rsmp_top: setup -12.6 ps at SS on 5 endpoints, paths of u_setup across the upper partition row whose clocks share only the root (-91.9 ps on 36 in R18c); hold +7.1 ps at SS, +15.6 at TT, +8.9 at FF (passes); flat timing of both levels -33.4 ps at SS | R22 |
| Throughput | at least 3.6 Gpixel/s per ink | 4.238 Gpixel/s (1,200 beats in 1,201 cycles) | bench workload |
| Latency, issue to beat | at most 13 cycles | 12 cycles, checked group by group on a copy of the RTL, 13 on a mutant with one more stage (fails as it must); the sign-off bench holds a port-level bound of 23 cycles from the last coefficient word | CI |
| Partition size | about 22,000 cells | 23,156 with GATHER_COLUMNS = 2, which clamps every group whose x crosses a column boundary within its four rows (111 to 130 of the workload's 4,800 pixels an ink; none in the within_column case) | R22, bench |
| Die area (goal) | at most 75,600 um2 | 75,562 um2 (263.52 x 286.74 um), with the partition in the outline that the goal was derived from (passes) | R22 |
| Data transition at SS | 75 ps | rsmp_plane passes; rsmp_top 94 pins over, worst 200.6 ps, on stretches that the router kept on M2 and M3 between the repeater column and the strip or the bus channel, and on long nets in the bus channel (349, worst 478.2 ps, in R18c; fails) | R22 |
| Clock transition | 45 ps | sign-off at TT: both levels pass (rsmp_top 23.3 ps); own check at every clock-tree pin, mode and corner: both levels pass (63.3 ps at the top's trunk end in R18c) | R22 |
| Skew and insertion, across the hierarchy | 100 ps, 595 ps | flat timing of both netlists: clk insertion 469.2 to 522.0 ps and skew 52.8 ps at SS, 42.2 ps at TT, 45.4 ps at FF (passes); ring_clk insertion up to 654.4 ps and skew 478.7 ps at SS, from 19 buffers in series that the tree stage's slew repair put behind the ring station's staging clock gate (fails; 113.1 ps in R18c) | R22 |
| Port-register skew | 47 ps | both levels pass sign-off (rsmp_top clk 18.6 ps at SS) | R22 |
| SLVT share | at most 32% of cells | rsmp_plane 16.9%, rsmp_top 10.3% of the final cells | R22 |
| Partition utilization | 48% at the start | 49.0% at the floorplan in the outline of 78.192 x 120.96 um that the die goal was derived from (the own check allows one point and fails; the two targets cannot both hold with the RTL of commit 2f6cda0) | R22 |
| Plain channels | at most 12 um | 10.368 um; the upper channel keeps a 2.16 um column of rows in its middle for repeaters | R22 |
| Static IR drop | 0.6% partition, 1.4% top, 2% summed | rsmp_plane 0.434% VDD, 0.463% VSS; rsmp_top 1.30% VDD, 1.28% VSS, with each partition at its own 14.04 mW (sign-off passes both); sum 1.74% on each rail (own check passes) | R22 |
| Power, workload | none stated | rsmp_plane 14.04 mW; rsmp_top 81.81 mW with its four partitions | R22 |
| Clock trunks on their layers | M5-M6 partition, M6-M7 top | rsmp_plane: 12 stretches of up to 1.85 um on M2 and M4 beside its buffers; rsmp_top: 264 stretches on M2 to M5, 37 over 3 um, the longest 49.2 um (fails) | R22 |
| DRC and LVS | clean | both levels pass sign-off's DRC (on its sampled windows) and LVS | R22 |
| Scan shift, unknowns after reset | every chain shifts; no control output unknown | both pass on the final netlists (own checks) | R22 |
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
- rsmp_plane, signed off in the clean rebuild R22 (identical to run R17)
  in the outline of the die goal: setup +15.8 ps, hold +9.5 ps, IR drop
  0.46% at 14.04 mW, DRC and LVS clean.
- The die-area goal (75,562 um2), the top's IR drop, clocks, port-register
  skew, hold at every corner, DRC and LVS (run R22).
- The top's clock tree: branches for each partition pin from a block hub,
  a north hub for the north strip, a repeater halfway down the trunk,
  every net of the tree typed as a clock from the start, and the slew
  repair on ring_clk too. The own clock slew check passes at every pin,
  mode and corner of both levels (run R22).
- The repeater column in the upper plain channel, with two repeaters on
  each net between the north strip and the bus channel (runs R21 and
  R21b): the top's data transitions went from 349 pins over 75 ps to 94
  and its setup from -91.9 ps to -12.6 ps.
- `make signoff` from a clean checkout (run R22), `make own-checks`, and
  `make handoff` with its manifest and the timing-model check.

What is open (each stands in `signoff/pending` with its figure):

- rsmp_top's setup: -12.6 ps at SS on five paths between u_setup's own
  registers, which the placer splits between the north strip and the
  south, on clock branches that share only the root. Flat timing of both
  levels reads -33.4 ps.
- rsmp_top's data transitions: 94 pins over 75 ps at SS, worst 200.6 ps,
  on stretches between the repeater column and the ends of the crossing
  nets that the router kept on M2 and M3, and on long nets in the bus
  channel. Three repeaters a net with a wider slew margin (run R23) left
  38 pins but missed setup by 184 ps on the scan ports of the lower
  partitions.
- The ECO stage runs no round. A round on run R21b's routed top (R21c)
  stopped twice on DRT-1231 and ended with 280 routing violations and
  setup at -1,591 ps.
- ring_clk's tree: the tree stage's slew repair put 19 buffers in series
  behind the ring station's staging clock gate, so ring_clk's flat skew is
  478.7 ps and its insertion 654.4 ps at SS (own flat timing check).
- Clock trunk layers (both levels), and the partition's starting
  utilization, which cannot meet 48% within one point in the outline of
  the die goal. These own checks stand in `signoff/pending` under keys
  without a colon.
- In the rebuild, `make own-checks` ran the timing-model check before `make
  handoff-only` had written the top's models, so that check could not run
  and failed. Run alone afterwards on R22's databases and views, it passes
  (every model within 3 ps at SS, TT and FF). `make signoff` now writes
  the top's views before the own checks; that order has not yet run end to
  end.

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
`rsmp_plane` and then on `rsmp_top`, in every mode at every corner,
writes the top's abstract and timing models, and then runs the own checks. Each step runs even when one before it fails, and the
target fails when any of them did. It runs outside CI.

    make handoff RUN=R22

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
