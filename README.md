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

![rsmp_top after the final stage (run R51): the L outline with the notch at the northeast, u_plane0 and u_plane1 over the bus channel with the repeater column between them, u_plane2 and u_plane3 flipped below it, the top's cells, coefficient and credit memories in the southwest slot, and the north strip](runs/pictures/rsmp_top_final.png)

The documents are in `doc/`: the specification, the interface reference,
the test plan, the integration notes and the design review table. Run
records are in `runs/`.

## Status

Run R51 is `make signoff-build` from a clean checkout of commit 2a3853a in
an empty build folder. Its top then failed sign-off's routing check on two
end-of-line markers beside a memory's unused pins, so the clone moved to
c1cfee5, which adds the top's pin clean-up stage, and `make
signoff-build` ran again in the same folder: the content stamps kept the
partition and the top's stages up to routing, whose inputs are the same at
both commits, and ran the top's repair, clean-up, pin clean-up and final
stages. Sign-off of both levels (`--record`), `make handoff-views`, `make
own-checks` and `make -o handoff-views handoff-only RUN=R51` then ran at
c1cfee5 (record in `runs/`). Every figure below is R51's.

- rsmp_plane: `SIGNOFF PASS` (setup +21.8 ps at SS, hold +9.4 ps at FF,
  14.04 mW).
- rsmp_top: `SIGNOFF PASS` under the locked limits, the die-area goal
  among them (setup +37.1 ps at SS, hold +8.6 ps at FF, 82.06 mW, die
  76,305 um2).
- Own checks: seven of eight pass; clock slew passes at every clock-tree
  pin, mode and corner of both levels (top 40.8 ps at SS). The
  clock-trunk layers fail (see below).
- Hand-off read: every port of the partition within its budget; the top's
  read through the models misses the scan budget at scan_out[5]
  (-5.08 ps) and scan_out[8] (-5.05 ps) at SS in mode func, listed in
  `signoff/pending`; every other port of every mode and corner meets its
  budget. Timing models within 3 ps of their databases.

The block is not signed off as a whole while the clock-trunk layers are
open. Release 1.10 is R51's: the hand-off views in `handoff/` come from
R51's databases.

The table below holds run R51's figures. CI rows come from the CI run of the newest commit. Timing is
at the SS corner with 5% OCV and the 6% aging derate, 28 ps of setup and
8 ps of hold uncertainty. The memories have typical-only timing views,
derated by 10%, so every slack through a macro is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, core | 943 ps at SS, derated | rsmp_plane: setup +21.8 ps at SS (u_select.data_base_bank_reg[0] into u_select.row_top_reg[3]), hold +9.4 ps at FF; rsmp_top: setup +37.1 ps at SS (scan_in[7] into u_plane3), hold +17.6 ps at SS, +8.6 ps at FF (u_issue.issue_coord_q_reg[108] into u_issue.issue_coord_q_reg[26]); flat timing of both levels +20.8 ps at SS, hold +8.6 ps at FF (all pass) | R51 |
| Throughput | at least 3.6 Gpixel/s per ink | 4.238 Gpixel/s (1,200 beats in 1,201 cycles); across band changes at full rate 4.238 Gpixel/s for ten bands of 33 output columns (9,900 beats in 9,909 cycles) and 4.239 to 4.241 for bands of 34, 100, 32 and 41 | bench workload, band_end |
| Latency, issue to beat | at most 13 cycles | 12 cycles, checked group by group on a copy of the RTL, 13 on a mutant with one more stage (fails as it must); the sign-off bench holds a port-level bound of 23 cycles from the last coefficient word | CI |
| Partition size | about 22,000 cells | 23,427 with GATHER_COLUMNS = 2, which clamps every group whose x crosses a column boundary within its four rows (111 to 130 of the workload's 4,800 pixels an ink; none in the within_column case) | R51, bench |
| Die area (goal) | at most 76,340 um2 | 76,305 um2 (266.112 x 286.74 um) (passes) | R51 |
| Data transition at SS | 75 ps | rsmp_plane worst 66.4 ps, rsmp_top 70.3 ps at u_warp.u_gate_loop.u_gate/SE (both pass) | R51 |
| Routing | no violation | both levels pass sign-off's check; the top's pin clean-up ends with no router marker | R51 |
| Clock transition | 45 ps | sign-off at TT: rsmp_plane 36.3 ps, rsmp_top 29.2 ps (pass); own check at every clock-tree pin, mode and corner: rsmp_plane worst 40.4 ps at SS, rsmp_top 40.8 ps at clk_split_138/A at SS, 35.6 ps at TT, 34.0 ps at FF (passes) | R51 |
| Skew and insertion, across the hierarchy | 100 ps, 595 ps | flat timing of both netlists: clk insertion 464.1 to 524.1 ps and skew 60.0 ps at SS, 48.9 ps at TT, 48.5 ps at FF; ring_clk insertion 299.0 to 349.4 ps and skew 50.4 ps at SS (passes) | R51 |
| Port-register skew | 47 ps | both levels pass sign-off (top 35.3 ps at SS against 47.15 ps, partition 17.7 ps) | R51 |
| SLVT share | at most 32% of cells | rsmp_plane 15.9%, rsmp_top 8.2% of the final cells | R51 |
| Partition utilization | 48% at the start | 48.6% at the floorplan (cells 2689 um2, macros 1873 um2, core 9392 um2), with the tied pins of each memory sharing a tie cell by eight (passes) | R51 |
| Plain channels | at most 12 um | 10.37 um; the upper channel keeps a 2.16 um column of rows in its middle for repeaters | R51 |
| Static IR drop | 0.6% partition, 1.4% top, 2% summed | rsmp_plane 0.444% VDD, 0.407% VSS; rsmp_top 1.26% VDD, 1.36% VSS, with each partition at its own 14.04 mW (sign-off passes both); sum 1.71% VDD, 1.76% VSS (own check passes) | R51 |
| Power, workload | none stated | rsmp_plane 14.04 mW; rsmp_top 82.06 mW with its four partitions | R51 |
| Clock trunks on their layers | M5-M6 partition, M6-M7 top | rsmp_plane 8 stretches on 7 nets, longest 3.87 um on M4 (clknet_0_read_clk); rsmp_top 38 stretches on 25 nets, most of them 1 to 3 um round the hubs, the longest clk_repeat_44_net with 34.86 um on M4 and 15.64 um on M5 (fails) | R51 |
| DRC and LVS | clean | both levels pass sign-off's DRC (on its sampled windows) and LVS | R51 |
| Scan shift, unknowns after reset | every chain shifts; no control output unknown | scan shift passes through every chain of both final netlists; the unknowns check simulates the top's RTL in Icarus through both resets, with ring register traffic and no swath, coefficient or output traffic, and passes (own checks) | R51 |
| Mutants | 26 of 30, 14 of 20 in control | rsmp_plane 28 of 30, 20 of 20 in control; rsmp_top 27 of 30, 18 of 20 in control; every survivor is explained in the test plan | R51 sign-off |
| Coverage | 90% of lines and branches | rsmp_plane 100% lines, 100% branches; rsmp_top 99.4%, 96.3% | R51 sign-off, CI |
| Timing models | derated, late and early | a late and an early model of each level at SS, TT and FF, every arc within 3 ps of the routed databases (passes) | R51 hand-off |
| Port budgets through the models | every port within its budget | the hand-off constraints read with the models in every mode and corner: rsmp_plane passes; rsmp_top misses at scan_out[5] -5.08 ps and scan_out[8] -5.05 ps at SS in mode func (listed in `signoff/pending`, fails) | R51 hand-off |

What is closed:

- The specification with the insertion budget, the die-area goal and its
  derivation (section 6.1) and the GATHER_COLUMNS clamp counts, the
  interface reference, the design review table with the findings of the
  layout passes and of the ports, the integration notes, and a bit-exact
  Python reference model with its generated cases.
- The RTL at full size (38 macros), changed after its freeze for runs R8
  and R9 (commit 2f6cda0) and for the four faults at the ports (commits
  dfce97f, 79c4afd, 4cf1c42 and 1c0e9d2). The self-checking testbench of
  twelve runs, written from the specification, passes at both levels with
  mutants and coverage, and its cases for the four faults fail on the RTL
  before each mend. One case takes the column count through its wrap at
  16,384.
- rsmp_plane and rsmp_top, each `SIGNOFF PASS` in run R51 under the
  locked limits: setup, hold and mode shift at every corner, routing,
  clocks, port-register skew, IR drop, DRC, LVS and the die-area goal.
  The routing stage routes the clock trunk nets first and alone; the
  clean-up stages route again the nets beside wide clock wires with those
  wires held, and the top's pin clean-up the wire ends beside a memory's
  unused pins; the ECO ends by taking the cells of the worst setup paths
  under 25 ps to a faster flavor.
- The own checks of clock slew, scan shift, unknowns after reset, flat
  timing of both levels with skew and insertion across the hierarchy, the
  utilization, channel, SLVT and IR-sum targets, the timing models against
  their databases, and the IR drop at the specified memory powers (R51).
- `make signoff`, `make own-checks`, and `make handoff` with its manifest,
  the read of the hand-off constraints with the models and the
  timing-model check; release 1.10 from R51.

What is open (each miss stands in `signoff/pending` with its figures; the
project's own checks under a key without a colon):

- The clock-trunk layers: 38 stretches on 25 nets at the top and 8 on 7
  nets in the partition (R51). The count at the top is within the 39 on
  30 of run R44, but the longest, clk_repeat_44_net (34.86 um on M4 and
  15.64 um on M5), is longer than R44's 14.43 um, and the partition's
  count is above R44's 6 on 5. clk_repeat_44_net has its pins under M6
  supply straps, where the trunk guides leave its via stack no room. Among
  the clock cells that stand side by side near the hubs the trunk wires
  that come down to neighbouring pins, the supply straps and the keep-outs
  round neighbouring trunk pins leave lanes open on M2 to M5, which the
  router takes (design review L-35), and detailed routing of the other
  nets routes a few long tree nets again below the trunk layers.
- The hand-off budgets: through the models, R51's top misses the scan
  budget at scan_out[5] (-5.08 ps) and scan_out[8] (-5.05 ps) at SS in
  mode func, while sign-off, whose reference register shares the launch's
  late clock path, passes them.
- The trunk repair routes against the pass alone's blockages, since the
  router reads blockages once a session (design review L-39).
- The loop that walks a net's wire shapes is written out in
  `trunk_layers.tcl`, `wide_nets.tcl` and `flow/rsmp_top/pin_clean.tcl`
  rather than shared; a shared procedure would change the routing stages'
  inputs, and is left for the next full rebuild.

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
(`route_clean.tcl`, which also follows the `eco` stage) together with
every net that comes within the kit's spacing table of a wide clock wire,
routed again with the wide wires held (`wide_nets.tcl`). The `eco` stage repairs the routed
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
at the ports of design review P-1 to P-3 and P-5 (the low mark at the band's last
column, distances from F over the whole count, the column-by-column
hand-over of a coefficient half, and the order and clamp of groups far
from F), each with a bench case that fails before it. A further RTL change needs a reason from a report, a review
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
