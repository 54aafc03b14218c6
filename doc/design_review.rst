.. ---------------------------------------------------------------
.. design_review.rst           Design review findings and fixes
.. ---------------------------------------------------------------

==============================
Frigatebird-RSMP design review
==============================

1 Findings
==========

Before any RTL was written, the design was worked through concrete cases of
ordinary operation, limits and mode changes, and through its area, timing and
power budgets. Each fault that a case could show is listed below with its
severity, the fix now in the Frigatebird-RSMP specification (section numbers
refer to it) and the testbench run or flow check that covers it. Runs are
named as in the Frigatebird-RSMP test plan.

+---------+--------------------------------------+----------+----------------------------------+------------------------+
| Finding | Failing case                         | Severity | Fix                              | Covered by             |
+=========+======================================+==========+==================================+========================+
| DR-1    | A band followed by a gap, or the     | Serious  | One running column count. A      | band_end run, with     |
|         | last band of a job. Its last output  |          | group waits only for columns up  | half_last checked      |
|         | columns wait for source columns      |          | to the band's last column, which |                        |
|         | beyond the band, which never arrive, |          | swath_last marks (4.1).          |                        |
|         | so the block hangs and half_last     |          |                                  |                        |
|         | never appears.                       |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| DR-2    | A vertical offset of +1.5 lines.     | Serious  | A band carries 120 output lines  | seam run, offsets of   |
|         | Output lines 126 and 127 need source |          | between two four-line aprons     | +1.5 and -1.5 lines    |
|         | lines 128 and 129, which belong to   |          | repeated by the host.            | compared with the      |
|         | the next band, so one line is        |          | Displacement is limited to three | model at the seam      |
|         | repeated and one lost at every seam. |          | lines and the y offset to one    |                        |
|         |                                      |          | line, and rows are clamped to    |                        |
|         |                                      |          | the band (1.1, 3.5).             |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| DR-3    | The output register advances on the  | Serious  | half_ready drives only the       | stalls run, random     |
|         | half_ready of the previous cycle.    |          | output register's load enable    | half_ready with stalls |
|         | The beat shown when ready falls is   |          | and the head of a four-beat      | of one to four cycles, |
|         | overwritten and the beat shown when  |          | output queue, which is refilled  | and gpixel_per_s of    |
|         | ready rises is taken twice.          |          | under registered control (2.1).  | the workload run       |
|         | Advancing only every other cycle     |          |                                  |                        |
|         | halves the rate to 2.12 Gpixel/s.    |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| DR-4    | A second COMMIT written 20 ring      | Serious  | A COMMIT while one is pending    | commit run, a second   |
|         | cycles after the first, while the    |          | goes to the held copy and leaves | COMMIT in each ring    |
|         | first is still pending, rewrites the |          | the staging copy alone. STATUS   | cycle of the first     |
|         | staging copy. The core can then load |          | shows the pending and the held   | one's handshake        |
|         | a set made partly of the old and     |          | commit (12).                     |                        |
|         | partly of the new values.            |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| DR-5    | At 0.2% stretch near output column   | Serious  | The window follows the warp's    | window run, with a     |
|         | 6,000 with an offset of +2 columns,  |          | source columns. Offsets saturate | bench assertion that   |
|         | a group reads column 6,016 while     |          | at four columns. The issue test  | no bank read meets an  |
|         | issue waited only for 6,014, so it   |          | and slot reuse cover every       | incomplete or          |
|         | reads a stale slot and no clamp      |          | column that any ink can read     | overwritten slot       |
|         | fires. An offset of -16 columns lets |          | (4.1 to 4.3).                    |                        |
|         | the ingest overwrite a slot that is  |          |                                  |                        |
|         | being read.                          |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| DR-6    | With the bank addresses formed in    | Serious  | The addresses are formed beside  | The latency script, 12 |
|         | stage 4 and registered there, the    |          | the offset add in stage 3 and    | cycles from issue to   |
|         | SRAM samples them a cycle later and  |          | registered at the SRAM pins, so  | beat in every run      |
|         | the output register loads in cycle   |          | stage 4 is the SRAM access alone | (L-10). The port-level |
|         | 13, which leaves no reserve.         |          | (2.1).                           | bound of 23 cycles in  |
|         |                                      |          |                                  | the band_end and       |
|         |                                      |          |                                  | reset_ring runs.       |
|         |                                      |          |                                  | Placed timing of stage |
|         |                                      |          |                                  | 3 (run R3)             |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| DR-7    | With the north ports on the top edge | Serious  | An 8 um strip of top rows along  | Floorplan check in CI, |
|         | of u_plane0 and u_plane1, the clock  |          | the north edge holds the north   | sign-off's electrical  |
|         | pin drove about 124 um of M7 before  |          | ports' registers, the clock and  | check at the top, the  |
|         | its first buffer, about 139 ps of    |          | reset roots, the synchronizers'  | clock slew script      |
|         | transition at SS against 45 ps, and  |          | first stages and the ring        |                        |
|         | every north input missed 75 ps.      |          | station (6.1).                   |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| DR-8    | Over u_plane1 the clock trunk, every | Serious  | Top nets between the north strip | The top's global-route |
|         | north net and the via stacks from M8 |          | and the bus channel, the clock   | overflow report, the   |
|         | to M6 all needed M7, and stacks at   |          | trunk among them, run in the     | trunk layer script on  |
|         | every strap cut each M7 track 44     |          | plain channel between u_plane0   | the routed top         |
|         | times.                               |          | and u_plane1. Via stacks over a  |                        |
|         |                                      |          | partition stand only at chosen   |                        |
|         |                                      |          | positions under the M9 straps    |                        |
|         |                                      |          | (6.4, 7.2).                      |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| DR-9    | With the stock strap offsets a       | Serious  | The M8 pattern over each row of  | Sign-off's grid, lvs   |
|         | mirrored partition puts its VDD      |          | partitions follows that row's    | and ir checks at the   |
|         | straps off the M8 pattern or under   |          | strap positions and nets (9.1).  | top                    |
|         | VSS, so the mirrored row of          |          |                                  |                        |
|         | partitions gets no supply.           |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| DR-10   | The scan budget was set for mode     | Minor    | The scan ports have 35% of the   | signoff run --early at |
|         | shift only, so scan_out had no       |          | period in both modes, in the     | the top in CI          |
|         | output delay in mode func and        |          | top's sign-off limits (10.3).    |                        |
|         | check_setup was not clean.           |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+

2 Further cases
===============

A second reading of the design after these fixes found the four cases in the
following table.

+---------+--------------------------------+----------+------------------------------+----------------+----------------+
| Finding | Failing case                   | Severity | Fix                          | Covered by     | Status         |
+=========+================================+==========+==============================+================+================+
| R2-1    | After a reset with the         | Serious  | LOW covers the groups still  | window run     | Fixed in the   |
|         | coefficients late, or after a  |          | to be issued, bounded by the |                | specification  |
|         | long output stall, no group is |          | backward travel (X0 - 6),    |                |                |
|         | in flight. The ingest can then |          | and is F before a band's     |                |                |
|         | overwrite columns that groups  |          | first coefficients (4.2).    |                |                |
|         | not yet issued still need.     |          |                              |                |                |
+---------+--------------------------------+----------+------------------------------+----------------+----------------+
| R2-2    | The split IR-drop analysis     | Serious  | The top run counts each      | Sign-off's ir  | Built. The     |
|         | could leave out the            |          | partition copy with its own  | check at both  | drop is open   |
|         | partitions' current at the     |          | run's power, which is        | levels, the IR | at both levels |
|         | top, and the drop along the    |          | sign-off's default for a     | sum script     | (runs R8 and   |
|         | partition's straps between the |          | hardened block. The          |                | R9)            |
|         | top's via stacks.              |          | partition run is fed only at |                |                |
|         |                                |          | the top's via-stack          |                |                |
|         |                                |          | positions (9.2).             |                |                |
+---------+--------------------------------+----------+------------------------------+----------------+----------------+
| R2-3    | A commit waiting at the end of | Serious  | A band's first group is held | commit run     | Fixed in the   |
|         | a band is loaded once the band |          | until a pending commit has   |                | specification  |
|         | has left the gather, while the |          | loaded, after the earlier    |                |                |
|         | next band's first groups are   |          | band has left the gather     |                |                |
|         | already issued. Its offsets    |          | (12).                        |                |                |
|         | then change inside that band.  |          |                              |                |                |
+---------+--------------------------------+----------+------------------------------+----------------+----------------+
| R2-4    | A held commit taken only when  | Serious  | The held copy is taken when  | commit run     | Fixed in the   |
|         | the pending one finishes picks |          | the second COMMIT is written |                | specification  |
|         | up shadow writes made in       |          | (12).                        |                |                |
|         | between, so the core can load  |          |                              |                |                |
|         | a mixture of two settings.     |          |                              |                |                |
+---------+--------------------------------+----------+------------------------------+----------------+----------------+

The testbench runs named in both tables pass on the RTL. The layout checks
that they name run with make signoff, and the floorplan check and signoff
run --early run in CI as well.

3 Layout passes
===============

The first layout passes of both levels (runs R8 to R10 in the project's run
records, L-14 to L-42 from runs R14 to R51) showed the faults in the
following table. A section number again
refers to the specification, and a fix without one is in the flow scripts.
The fixes of L-1 to L-8 came after those runs, so the next full run of both
levels is the first that sign-off judges with them.

+---------+--------------------------------------+----------+----------------------------------+------------------------+
| Finding | Failing case                         | Severity | Fix                              | Covered by             |
+=========+======================================+==========+==================================+========================+
| L-1     | In run R9 one branch of ungated      | Serious  | Registers north of the           | Run R10, register      |
|         | registers held both north-strip and  |          | partitions hang on a north hub   | arrival 538.7 to 607.4 |
|         | bus-channel registers. Its nets      |          | beside the root. Repeaters and   | ps and skew 68.7 ps.   |
|         | crossed u_plane0, and each repeater  |          | split copies stand on rows and   | The clock slew and     |
|         | that the slew repair added was       |          | never over a macro.              | flat timing scripts    |
|         | legalized onto the partition's edge  |          |                                  |                        |
|         | beside the last, eleven in a string. |          |                                  |                        |
|         | The latest register arrived at 825.8 |          |                                  |                        |
|         | ps.                                  |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-2     | The four partition clock pins hung   | Serious  | Each partition pin has a branch  | Run R10                |
|         | on one branch and were reached 48 ps |          | of its own from a block hub in   |                        |
|         | apart. The farthest pin, u_plane3's, |          | the bus channel.                 |                        |
|         | set the balancing target of every    |          |                                  |                        |
|         | branch.                              |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-3     | Run R9 missed setup by 146.8 ps at   | Serious  | Each unit takes the reset        | The reset runs at the  |
|         | SS. The synchronized core reset was  |          | through a register of its own,   | new edges. Sign-off's  |
|         | one net from the north strip to      |          | one register after the           | slack check at the top |
|         | every unit, and the status counters  |          | synchronizer, so the ports go    |                        |
|         | had full-width adders (u_reset_core  |          | quiet one edge later (8.1, and   |                        |
|         | to u_setup.clamp_count_q[59]).       |          | interface reference, section     |                        |
|         |                                      |          | 7.1). The counters are split     |                        |
|         |                                      |          | into bytes with a registered     |                        |
|         |                                      |          | carry (12).                      |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-4     | The kit's Liberty charges a memory   | Serious  | Every memory clock is gated by   | Sign-off's power and   |
|         | 1.345 pJ at every edge of each clock |          | its enable through the           | ir checks at both      |
|         | pin, accessed or not. On run R8's    |          | clock-gate wrapper (7.3).        | levels                 |
|         | database under the current limits    |          |                                  |                        |
|         | the memories took 46.7 of the        |          |                                  |                        |
|         | partition's 52.9 mW.                 |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-5     | The partition's IR drop peaked at    | Serious  | Each bank's grid has M5 straps   | Sign-off's ir check at |
|         | the column banks, because the core's |          | of its own at a 1.08 um pitch    | the partition          |
|         | M5 straps cross an 8.4 um wide bank  |          | over the bank.                   |                        |
|         | only once or twice for each net.     |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-6     | Repair after global routing did not  | Serious  | Repair after the clock tree      | Sign-off's electrical  |
|         | finish at the top, so run R9 left it |          | keeps a fifth of the slew limit  | check at both levels   |
|         | out and ended with 595 data pins     |          | in hand. An ECO stage repairs    |                        |
|         | over 75 ps at SS.                    |          | the routed database in rounds.   |                        |
|         |                                      |          | The partition runs them, the top |                        |
|         |                                      |          | none yet (L-13).                 |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-7     | The trunk's wide rule of twice the   | Serious  | Three times the minimum width on | Sign-off's drc check   |
|         | minimum width broke M6.W.3, which    |          | M6 and M7.                       | at the top             |
|         | forbids an even multiple (4 markers  |          |                                  |                        |
|         | in run R9).                          |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-8     | Clock nets made by the flow were     | Serious  | Every net of the clock tree is   | The trunk layer script |
|         | signal nets, so the global router    |          | typed CLOCK.                     | on both routed         |
|         | did not keep them on the trunk       |          |                                  | databases              |
|         | layers. In run R9 the hub's net ran  |          |                                  |                        |
|         | 173 um on M5.                        |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-9     | The timing models are nominal, since | Serious  | None in the model. Flat timing   | The timing-model       |
|         | write_timing_model ignores derates.  |          | of both netlists with extracted  | check, nominal arcs    |
|         | The consumer's constraints derate    |          | parasitics times the paths       | within 3 ps. The flat  |
|         | their clock-to-output arcs as cell   |          | across the partition boundary.   | timing script          |
|         | arcs, but not their setup and hold   |          |                                  |                        |
|         | arcs, which are up to 39.9 ps        |          |                                  |                        |
|         | (setup) and 34.2 ps (hold)           |          |                                  |                        |
|         | optimistic at SS against the level's |          |                                  |                        |
|         | derated timing.                      |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-10    | DR-6 asks for a bench assertion of   | Minor    | tests/latency_check_fails.sh     | The latency script: 12 |
|         | the issue-to-beat latency, but the   |          | compiles the direct check into   | cycles in every run,   |
|         | sign-off bench may not refer to      |          | the bench on a copy of the RTL.  | and a failure on a     |
|         | anything inside the design, and the  |          | The sign-off bench holds the     | copy with one more     |
|         | gate netlists have no issue register |          | port-level bound of 23 cycles    | stage                  |
|         | by that name.                        |          | (test plan, sections 3 and 3.1). |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-11    | With GATHER_COLUMNS = 2 every group  | Minor    | None. The setting was chosen for | The clamp and workload |
|         | whose x crosses a column boundary    |          | size (14.1). A clamped pixel     | runs with the status   |
|         | within its four rows is clamped. The |          | takes the nearest column of the  | counters. The          |
|         | workload case clamps 111, 130, 106   |          | window and is counted in         | within_column case     |
|         | and 130 of 4,800 pixels for inks 0   |          | CLAMP_COUNT (3.5).               | clamps none            |
|         | to 3.                                |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-12    | Three of the 30 mutants and two of   | Minor    | None, since no port can show     | Test plan, section 6,  |
|         | the 20 control mutants survive. Two  |          | them. A SAT proof shows each     | with the proofs        |
|         | in rsmp_prefix_compare change bits   |          | rsmp_prefix_compare survivor     |                        |
|         | that never reach the one output bit  |          | equivalent.                      |                        |
|         | used, and a reset value of           |          |                                  |                        |
|         | close_timer_q is masked by the       |          |                                  |                        |
|         | timer's reload.                      |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-13    | An ECO round on run R9's routed top, | Serious  | The repair after global routing  | Sign-off's slack and   |
|         | with every other cell locked, moved  |          | leaves the ECO stage only a few  | electrical checks at   |
|         | new buffers up to 72 um from where   |          | misses (L-22), and the top runs  | the top                |
|         | the repair had timed them. Setup     |          | up to two rounds on them (L-24,  |                        |
|         | fell to -1,548 ps after one round    |          | L-25) in a time box of 100       |                        |
|         | and stood at -428.0 ps after two.    |          | minutes. Run R29: setup -0.8 ps  |                        |
|         |                                      |          | at SS before the round, +6.9 ps  |                        |
|         |                                      |          | in sign-off after it; run R30:   |                        |
|         |                                      |          | -2.6 ps after one round, the     |                        |
|         |                                      |          | second cut off by the time box;  |                        |
|         |                                      |          | runs R31 and R32: +6.6 and +4.2  |                        |
|         |                                      |          | ps in sign-off.                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-14    | The die-area goal of 75,600 um2 was  | Serious  | The partition keeps the outline  | Run R15 and the clean  |
|         | derived from the partition at 48%    |          | of the goal and starts at 48.8%  | rebuild: rsmp_plane    |
|         | utilization with the frozen RTL      |          | (6.1).                           | signs off in that      |
|         | (78.192 um wide). The gated memory   |          |                                  | outline, and sign-     |
|         | clocks (L-4) added about 850 cells,  |          |                                  | off's goals check at   |
|         | and at 48% the partition grew to     |          |                                  | the top                |
|         | 79.488 um and the die to 76,676 um2  |          |                                  |                        |
|         | (run R14).                           |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-15    | The tree stage made its own nets as  | Serious  | Every net of the tree is typed   | Run R16's tree stage,  |
|         | signal nets, which the parasitic     |          | CLOCK when it is made. On R14's  | the flat timing script |
|         | estimate times at the platform's     |          | tree the estimate then matches   | and sign-off's clocks  |
|         | signal resistance, about three times |          | the routed latencies within 14   | and slack checks       |
|         | the trunk layer's. Run R14 balanced  |          | ps.                              |                        |
|         | its branches on latencies 60 ps too  |          |                                  |                        |
|         | long, so the north hub's delay       |          |                                  |                        |
|         | chains came out 50 to 90 ps late     |          |                                  |                        |
|         | once routed: hold -46.1 ps at SS,    |          |                                  |                        |
|         | port-register skew 84.2 ps, flat     |          |                                  |                        |
|         | skew 130 ps.                         |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-16    | The global router gives the          | Serious  | Guides of the flow's own over    | Sign-off's electrical  |
|         | partitions no M7 capacity, so the    |          | the partitions on M7 did not     | and slack checks at    |
|         | nets between the north strip and the |          | route (runs R18, R18b). The      | the top                |
|         | bus channel go round them through    |          | upper plain channel keeps a      |                        |
|         | the plain channel on M3 and M5,      |          | column of rows 2.16 um wide in   |                        |
|         | about 190 um with no cell between    |          | its middle, and each such net    |                        |
|         | the ends. They reached 450.5 ps of   |          | gets two repeaters there at      |                        |
|         | transition at SS (run R14, 286       |          | placement, scan and tree stages  |                        |
|         | pins).                               |          | (6.1, 6.4). Run R30: no pin over |                        |
|         |                                      |          | (L-22, L-25).                    |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-17    | The slew repair of the tree stage    | Serious  | The repair covers every clock    | The clock slew script  |
|         | covered clk only, which left         |          | port. A chain far from its       |                        |
|         | ring_clk's gated branches at up to   |          | source stands halfway.           |                        |
|         | 251.2 ps at SS (run R14), and the    |          |                                  |                        |
|         | own hubs' nets to far delay chains   |          |                                  |                        |
|         | reached 69 ps.                       |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-18    | The trunk from the root to the hub,  | Minor    | A repeater halfway, in the       | The clock slew script, |
|         | one wire of 143 um at three times    |          | upper channel's column of rows   | sign-off's drc check   |
|         | the minimum width, reached 54.7 ps   |          | (7.2), at three times the        |                        |
|         | of slew at the hub at SS, and 63.3   |          | minimum width. Five times the    |                        |
|         | ps at five times (run R18c).         |          | width had been worse.            |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-19    | u_setup's reset copy stood in the    | Serious  | u_setup's registers, its reset   | Sign-off's slack check |
|         | bus channel while the placer put     |          | copy and the reset synchronizers | at the top             |
|         | most of u_setup's registers and      |          | into clk are fixed in a block of |                        |
|         | their input logic in the north       |          | 16 rows at the top of the bus    |                        |
|         | strip, so its paths to the setup     |          | channel under the upper plain    |                        |
|         | registers in the south crossed the   |          | channel (6.1). Run R27:          |                        |
|         | upper row twice: -91.9 ps at SS (run |          | placement slack -64.6 to +5.2    |                        |
|         | R18c). With the copy in the strip,   |          | ps, and no u_setup path fails.   |                        |
|         | the counters there still took their  |          |                                  |                        |
|         | increments across the row within one |          |                                  |                        |
|         | cycle: -12.6 ps at SS on five paths  |          |                                  |                        |
|         | (run R22).                           |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-20    | ring_clk's pin stood at the west end | Minor    | ring_clk and ring_rst_n stand at | The clock slew script  |
|         | of the strip, and the net from its   |          | the east end of the ring's pins, |                        |
|         | root buffer to the tree below,       |          | nearest the middle of the strip  |                        |
|         | which spreads over the whole strip,  |          | (integration notes, section 5).  |                        |
|         | reached 54.3 ps of slew at SS (run   |          |                                  |                        |
|         | R18c).                               |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-21    | At the top's slew target of 30 ps,   | Serious  | Such a gate's buffer starts at   | The flat timing script |
|         | the tree stage's slew repair gave a  |          | BUFx4 and is sized, and the gate |                        |
|         | clock gate that is fixed with its    |          | is upsized when its own net is   |                        |
|         | unit in the north strip a new buffer |          | over the target. The ring        |                        |
|         | on each pass, 19 in series behind    |          | station's gates and ungated      |                        |
|         | u_ring's staging gate: ring_clk      |          | subtree are balanced with delay  |                        |
|         | insertion up to 654.4 ps and skew    |          | cells (7.2). Run R27: ring_clk   |                        |
|         | 478.7 ps at SS (run R22).            |          | insertion 321.5 to 339.5 ps,     |                        |
|         |                                      |          | skew 18.0 ps at SS.              |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-22    | The routing stage left the top's     | Serious  | Repair after global routing with | Sign-off's electrical  |
|         | repair to the tree stage, and the    |          | incremental routing, 30% slew    | check at the top       |
|         | ECO stage ran no round, so the       |          | margin, up to four slew rounds   |                        |
|         | routed top kept 94 data pins over 75 |          | and 20 ps of setup margin. Runs  |                        |
|         | ps (run R22). Repair after global    |          | R27 and R29: no pin over at      |                        |
|         | routing with every net routed again  |          | global route, 6 and 5 once       |                        |
|         | after each repair moved nets that    |          | routed; the ECO rounds repair    |                        |
|         | had passed: 42 pins once routed (run |          | the rest (L-25). Run R30: no pin |                        |
|         | R24).                                |          | over in sign-off.                |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-23    | The placement stage's buffers on     | Serious  | Buffers whose only load is       | Sign-off's slack check |
|         | nets over the partitions were        |          | another buffer's input within 2  | at the top             |
|         | legalized side by side at a          |          | um are taken out before global   |                        |
|         | partition's edge or in the column,   |          | routing, and the repair buffers  |                        |
|         | each driving the next across a       |          | again (376 in run R28).          |                        |
|         | fraction of a micron. u_plane1's     |          |                                  |                        |
|         | scan output to scan_out[3] passed    |          |                                  |                        |
|         | six, about 120 ps, and missed setup  |          |                                  |                        |
|         | by 15.8 ps at SS in mode func (run   |          |                                  |                        |
|         | R27).                                |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-24    | An ECO round repaired every class    | Serious  | Each repair runs only for a      | Sign-off's routing and |
|         | each time, and hold repair added 603 |          | class that fails, hold is        | slack checks at the    |
|         | buffers where hold was met (run      |          | repaired to 2 ps, and the        | top                    |
|         | R21c).                               |          | changed nets get layers by       |                        |
|         |                                      |          | resistance. Run R29: setup +6.9  |                        |
|         |                                      |          | ps and hold +8.1 ps in sign-off  |                        |
|         |                                      |          | after one round, but 25 spacing  |                        |
|         |                                      |          | markers beside the wide trunk    |                        |
|         |                                      |          | (L-27).                          |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-25    | The ECO round's design repair judges | Serious  | Each round repairs by rule the   | Sign-off's electrical  |
|         | nets on placement estimates: a       |          | pins that extraction finds over  | check at the top       |
|         | scan-enable net from a BUFx16f to a  |          | the limit: far loads go to a new |                        |
|         | clock gate 47 um away stayed at 85.3 |          | buffer halfway on a free site,   |                        |
|         | ps once extracted, and a BUFx2 that  |          | near ones get their driving      |                        |
|         | the round added drove 25 um at 82.4  |          | buffer one size up. A second     |                        |
|         | ps (run R29, 4 pins over 75 ps).     |          | round repairs only so. Run R30b: |                        |
|         |                                      |          | none over after two rounds; run  |                        |
|         |                                      |          | R30: none over after one.        |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-26    | clk's nets that drive no register    | Minor    | Such nets over 60 um are routed  | The clock slew script  |
|         | and run about 70 um on M7 at the     |          | with the trunk's wide rule       |                        |
|         | minimum width reached 51.0 ps at a   |          | (7.2). At 50 um, 43 nets from    |                        |
|         | clock gate and 47.2 ps at a hub      |          | the hub left 885 overflows, and  |                        |
|         | branch's end at SS, both already     |          | ring_clk's root net, wide across |                        |
|         | driven by BUFx16f (run R29).         |          | clk's root, stopped the global   |                        |
|         |                                      |          | router (GRT-0229, run R30a). Run |                        |
|         |                                      |          | R31: 8 nets wide once routed and |                        |
|         |                                      |          | kept by the ECO rounds (L-27);   |                        |
|         |                                      |          | one pin at 45.8 ps at SS, on a   |                        |
|         |                                      |          | 52 um net from a BUFx8 (L-28).   |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-27    | The detailed router kept neither the | Serious  | The routing stage routes the     | Sign-off's routing     |
|         | wide rule's spacing nor the kit's    |          | wide nets with the rule spaced   | check; the clock slew  |
|         | 0.072 um beside a wire wider than    |          | at 0.072 um. The ECO rounds put  | and trunk layer        |
|         | 0.033 um where the rule had been     |          | no strips; while they route,     | scripts                |
|         | spaced at 0.064 um: 25 markers in    |          | each wide net is held as         |                        |
|         | sign-off (run R29), 23 after ECO     |          | blockages of its own shapes,     |                        |
|         | rounds with the rule respaced in the |          | with its wire and pins off the   |                        |
|         | database (run R30b). The strips that |          | net. Run R31: all 93 wide wires  |                        |
|         | run R30's ECO round put beside the   |          | of the routing stage kept,       |                        |
|         | wide wires were themselves within    |          | routing clean in sign-off, the   |                        |
|         | 0.072 um of them: the router cleared |          | stage 40 minutes instead of 68;  |                        |
|         | them only by rerouting the trunk and |          | run R32: routing clean.          |                        |
|         | the wide nets at the minimum width   |          |                                  |                        |
|         | on M3 and M5 (57.5 ps of clock slew  |          |                                  |                        |
|         | at the hub, 463 trunk-layer          |          |                                  |                        |
|         | stretches).                          |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-28    | With the clock nets held as routed,  | Minor    | The ECO rounds measure every     | The clock slew script  |
|         | one clock-tree pin stayed over 45 ps |          | clock-tree pin on their          |                        |
|         | at SS: clk_repeat_27/A at 45.8 ps,   |          | extraction and take the driver   |                        |
|         | at the end of a 52 um net from a     |          | of each pin over 42 ps to the    |                        |
|         | BUFx8 below the 60 um of L-26, and   |          | next faster flavor of the same   |                        |
|         | two more were within 1.5 ps (run     |          | size. Run R32: five drivers to   |                        |
|         | R31).                                |          | SLVT, worst 41.8 ps at SS. The   |                        |
|         |                                      |          | global router's incremental mode |                        |
|         |                                      |          | routes the changed cells' nets   |                        |
|         |                                      |          | again (nine clock nets in R32),  |                        |
|         |                                      |          | which adds to the trunk-layer    |                        |
|         |                                      |          | stretches.                       |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-29    | Flat timing of both levels missed    | Serious  | The partition takes its scan     | The flat timing script |
|         | setup by 19.0 ps at SS on the        |          | inputs' earliest arrival as 80   |                        |
|         | partitions' scan inputs (run R32).   |          | ps after the mean clock arrival  |                        |
|         | The partition put four hold buffers  |          | (10.3), of the 132 ps that the   |                        |
|         | behind each scan input for an        |          | top delivers at FF (run R32).    |                        |
|         | earliest arrival of 0, and the top,  |          | The top's hold check at the      |                        |
|         | which times the partition by its     |          | partition's pins holds the top   |                        |
|         | nominal view, read +4.2 ps on the    |          | to it. Run R34: flat setup +2.4  |                        |
|         | same path.                           |          | ps, hold +8.3 ps at SS.          |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-30    | Short trunk nets between clock cells | Serious  | The routing stage routes the     | The trunk layer script |
|         | that stand side by side are routed   |          | trunk nets first and alone, with |                        |
|         | on M2 to M5 (run R32: 12 in the      |          | the layers below blocked between |                        |
|         | partition, 250 at the top), because  |          | the pins of the short ones, and  |                        |
|         | the detailed router keeps to the     |          | every other net in a session of  |                        |
|         | guides only by cost, in every pass.  |          | its own with their wires in      |                        |
|         |                                      |          | place. Trials R35j and R35g: 6   |                        |
|         |                                      |          | partition nets off (10           |                        |
|         |                                      |          | stretches, R34 13), 86 of 641 at |                        |
|         |                                      |          | the top after the pass alone;    |                        |
|         |                                      |          | run R36: 6 and 135. Not closed.  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-31    | Held as blockages or as special      | Serious  | The trunk nets are not held: the | Trials R35a, R35d and  |
|         | wiring while the other nets route,   |          | other nets route with the trunk  | R35j, sign-off's       |
|         | the trunk nets keep the other nets   |          | nets' wires in place, in a       | routing check          |
|         | at the kit's spacing only, not at    |          | session that reads them from the |                        |
|         | its end-of-line and corner rules,    |          | database (detail_route.tcl).     |                        |
|         | and the router counts none of those  |          | Trial R35j: the partition's      |                        |
|         | markers (trials R35a, R35d: 26 and   |          | routing check passes.            |                        |
|         | 37 in the partition's sign-off). The |          |                                  |                        |
|         | router also reads blockages only     |          |                                  |                        |
|         | when it first reads a session's      |          |                                  |                        |
|         | database, which explains R34b's 775  |          |                                  |                        |
|         | and 6,223 markers.                   |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-32    | The ECO's repair by rule left a      | Serious  | A driver at the top of its size  | Trial R35f, sign-off's |
|         | scan-enable net at 78.1 ps at SS,    |          | ladder goes to a faster flavor   | electrical check       |
|         | with its BUFx16f driver at the       |          | of the same size. Trial R35f:    |                        |
|         | largest size and its far pins within |          | the ECO ended clean in one       |                        |
|         | 20 um of it (run R34); its round's   |          | round; its router's markers are  |                        |
|         | router ended with 103 markers, and   |          | routed again in a session of     |                        |
|         | R35f's with 120, one of which        |          | their own (route_clean.tcl).     |                        |
|         | sign-off found.                      |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-33    | The top missed setup by 2.3 ps at    | Serious  | The ECO stage ends with a step   | Trial R36a, run R37's  |
|         | SS on the enable of                  |          | that takes the cells on the 50   | sign-off               |
|         | u_ingest.u_skid.u_gate_entry1, whose |          | worst failing paths to the next  |                        |
|         | clock arrives 226 ps before the      |          | faster flavor of their size, a   |                        |
|         | launching register's; setup repair   |          | step a pass, and takes back a    |                        |
|         | found no gain in the ECO's second    |          | pass that breaks hold. R36a: 7   |                        |
|         | round (run R36).                     |          | cells, setup +7.4 ps.            |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-34    | Two clock-tree pins of the top reach | Serious  | The tree stage starts each       | Clock slew script,     |
|         | 50.6 ps at SS (clk_split_86/A), on   |          | repair pass and balancing round  | run R39                |
|         | clk_free_8, which a BUFx12 of the    |          | from a new estimate, its fine    |                        |
|         | SLVT flavor drives over 56 um, with  |          | step keeps to the slew target,   |                        |
|         | 23.5 um of its wire off the trunk    |          | and at the top nets over 40 um   |                        |
|         | layers (run R36). Sign-off's check   |          | aim at 26 ps with far chains 0.3 |                        |
|         | at TT passes; the own check reads    |          | of the way from their own hub    |                        |
|         | 47.0 ps there. The tree stage had    |          | (commit 56ef076). R39: worst     |                        |
|         | left clk_free_8 at 41.4 ps on its    |          | 38.4 ps at SS at the top, 39.8   |                        |
|         | estimate (trial R39b).               |          | ps in the partition.             |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-35    | At the top, 163 of the 165 stretches | Serious  | Trial R36d moved every trunk     | Trials R36d, R39c,     |
|         | left off the trunk layers by the     |          | cell apart after the balancing,  | R39d, R41a to R41j,    |
|         | pass alone lie in the keep-out of    |          | and R39c the crowded ones with   | R42b to R42f; runs     |
|         | another net's trunk pin: the         |          | the last balancing after the     | R40, R41 and R43's     |
|         | balancing piles its delay chains and |          | move: both broke the tree (skew  | trunk layer script     |
|         | branch buffers at the hub, where the |          | 112.6 and 197.4 ps). Commit      |                        |
|         | keep-outs meet and leave lanes open  |          | 23600e4 moves the branch buffers |                        |
|         | on M2 to M5 (trial R35i's database). |          | from the hub toward their sinks  |                        |
|         | In R39, 112 of the top's 134         |          | before the tree builder (R40: 56 |                        |
|         | stretches start within 20 um of the  |          | top stretches against R39's      |                        |
|         | hub.                                 |          | 134). Padding the top's clock    |                        |
|         |                                      |          | cells (run R41) broke the top's  |                        |
|         |                                      |          | routing and was reverted. Commit |                        |
|         |                                      |          | 3d0d325 stands each delay chain, |                        |
|         |                                      |          | and each run of clock cells that |                        |
|         |                                      |          | drive one another alone, as a    |                        |
|         |                                      |          | string side by side (R43: 39 top |                        |
|         |                                      |          | stretches on 30 nets, 6 on 5 in  |                        |
|         |                                      |          | the partition). Open.            |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-36    | Flat timing of both levels read the  | Serious  | The top's ECO repairs setup to   | Run R38's flat timing  |
|         | path from scan_in[2] into u_plane1   |          | 10 ps, so that the flavor step   |                        |
|         | at -0.8 ps at SS, which the top's    |          | takes these paths too. R38: top  |                        |
|         | sign-off through the partition's     |          | +11.7 ps, flat timing +3.3 ps.   |                        |
|         | view read at +7.7 ps (run R37).      |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-37    | The partition started at 49.006%,    | Minor    | Neighbouring tied pins of one    | Targets script, trial  |
|         | 0.53 um2 of cells over 48% within    |          | macro share a tie, eight a tie   | R39a, run R39          |
|         | one point: one tie cell a tied pin   |          | (commit 56ef076): 48.8% at the   |                        |
|         | put 512 TIEHIx1 cells (22.4 um2)     |          | start.                           |                        |
|         | against the banks' write-mask pins   |          |                                  |                        |
|         | (run R36).                           |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-38    | Flat timing passes by 0.7 ps on the  | Minor    | None yet; the top's ECO repairs  | Run R39's flat timing  |
|         | path from scan_in[5] into u_plane2,  |          | setup to 10 ps through the       |                        |
|         | which the top's sign-off reads at    |          | views. Not read further.         |                        |
|         | +11.4 ps through the partition's     |          |                                  |                        |
|         | view (run R39), 10.7 ps apart.       |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-39    | The trunk repair runs in the pass    | Minor    | None. In a session of its own    | Trial R42a             |
|         | alone's session, and the router      |          | the same repair left 13 of the   |                        |
|         | reads blockages only at its first    |          | partition's trunk nets off,      |                        |
|         | run in a session, so the repair      |          | against 4. The flow's comment    |                        |
|         | routes against the pass alone's      |          | says what the router does        |                        |
|         | blockages. In run R42's partition a  |          | (commit 3c35a00).                |                        |
|         | repaired net's M2 jog crosses one of |          |                                  |                        |
|         | the repair's own blockages, which    |          |                                  |                        |
|         | the router's check flags as a short  |          |                                  |                        |
|         | in a fresh session (trial R42a).     |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-40    | Flat timing of both levels failed by | Serious  | The top's ECO repairs setup      | Trial R43a, run R44's  |
|         | 10.1 ps at SS on scan_in[4] into     |          | until its extraction reads 25 ps | flat timing            |
|         | u_plane2, which the top's sign-off   |          | (commit 07ad048). R43a: top      |                        |
|         | read at +8.3 ps through the          |          | +30.3 ps, the path +58.5 ps,     |                        |
|         | partition's view (run R43). The      |          | flat timing +5.1 ps on the       |                        |
|         | view's arcs carry no derate, and the |          | partition's own path.            |                        |
|         | gap grew from 8.5 ps (R37) to 18.4   |          |                                  |                        |
|         | ps.                                  |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-41    | Run R49's top failed sign-off's      | Serious  | Route clean finds every other    | Trial R49c, run R51's  |
|         | routing check with 58 spacing        |          | net's shape within the kit's     | routing check          |
|         | markers on M6 and 78 on M7 beside    |          | spacing table of a wide clock    |                        |
|         | clock wires of 0.096 um (a           |          | wire, unroutes those nets and    |                        |
|         | non-default rule), while the router  |          | routes them again with the wide  |                        |
|         | ended with none. The ECO's rounds    |          | wires held as blockages, for up  |                        |
|         | hold those wires as blockages and    |          | to two rounds (commit 46dc825).  |                        |
|         | flagged their neighbours; the final  |          | R49c: 68 pairs, 0 after, and     |                        |
|         | clean-up, without them held, routed  |          | sign-off's routing check passes. |                        |
|         | the neighbours again at 0.064 um.    |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| L-42    | Run R51's top, before its pin        | Serious  | A stage after the clean-up       | Trial R51a, run R51's  |
|         | clean-up, failed sign-off's routing  |          | blocks M4 in front of each       | routing check          |
|         | check on two M4 end-of-line          |          | unused pin that a marker names,  |                        |
|         | keep-outs: a stub of                 |          | by the keep-out's 0.048 um       |                        |
|         | u_merge.u_credit1.read_data[39]      |          | reach, routes the marker's net   |                        |
|         | ended 0.024 um from the memory's     |          | again and removes the blockage   |                        |
|         | unused pins rdata_out[40] and [41].  |          | (commit c1cfee5).                |                        |
|         | The clean-up routed the net again    |          |                                  |                        |
|         | twice the same way.                  |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+

L-13 and L-24 to L-28 are closed by runs R31 and R32: the top passes
sign-off, and the clock slew script passes at both levels. L-29 is closed
by run R34, in which flat timing passes. The clock-trunk layers (L-28's
rerouted nets among them, L-30) stay open. L-31 and L-32 are fixed in
the flow, judged by trials on R34's databases (run R35) and run in full
by the clean rebuild R36. L-33 is fixed by run R37 and L-36 by run R38.
L-34 and L-37 are fixed by the clean rebuild R39, which passes the clock
slew and target scripts. L-35 (and L-30 with it) is open; L-38 is a
margin that R39 passes. L-39 has no fix. L-40 is fixed in the flow, judged
by trial R43a and closed by the clean rebuild R44, in which flat timing
passes. L-41 is fixed in the flow, judged by trial R49c and run in full by
the clean rebuild R51; L-42 is fixed by a stage of the top's flow, judged
by trial R51a and run by R51's second pass.

4 Cases at the ports after the layout
=====================================

A reading of the interface reference against the RTL, with concrete
inputs run on the bench, found faults P-1 to P-3 in the following table,
the hand-off views did not carry what exit criterion 3 asks for (P-4), and
the proof of a surviving mutant found P-5. Each
fault is mended where it occurs, and each failing case is now a bench
case that fails on the RTL before the mend.

+---------+--------------------------------------+----------+----------------------------------+------------------------+
| Finding | Failing case                         | Severity | Fix                              | Covered by             |
+=========+======================================+==========+==================================+========================+
| P-1     | A band of columns 129 to 131 whose   | Serious  | A column's low mark is           | window run, case       |
|         | X0 lies at L + 7, with the output    |          | max(F, min(X0 - 6, L)) once the  | last_column            |
|         | stalled for 1,500 cycles. The low    |          | band's last column is complete   |                        |
|         | mark passed L, so the ingest wrote   |          | (4.2, 4.3).                      |                        |
|         | the next band's column 163 into slot |          |                                  |                        |
|         | 3 while the band still read column   |          |                                  |                        |
|         | 131 through the clamp.               |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| P-2     | A band of 8,592 columns. From X0 = F | Serious  | Distances from F are read from   | window run, case       |
|         | + 8,192 on, the low mark fell back   |          | -512 to 15,871 in the low mark   | long_band              |
|         | to F and the gather clamped every    |          | and the gather, and a band holds |                        |
|         | column to F, whose slot had long     |          | at most 15,360 columns (2.1,     |                        |
|         | been rewritten.                      |          | 4.2).                            |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| P-3     | Ten bands of 33 output columns at    | Serious  | A coefficient half is handed to  | band_end run, cases    |
|         | full rate. Each band's next half     |          | the warp column by column, and a | band_rate and          |
|         | reached the warp only when full, 256 |          | write waits while the warp reads | band_lengths           |
|         | cycles after its first word, so the  |          | the same half (2.2). A band      |                        |
|         | output stopped 222 cycles at each    |          | change costs one cycle.          |                        |
|         | band change (3.53 Gpixel/s per ink). |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| P-4     | The hand-off timing models were      | Minor    | Late and early models per corner | make handoff-only, the |
|         | nominal, up to 39.9 ps optimistic in |          | with the derated delays, and     | timing-model own check |
|         | setup at SS, and the hand-off        |          | port budgets from the clock port |                        |
|         | constraints named internal register  |          | plus the block's mean register   |                        |
|         | pins, which a model does not have.   |          | arrival (integration notes 7).   |                        |
|         | In run R46 ten hold arcs of the top  |          | The scaled SDF gives conditions  |                        |
|         | lay up to 12.97 ps low, since the    |          | without blanks, and the views    |                        |
|         | SDF reader matched no conditional    |          | script stops on an unmatched     |                        |
|         | arc whose condition held blanks.     |          | one.                             |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
| P-5     | A band of 11,786 columns whose       | Serious  | The gather biases the column     | window run, case       |
|         | groups straddle F + 8,192, and bands |          | distance by 512 columns, so its  | long_band, which also  |
|         | across the wrap of the column count. |          | wrap count steps only outside    | crosses the wrap of    |
|         | The gather's offset sum still        |          | the distance range (3.5 of the   | the column count       |
|         | carried a bias of 8,192 columns, so  |          | interface reference).            |                        |
|         | it ordered such a group's pixels and |          |                                  |                        |
|         | tested them against F wrongly.       |          |                                  |                        |
+---------+--------------------------------------+----------+----------------------------------+------------------------+
