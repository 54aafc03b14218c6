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

![rsmp_top after the final stage (run R14): the L outline with the notch at the northeast, u_plane0 and u_plane1 over the bus channel, u_plane2 and u_plane3 flipped below it, the top's cells, coefficient and credit memories in the southwest slot, and the north strip](runs/pictures/rsmp_top_final.png)

The documents are in `doc/`: the specification, the interface reference,
the test plan, the integration notes and the design review table. Run
records are in `runs/`.

## Status

The partition, rsmp_plane, is signed off: its whole sign-off run (run R13)
ends `SIGNOFF PASS`. The top, rsmp_top, is not: its latest run (R14) is
taken to GDS and through a whole sign-off run that ends `SIGNOFF OPEN`
with 25 checks passed and timing, clock skew at the port registers, data
transitions and the die-area goal open. The block as a whole is therefore
not signed off.

The figures below come from runs R13 (rsmp_plane, flow of commit 9e698db,
RTL of commit 2f6cda0) and R14 (rsmp_top, flow of commit e3326a7 on R13's
partition), which `runs/index.rst` lists with their records; figures of
earlier runs name them. Timing is at the SS corner with 5% OCV and the 6%
aging derate, 28 ps of setup and 8 ps of hold uncertainty. The memories
have typical-only timing views, derated by 10%, so every slack through a
macro is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, core | 943 ps at SS, derated | rsmp_plane: setup +16.1 ps, hold +10.3 ps (sign-off passes); rsmp_top: setup -45.7 ps at SS (a clock gate's enable from the setup unit's commit synchronizer), hold -46.1 ps at SS and -10.0 ps at TT on scan inputs into the setup unit, met at FF by sign-off | R13, R14 |
| Throughput | at least 3.6 Gpixel/s per ink | 4.238 Gpixel/s (1,200 beats in 1,201 cycles) | bench workload |
| Latency, issue to beat | at most 13 cycles | 12 cycles, checked group by group on a copy of the RTL, 13 on a mutant with one more stage (fails as it must); the sign-off bench holds a port-level bound of 23 cycles from the last coefficient word | CI |
| Partition size | about 22,000 cells | 23,156 with GATHER_COLUMNS = 2, which clamps every group whose x crosses a column boundary within its four rows (111 to 130 of the workload's 4,800 pixels an ink; none in the within_column case) | R13, bench |
| Die area (goal) | at most 75,600 um2 | 76,676 um2 (267.408 x 286.74 um): the partition grew 1.3 um wider at 48% utilization with the gated memory clocks (fails) | R14 |
| Data transition at SS | 75 ps | rsmp_plane passes; rsmp_top 286 pins over, worst 450.5 ps, on nets between the north strip and the bus channel (fails) | R13, R14 |
| Clock transition | 45 ps | sign-off at TT: both levels pass; own check at every corner: rsmp_plane worst 42.0 ps at SS, but one net of two abutting pins has no parasitics to read (fails as unmeasured); rsmp_top 16 of 7,183 pins over at SS, worst 251.2 ps, all on ring_clk's gated branches (fails) | R13, R14 |
| Skew and insertion, across the hierarchy | 100 ps, 595 ps | flat timing of both netlists: clk insertion 462.6 to 592.6 ps at SS (passes), skew 130.0 ps at SS (fails), 71.1 at TT, 42.6 at FF; ring_clk skew 200.8 ps at SS (fails) | R13, R14 |
| Port-register skew | 47 ps | rsmp_plane passes; rsmp_top 84.2 ps at SS at u_reset_ring_core (12 of 523 port registers, fails) | R13, R14 |
| SLVT share | at most 32% of cells | rsmp_plane 16.7%, rsmp_top 10.3% of the final cells | R13, R14 |
| Partition utilization | 48% at the start | 48.2% at the floorplan | R13 |
| Plain channels | at most 12 um | 10.368 um | R5, R14 |
| Static IR drop | 0.6% partition, 1.4% top, 2% summed | rsmp_plane 0.40% VDD, 0.40% VSS; rsmp_top 1.256% VDD, 1.376% VSS, with each partition at its own 14.2 mW (sign-off passes both); sum 1.66% and 1.78% (own check passes); with the memories at the specification's powers 0.97% and 1.08% summed (own check passes) | R13, R14 |
| Power, workload | none stated | rsmp_plane 14.2 mW (52.9 mW before the memory clocks were gated); rsmp_top 82.2 mW with its four partitions | R13, R14 |
| Clock trunks on their layers | M5-M6 partition, M6-M7 top | rsmp_plane: 4 nets with short M4 hops or no wire; rsmp_top: 305 stretches of pin access of up to about 2 um on M2 to M5 (fails) | R13, R14 |
| DRC and LVS | clean | both levels pass sign-off's DRC (on its sampled windows) and LVS; the trunk's wide rule now obeys M6.W.3 | R13, R14 |
| Scan shift, unknowns after reset | every chain shifts; no control output unknown | both pass on the final netlists (own checks) | R13, R14 |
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
- rsmp_plane, signed off in run R13: setup +16.1 ps, hold +10.3 ps, clock
  slew 35.9 ps at TT, IR drop 0.40% at 14.2 mW, DRC and LVS clean, with
  its hand-off views.
- The top's clock tree (runs R10 to R14): branches for each partition pin
  from a block hub, a north hub for the north strip, repeaters only on rows
  and off the partitions, net types that keep the trunk on its layers in
  global routing, and a trunk rule that obeys M6.W.3.
- `make signoff`, `make own-checks` and `make handoff` with its manifest
  and the timing-model check, and the own IR check with the memories at
  the specification's powers.

What is open (each stands in `signoff/pending` with its figure):

- rsmp_top's timing: setup -45.7 ps on a clock gate's enable in u_warp and
  on the setup unit's reset copy; hold at SS and TT on scan inputs into
  the setup unit, behind the north hub's delay cells.
- rsmp_top's data transitions on north-south nets (286 pins): the repeaters
  of nets between the north strip and the bus channel are legalized onto
  the partitions' edges, and resistance-aware layer assignment took the
  worst from 482 to 450 ps only.
- rsmp_top's clock skew: 130.0 ps across the hierarchy at SS in the flat
  timing of both netlists (insertion 462.6 to 592.6 ps, within 595), and
  the port-register skew that sign-off reads (84.2 ps against 47 ps), both
  at registers that the north hub feeds through long delay chains; the
  ring clock's tree (skew 200.8 ps, 251.2 ps of slew on its gated
  branches), which the tree stage's slew repair does not yet cover.
- The die-area goal: the partition's outline follows 48% utilization, and
  the gated memory clocks made it 1.3 um wider; the two targets cannot both
  hold at this RTL without a fixed partition outline.
- The ECO stage runs no round, since its detailed routing stalled at 448
  violations on the partition while sign-off found no short (run R11).
- The own checks that fail are listed in `signoff/pending` under keys
  without a colon.
- `make signoff` has not yet been run end to end from a clean checkout.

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

    make handoff RUN=R14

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
