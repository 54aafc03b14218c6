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
| DR-6    | With the bank addresses formed in    | Serious  | The addresses are formed beside  | band_end and reset     |
|         | stage 4 and registered there, the    |          | the offset add in stage 3 and    | runs with the bench's  |
|         | SRAM samples them a cycle later and  |          | registered at the SRAM pins, so  | first-beat bound,      |
|         | the output register loads in cycle   |          | stage 4 is the SRAM access alone | placed timing of stage |
|         | 13, which leaves no reserve.         |          | (2.1).                           | 3 (run record R3)      |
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
| R2-2    | The split IR-drop analysis     | Serious  | The top run counts each      | Sign-off's ir  | Rule in the    |
|         | could leave out the            |          | partition copy with its own  | check at both  | specification, |
|         | partitions' current at the     |          | run's power, which is        | levels, the IR | not built yet. |
|         | top, and the drop along the    |          | sign-off's default for a     | sum script     | The power grid |
|         | partition's straps between the |          | hardened block. The          |                | runs come      |
|         | top's via stacks.              |          | partition run is fed only at |                | later.         |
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

The testbench runs and flow checks named in both tables are not built yet, so
no finding has yet been shown closed by a run.
