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

![rsmp_top after the final stage (run R9): the L outline with the notch at the northeast, u_plane0 and u_plane1 over the bus channel, u_plane2 and u_plane3 flipped below it, the top's cells, coefficient and credit memories in the southwest slot, and the north strip](runs/pictures/rsmp_top_final.png)

The documents are in `doc/`: the specification, the interface reference,
the test plan, the integration notes and the design review table. Run
records are in `runs/`.

## Status

The figures below come from the flow of commit fd2c889 with the GDS
placement of commit 241cd70 and the RTL of commit 60d04d9, from the runs
named in the last column, which `runs/index.rst` lists with their records.
Timing is at the SS corner with 5% OCV and the 6% aging derate, 28 ps of
setup and 8 ps of hold uncertainty. The memories have typical-only timing
views, derated by 10%, so every slack through a macro is an estimate.
rsmp_top is a first pass, taken to GDS and through sign-off however dirty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, core | 943 ps at SS, derated | rsmp_plane: setup +17.0 ps, hold +7.7 ps at FF (sign-off); rsmp_top: setup -146.8 ps at SS, hold -206.8 ps (sign-off) | R8, R9 |
| Throughput | at least 3.6 Gpixel/s per ink | 4.238 Gpixel/s (1,200 beats in 1,201 cycles) | bench workload |
| Latency, issue to beat | at most 13 cycles | 12 cycles by construction; bench bound of 23 cycles from the last coefficient word met at 22 | bench |
| Partition size | about 22,000 cells | 22,299 with GATHER_COLUMNS = 2 | R1 |
| Top size, own cells | about 17,000 cells | 19,005 | R1 |
| Data transition at SS | 75 ps | rsmp_plane passes; rsmp_top 595 pins over, worst 496 ps (fails) | R8, R9 |
| Clock transition at SS | 45 ps | rsmp_plane passes at every clock-tree pin (own check); rsmp_top 69 of 7,127 pins over, worst 295.8 ps (fails) | R8, R9 |
| Skew and insertion, across the hierarchy | 100 ps, 595 ps | flat timing of both levels: insertion 413 to 864.5 ps and skew 451.5 ps at SS, from a few registers behind a string of clock repeaters (fails); the top's macros 469.7 to 521.2 ps | R9 |
| SLVT share | at most 32% of cells | rsmp_plane 16.3%, rsmp_top 10.2% of the final cells | R8, R9 |
| Partition utilization | 48% at the start | 47.8% at the floorplan | R3 |
| Plain channels | at most 12 um | 10.368 um | R5, R9 |
| Static IR drop | 0.6% partition, 1.4% top | rsmp_plane 2.08% VDD, 2.78% VSS (fails); rsmp_top 2.93% VDD, 2.77% VSS (fails; sum of the levels 5.02% and 5.55% against 2%) | R8, R9 |
| Clock trunks on their layers | M5-M6 partition, M6-M7 top | rsmp_plane: 7 of 79 trunk nets with short hops off their layers; rsmp_top: 217 of 722, the main trunk clean (fails) | R8, R9 |
| DRC and LVS | clean | rsmp_plane clean; rsmp_top 4 markers of M6.W.3 on the trunk's double-width wire, LVS clean | R8, R9 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | bench |
| Coverage | 90% of lines and branches | passes on both levels, in CI | bench |

What is closed:

- The specification, the interface reference, the design review table and
  the integration notes, and a bit-exact Python reference model with its
  generated cases.
- The full RTL at full size (38 macros), frozen at commit 60d04d9, and a
  self-checking testbench of twelve runs written from the specification,
  which passes at both levels with mutants and coverage (coverage in CI).
- rsmp_plane from synthesis to GDS and hand-off views, with scan chains
  that close at their scan outputs. Its whole sign-off run passes every
  check but IR drop (26 passed, run R8).
- rsmp_top's first full pass (run R9): scan stitching (seven core chains
  and one ring chain, the partitions' chains brought out), the clock tree
  with the designed trunk and the partitions fed early by their inner
  latency, routing on M2 to M7 that the router ends without markers, fill
  and a GDS with the four partitions merged, and a whole sign-off run,
  recorded in runs/signoff.csv. That run ended SIGNOFF FAIL only on pending
  rows written before the top was routed, under which nothing failed any
  more (gate simulation, equivalence, RTL match, structure, placement,
  macros, grid, routing, power, LVS, corners, parasitics): those rows are
  removed, and the remaining misses stand open.
- `make signoff`, which rebuilds both levels, signs them off and runs the
  own checks.

What is open:

- rsmp_top's timing (setup -146.8 ps, hold -206.8 ps), data and clock
  transition, clock trunk layers, IR drop, four DRC markers on the trunk's
  wide wire and the crossing entries; run R9
  gives the causes and the next steps. Repair after global routing is left
  out at the top, since it did not finish.
- rsmp_plane's IR drop: sign-off counts each bank at the kit Liberty's
  placeholder power plus the specified 1.5 mW. With 1.5 mW alone the grid
  passes.
- Clock trunks off their layers on short hops in rsmp_plane.
- Skew and insertion across the hierarchy, clock slew at the top and the
  sum of the two levels' IR drop, which the project's own checks fail;
  the top's scan shift and the SLVT share pass.

Every miss stands in `signoff/pending` with its figure.

The block is not signed off: no level has a `SIGNOFF PASS` yet.

## Building and testing

The project needs the machine's EDA tools on the PATH: `signoff` (the
project's sign-off command), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout, with `FLOW_HOME` pointing at OpenROAD flow
scripts, whose ASAP7 platform the flow reads in place. Python 3.11 with
pytest runs the reference model's tests.

The test command, which CI runs on every landing, is

    bash scripts/ci_checks.sh

It runs the model's tests, holds the generated cases and the long-life
set-up to their generators, checks the locked limits, runs the bench and the
mutants on both levels and the coverage (`signoff run --only
lock,design,bench,mutants,coverage`),
takes `rsmp_plane` through global placement (`make ci-flow`) and detailed placement, runs
`signoff run --early` on both levels and the floorplan and scan check, and
ends with a count of passed and failed checks.

The flow is driven by make, one stage at a time, each saving a database
under `build/LEVEL/`:

    make synth floorplan pdn gpl place LEVEL=rsmp_plane
    make synth LEVEL=rsmp_top

A stage runs again when the content of one of its inputs changes.
`build/` may be a link to a cache folder. The partition goes on through
`make scan cts route final views LEVEL=rsmp_plane`, and `make signoff-plane`
runs its whole sign-off. The top goes the same way once the partition's
views exist (`make final LEVEL=rsmp_top`, then `make signoff-top`).
`make own-checks` runs the project's own checks beside sign-off (clock
slew, trunk layers, scan shift, unknowns after reset, flat timing, and the
utilization, channel, SLVT and IR-sum targets) on whatever has been built.

    make signoff

rebuilds every level from a clean checkout to GDS (the partition with its
views first, then the top with its four copies), runs `signoff run` on
`rsmp_plane` and then on `rsmp_top`, in every mode at every corner, and
then the own checks. Each step runs even when one before it fails, and the
target fails when any of them did. It takes about two hours on eight
cores and runs outside CI.

## RTL freeze

The RTL (`rtl/`) and the memory models (`models/`) are frozen at commit
60d04d9, the last commit that changed them. After it, an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit message.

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
| `runs/` | Table of runs and their records |
