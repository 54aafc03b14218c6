.. ---------------------------------------------------------------
.. test_plan.rst               Testbench runs and their checks
.. ---------------------------------------------------------------

==========================
Frigatebird-RSMP test plan
==========================

1 Testbench
===========

The self-checking testbench ``rsmp_tb`` (tb/rsmp_tb.sv) instantiates
``rsmp_top`` once as ``dut`` and works only at its ports, apart from the
latency check of section 3.1, which sign-off never compiles. It is written from
the Frigatebird-RSMP interface reference and the specification, not from the
RTL. clk runs at the period given by ``+period_ns`` (0.943 ns by default),
except for two phases of the reset_core run at 20 ns and 80 ns, and ring_clk at 10 ns,
started at a phase that depends on ``+seed``. Since 10 ns is not a multiple
of the clk period, the phase between the clocks drifts through every value
during a run.

Every input is driven and every output sampled on the falling edge of its
clock. A transfer is recorded when valid and ready are both 1 at the falling
edge before the rising edge that takes it. Since every output of the block
comes from a register, no sample depends on the order of events at a rising
edge.

The test cases are read with ``$readmemh`` from tests/cases/NAME/, in the
format that the reference model writes. For the long_band, band_rate and
band_lengths cases the sixth line of counts.hex is 1, swath.hex holds no
beat, and the testbench makes each swath beat from the model's test byte of
every ink, column and row, because the swath file of the long band would hold
about 9 MB. swath_last is then set on beat 15 of each band's last column
from bands.hex. Three streams run independently of
each other: swath beats, coefficient words and the halftone consumer, each
with its own pattern of gaps or stalls. A host sequence writes the setup
over the ring, opens each band's coefficients as the commit rules allow
(interface reference, section 6.3) and checks the status registers at the
end of each case. Each run ends with ``BENCH PASS`` as its last line only if
every check passed, and prints every failed check with the cycle, the beat,
the band, the output column and the rows concerned.

1.1 Checks made in every run
----------------------------

The checks in the following table run throughout every run, in addition to
the checks of the run itself.

+-------------------------+------------------------------------------------------------+
| Check                   | Holds                                                      |
+=========================+============================================================+
| Beats                   | Every beat that transfers equals the next beat of the      |
|                         | case, all 160 data bits, half_first and half_last. No      |
|                         | beat is missing, repeated or extra                         |
+-------------------------+------------------------------------------------------------+
| Flags                   | half_first is 1 on group 0 of every output column and      |
|                         | half_last on the last beat of each band, as the band       |
|                         | layout gives them, independently of the case file          |
+-------------------------+------------------------------------------------------------+
| Held beat               | While half_valid is 1 and half_ready 0, the next cycle     |
|                         | shows the same beat with half_valid 1                      |
+-------------------------+------------------------------------------------------------+
| Quiet in reset          | swath_ready, coef_ready and half_valid are 0 from the      |
|                         | fourth clk edge after rst_n falls until the third edge     |
|                         | after it rises                                             |
+-------------------------+------------------------------------------------------------+
| Ring words              | Each word leaves ring_out one ring_clk cycle after it      |
|                         | arrives, unchanged except the data word of a read of       |
|                         | station 0x10, and idle words leave while the station is    |
|                         | in reset                                                   |
+-------------------------+------------------------------------------------------------+
| Register reads          | ID, unlisted addresses and OFFSET_X and OFFSET_Y read      |
|                         | the values of a model of the station, with saturation,     |
|                         | and STATUS reads only 0, 1 or 3                            |
+-------------------------+------------------------------------------------------------+
| Ingest window           | Beat 2 of source column c is taken only while c is below   |
|                         | LOW + 32, with LOW = max(F, min(X0 - 6, L)) bounded from   |
|                         | above at the port (section 3)                              |
+-------------------------+------------------------------------------------------------+
| Counters                | CLAMP_COUNT[0..3] and BAND_COUNT equal the case's          |
|                         | status.hex after each case                                 |
+-------------------------+------------------------------------------------------------+
| Watchdog                | Some port or the ring moves at least every 40,000 clk      |
|                         | cycles, and a run ends within 400,000 cycles               |
+-------------------------+------------------------------------------------------------+

2 Runs
======

The runs, with their plus arguments, are listed in the following table. Each
starts from both resets and processes its cases from reset. The design
review findings are those of the Frigatebird-RSMP design review.

+--------------------------+---------------+-----------------------------------------------------+------------+
| Run                      | Cases         | Checks                                              | Covers     |
+==========================+===============+=====================================================+============+
| +test=workload           | workload      | Sustained streaming with half_ready held 1 and no   | DR-3       |
|                          |               | input gaps. Every beat. Prints                      | (rate),    |
|                          |               | ``FIGURE gpixel_per_s`` (4 pixels times beats over  | power      |
|                          |               | cycles and period, from the first beat to the last) |            |
|                          |               | and ``FIGURE cycles``                               |            |
+--------------------------+---------------+-----------------------------------------------------+------------+
| +test=stalls +seed=1     | workload      | Random half_ready with stalls of one to four cycles | DR-3       |
| and +seed=2              |               | and of 10 to 300 cycles, random gaps on swath_valid |            |
|                          |               | and coef_valid. No beat lost, repeated or           |            |
|                          |               | reordered, and the held beat stays on the port      |            |
+--------------------------+---------------+-----------------------------------------------------+------------+
| +test=band_end           | band_end,     | A gap of 50 to 200 cycles between bands, each       | DR-1,      |
|                          | band_rate,    | band's inputs only after the earlier band's last    | DR-6,      |
|                          | band_lengths  | beat, so each band ends with no successor.          | rate at    |
|                          |               | half_last on each band's last beat. First-beat      | band       |
|                          |               | bound and one beat a cycle for each band (section   | changes    |
|                          |               | 3). Then, after a core reset, bands of 33 output    |            |
|                          |               | columns and then of 34, 100, 32 and 41, every input |            |
|                          |               | at full rate. Every beat, and at least 3.6 Gpixel/s |            |
|                          |               | per ink over each case and each run of bands of one |            |
|                          |               | length (section 2.1)                                |            |
+--------------------------+---------------+-----------------------------------------------------+------------+
| +test=seam               | seam          | Two bands with y offsets of +1.5 and -1.5 lines.    | DR-2       |
|                          |               | Every beat, and rows 0 to 3 and 116 to 119 of every |            |
|                          |               | column counted on their own                         |            |
+--------------------------+---------------+-----------------------------------------------------+------------+
| +test=window             | window,       | 250 columns with 0.2% stretch and offsets of -4, +4 | DR-5,      |
|                          | last_column,  | and a saturated +16 columns. Swath first, until the | column L,  |
|                          | long_band     | ingest stops at 32 columns, coefficients 600 cycles | long bands |
|                          |               | later, a 3,000-cycle half_ready stall with the      |            |
|                          |               | swath offered throughout, then a starved ingest.    |            |
|                          |               | Every pixel, and the ingest window check. Then,     |            |
|                          |               | after a core reset, bands whose X0 lies seven       |            |
|                          |               | columns past their last column, with an output      |            |
|                          |               | stall in each band, and after another a band of     |            |
|                          |               | 11,786 source columns and bands across the wrap of  |            |
|                          |               | the column count. Every beat (section 2.1)          |            |
+--------------------------+---------------+-----------------------------------------------------+------------+
| +test=clamp              | clamp,        | Groups wider than the window, rows and columns at   | clamp      |
|                          | scatter,      | the band edges, and groups whose rows span three    | rules,     |
|                          | within_column | row words (y rising four lines a row over one       | gather     |
|                          |               | segment), so that a first row is limited to row 15  |            |
|                          |               | of the window, and two columns that cross L at half |            |
|                          |               | a column a row, so that for every ink one group has |            |
|                          |               | only its first pixel, and one only its last, two    |            |
|                          |               | columns before L while another pixel reaches L.     |            |
|                          |               | Every beat and non-zero clamp counts. Then, after a |            |
|                          |               | core reset, six bands of random cubic segments on   |            |
|                          |               | both axes with random offsets per band, some at the |            |
|                          |               | bit boundaries of the sums and some beyond the      |            |
|                          |               | range. Groups cross the band's first column at      |            |
|                          |               | every slope, some over bands of three columns, and  |            |
|                          |               | turn inside a group on either axis. Every beat and  |            |
|                          |               | the clamp counts. Last, after a core reset, a band  |            |
|                          |               | whose x bows inside one source column, with         |            |
|                          |               | CLAMP_COUNT 0 for every ink                         |            |
+--------------------------+---------------+-----------------------------------------------------+------------+
| +test=commit             | commit,       | Band 0 held by an output stall while its successor's| DR-4       |
|                          | short         | set is committed (STATUS 1), a shadow is changed    |            |
|                          |               | and restored, and a second COMMIT goes to the held  |            |
|                          |               | copy (STATUS 3). Each band uses its own set. Then,  |            |
|                          |               | with the core idle, a second COMMIT 2 to 10 ring    |            |
|                          |               | cycles after the first, the first set differing in  |            |
|                          |               | OFFSET_X[0], and the short case must use the second |            |
+--------------------------+---------------+-----------------------------------------------------+------------+
| +test=ring               | short         | ID, STATUS, unlisted addresses, writes to read-only |            |
|                          |               | registers, saturation of every offset, packets for  |            |
|                          |               | other stations, a header after a header, stray data |            |
|                          |               | words, 400 random items against the station model,  |            |
|                          |               | then the short case under ring traffic              |            |
+--------------------------+---------------+-----------------------------------------------------+------------+
| +test=reset_core         | clamp,        | Counters and STATUS cleared after an idle core      | resets     |
|                          | band_end,     | reset, shadows kept. Two COMMITs written while the  |            |
|                          | workload,     | ring side sees the core in reset are dropped, so    |            |
|                          | short         | STATUS reads 0 in the reset and after it, and the   |            |
|                          |               | band_end case runs on the cleared setup with no     |            |
|                          |               | commit. Core reset in mid-traffic, from a random    |            |
|                          |               | start and at 15 points of a commit handshake (0 to  |            |
|                          |               | 70 clk cycles). A swath beat offered through each   |            |
|                          |               | reset is taken within 16 cycles of the release, and |            |
|                          |               | the short case runs clean after each reset. With    |            |
|                          |               | clk at 20 ns and at 80 ns, a core reset of four     |            |
|                          |               | cycles and one of a single clk edge, shorter than   |            |
|                          |               | the gather pipeline, in full-rate traffic. No beat  |            |
|                          |               | leaves from the reset until new traffic is fed, and |            |
|                          |               | the short case then runs clean at the normal clk    |            |
+--------------------------+---------------+-----------------------------------------------------+------------+
| +test=reset_ring         | workload,     | Ring reset in mid-traffic while the core goes on.   | resets,    |
|                          | short         | Words in reset dropped, the first two after the     | DR-6       |
|                          |               | release dropped and the third taken. Shadows and    |            |
|                          |               | STATUS cleared. Ring reset from a random start and  |            |
|                          |               | at each of 10 ring cycles of a commit handshake,    |            |
|                          |               | each followed by a new commit and the short case    |            |
+--------------------------+---------------+-----------------------------------------------------+------------+
| +test=reset_both +seed=3 | workload,     | Both resets from three random starts, together,     | resets     |
|                          | short         | core first and ring first, and at 11 points of a    |            |
|                          |               | commit handshake. A coefficient word offered        |            |
|                          |               | through each reset is taken within 16 cycles of the |            |
|                          |               | release, and the short case runs clean              |            |
+--------------------------+---------------+-----------------------------------------------------+------------+

Every reset in the reset runs is held for exactly its minimum length of
80 ns, which is 85 clk cycles at 0.943 ns, four at 20 ns, one edge at 80
ns and 8 ring_clk cycles, except the core reset that takes the two
COMMITs. That one lasts about 0.36 us, for the ring writes and STATUS
reads made inside it. The resets at 20 ns and 80 ns are the only ones
shorter than the gather pipeline, which the minimum of 80 ns allows only
with clk slower than 8 ns. Only such a reset shows a partition that misses
the reset, because a longer one drains the pipeline while the output merge
is still in reset. The reset of a single edge shows a valid register of
the pipeline that does not clear at that edge, which the four-cycle reset
drains before the merge leaves reset. The short case has a
non-zero setup, so after a core reset its coefficients (or, in reset_both,
its swath) wait for the commit of that setup, and the other stream is
offered from inside the reset.

With GATHER_COLUMNS = 2 a pixel is clamped whenever the x of its group,
after the ink's offset, crosses a column boundary within the four rows. The
workload case gives CLAMP_COUNT 111, 130, 106 and 130 for inks 0 to 3, of
4,800 pixels each, and the within_column case, whose x bows by up to 0.56
of a column inside one source column with offsets of whole columns, gives 0
for every ink.

2.1 Band limits and band changes
--------------------------------

Four cases drive the limits of a band in the interface reference (sections
3.1, 3.4, 3.5 and 4.2) and the rate of requirement 5 across band changes.
In each of them x is constant down every output column, y of row r is
r + 4.5 and every offset is 0.

The last_column case, in the window run, holds four bands. Band 0 spans
source columns 0 to 6, and its X0 reaches L + 7 at output column 3. Band 2
spans columns 129 to 131 with X0 at L + 7 (138) in all six of its output
columns, so every pixel of both bands is clamped to column L. Bands 1 and 3
have X0 rising four columns a column from F + 7 and F + 6. Both streams are
offered every cycle, and half_ready is held 0 for 1,500 cycles once the
first 60 beats of each band have transferred. During the stall the ingest
runs as far ahead as LOW lets it, into the next band, while the stalled
groups still read column L. Every beat must equal the model, which reads
the band's own column L, and the ingest window check holds LOW to
max(F, min(X0 - 6, L)).

The long_band case, also in the window run, starts with one band of 11,786
source columns (F = 0, L = 11,785) whose output column k has X0 = 4k and x
rising 0.1 column a row, so X0 passes F + 8,192 at output column 2,048 and
the groups of output columns 2,045 to 2,047 straddle that column. A band
of eight columns follows, whose F (11,786) has bits 9 to 11 and 13 set and
whose first columns lie before F. Two bands then take the source column
count through its wrap at 16,384. Band 2 spans columns 11,794 to 16,384, so
its L is column 0 of the count, and its X0 rises four columns a column and
then one a column from 16,369 to L + 8, with x rising 0.1 column a row and
its fraction at row 0 moved from column to column. From X0 = 16,372 to
16,383 x crosses the wrap inside the column, in eight columns inside one
group (split 1 to 3, 2 to 2 and 3 to 1 pixels), and 7,183 reads are
clamped at L after the wrap. Band 3 starts at count 1 with X0 at 16,383,
two columns before F and before the wrap. Bands 2 and 3 carry x offsets of
0, +80, -72 and +256 sixty-fourths of a column, which take x + OFFSET_X
across 2^20 in both directions. Every stream runs at full rate with
half_ready held 1. Every beat of the 4,123 output columns must equal the
model, in which the distance of a column from F is read from -512 to
15,871.

The band_rate case, in the band_end run, holds ten bands of 33 output
columns, so that each band's coefficients end in a half that holds one
column. The band_lengths case holds three bands of 34 output columns, two
of 100, three of 32 and three of 41. Each band has three source columns
more than output columns, and X0 rises one column a column from F + 1. The
swath runs 24 columns ahead before the first coefficient word is offered,
and from then on both streams are offered every cycle with half_ready held
1. Every beat must equal the model, and the rate, four pixels times the
beats over the cycles and the period from the first beat to the last, must
be at least 3.6 Gpixel/s per ink over each case and over each run of bands
of one length.

3 Bounds
========

The bounds that the checks apply are derived from the interface reference
and the specification as given in the following table.

+--------------------------+----------+----------------------------------------------------+
| Bound                    | Value    | Derivation                                         |
+==========================+==========+====================================================+
| Reset reaches the ports  | 4 clk,   | Two synchronizer stages, the unit's reset register |
|                          | 3 ring   | (core only), then the synchronous clear of the     |
|                          | edges    | port register                                      |
+--------------------------+----------+----------------------------------------------------+
| Quiet after the release  | 3 clk,   | Interface reference, sections 7.1 and 7.2          |
|                          | 2 ring   |                                                    |
|                          | edges    |                                                    |
+--------------------------+----------+----------------------------------------------------+
| Ready after the release  | 16       | Generous bound for an empty ingest and buffer      |
|                          | cycles   |                                                    |
+--------------------------+----------+----------------------------------------------------+
| First beat of a band     | 23       | 13 cycles from issue to beat, and 10 for the last  |
|                          | cycles   | coefficient word to reach the issue register: pin  |
|                          |          | register, skid buffer, buffer write, half complete,|
|                          |          | two reads of the single-port buffer, read          |
|                          |          | register, warp load, first step, issue register    |
+--------------------------+----------+----------------------------------------------------+
| Beats of a band          | 1 cycle  | One group issues each cycle while its conditions   |
|                          | apart    | hold, and 32 credits cover the 18 needed at full   |
|                          |          | rate                                               |
+--------------------------+----------+----------------------------------------------------+
| Ingest window            | 48       | LOW is taken for the output column 48 groups past  |
|                          | groups   | the beats received, more than the 32 credits, the  |
|                          |          | output queue and the output register hold. Beats 0 |
|                          |          | and 1 of a column may wait in the skid buffer      |
+--------------------------+----------+----------------------------------------------------+
| Status mirror            | 3 us     | The mirror follows the core within 1 us            |
+--------------------------+----------+----------------------------------------------------+

The first-beat and one-beat-a-cycle bounds apply to each band that fits the
window whole. Its swath is taken first, and 30 cycles later its
coefficients follow at one word a cycle with half_ready held 1, so every
input of every group is present when the group can issue. The bounds are
checked on every band of the band_end run and on the short case after each
ring reset. The RTL holds no assertion of the 13-cycle limit, since the
gate simulations start from random states. The latency from issue to beat
itself is checked as described in section 3.1.

3.1 Issue-to-beat latency
-------------------------

The issue register cannot be seen at the ports, so this check reads
``dut.u_issue.issue_valid_q``. The sign-off bench rules forbid any reference
into ``dut``, and the flat netlists of the gate simulations and of the
mutants have no such name. The check is therefore compiled only when
``RSMP_ISSUE_PROBE`` is defined, which only tests/latency_check_fails.sh
does, on a copy of the RTL. Sign-off builds the bench without it.

Each clk sample that shows the issue register loaded records a group, and
each beat that transfers takes the oldest group, since beats leave in issue
order. The latency is the number of cycles from the sample that shows the
group in the issue register to the sample in which its beat transfers. That
count equals the specification's, from the issue register in cycle 0 to the
output register in cycle 12. A group is judged only if neither reset was
asserted at its issue and no beat was held on the port from the last time
that no group was in flight until its own beat, so that no queued beat can
delay it. The record is cleared while the core reset is asserted. The check
fails on a latency other than the 12 cycles of the specification's cycle
table, so a stage added within the reserve of one cycle also fails and the
table must be changed with it. The limit of 13 cycles is printed beside it.

The script runs every run of the bench on the RTL with the check and then
the workload run on a copy whose pixel returns reach the merge one register
later. It passes only if every run passes on the RTL and the copy fails
with a latency of 13 cycles. The groups judged in each run are given in
the following table. In the stalls runs every group meets back-pressure,
so those runs judge none and say so.

+--------------------------+--------------+----------+
| Run                      | Groups       | Latency  |
|                          | judged       | (cycles) |
+==========================+==============+==========+
| +test=workload           | 1,200        | 12       |
+--------------------------+--------------+----------+
| +test=stalls +seed=1     | 0 of 1,200   |          |
+--------------------------+--------------+----------+
| +test=stalls +seed=2     | 0 of 1,200   |          |
+--------------------------+--------------+----------+
| +test=band_end           | 450          | 12       |
+--------------------------+--------------+----------+
| +test=seam               | 13 of 360    | 12       |
+--------------------------+--------------+----------+
| +test=window             | 264 of 7,500 | 12       |
+--------------------------+--------------+----------+
| +test=clamp              | 23 of 1,590  | 12       |
+--------------------------+--------------+----------+
| +test=commit             | 1,741        | 12       |
+--------------------------+--------------+----------+
| +test=ring               | 180          | 12       |
+--------------------------+--------------+----------+
| +test=reset_core         | 4,088        | 12       |
+--------------------------+--------------+----------+
| +test=reset_ring         | 1,811        | 12       |
+--------------------------+--------------+----------+
| +test=reset_both +seed=3 | 2,520        | 12       |
+--------------------------+--------------+----------+

4 Run times
===========

The runs take the times below on the RTL in Verilator, in the bench check of
``signoff run --only lock,design,bench,coverage,mutants`` at commit 4a8ca70
on a loaded machine. The window run holds most of the cycles, because the
long_band case takes the column count through its wrap.

+--------------------------+----------+------------+
| Run                      | Time (s) | clk cycles |
+==========================+==========+============+
| +test=workload           | 0.023    | 2,411      |
+--------------------------+----------+------------+
| +test=stalls +seed=1     | 0.057    | 4,850      |
+--------------------------+----------+------------+
| +test=stalls +seed=2     | 0.060    | 5,605      |
+--------------------------+----------+------------+
| +test=band_end           | 0.630    | 30,460     |
+--------------------------+----------+------------+
| +test=seam               | 0.022    | 1,679      |
+--------------------------+----------+------------+
| +test=window             | 2.956    | 298,275    |
+--------------------------+----------+------------+
| +test=clamp              | 0.118    | 8,519      |
+--------------------------+----------+------------+
| +test=commit             | 0.151    | 15,338     |
+--------------------------+----------+------------+
| +test=ring               | 0.117    | 15,550     |
+--------------------------+----------+------------+
| +test=reset_core         | 0.333    | 29,743     |
+--------------------------+----------+------------+
| +test=reset_ring         | 0.313    | 32,390     |
+--------------------------+----------+------------+
| +test=reset_both +seed=3 | 0.340    | 31,354     |
+--------------------------+----------+------------+
| Total                    | 5.120    | 476,174    |
+--------------------------+----------+------------+

5 Checks not made
=================

The bench does not check the items below. Those that sign-off or a project
script covers are named.

* The partition alone. It is tested where it stands, through dut.u_plane0,
  and all four copies carry the same checks at the top's ports.
* Scan shift through the chains (project script) and mode shift in
  general. scan_en is held at 0.
* Unknown values after reset (four-state project script). Verilator is
  two-state.
* The issue-to-beat latency in the sign-off runs, on RTL, netlists and
  mutants. There the bench bounds it only from the last coefficient word,
  and the direct check of section 3.1 runs in the project's script alone.
* A bank read on an incomplete or overwritten slot as such. It shows only
  through the pixel data, which is unique per ink, column and row, and
  through the ingest window bound at the port.
* Bands longer than the 11,786 source columns of the long_band case, up to
  the 15,360 that the interface reference, section 3.4, allows. Each
  further column costs 16 cycles.
* CLAMP_COUNT saturating at 0xFFFF and BAND_COUNT wrapping. The long_band
  case leaves inks 1 and 2 about 2,430 clamps short of saturation, and the
  branches that only saturation reaches are given in section 7.
* Warps outside the limits of the interface reference, section 3.4, beyond
  the clamp case. The block must not hang there, and this is not exercised.
* The value read from COMMIT, which the register map does not give.
* Words arriving at the first two ring_clk edges after ring_rst_n falls,
  which the synchronizer may still pass.
* Metastability. The simulation resolves every crossing at once, and only
  the drift of the clock phase varies the order of events.
* GATHER_COLUMNS other than 2, which is never overridden.
* The budget findings DR-7 to DR-10, which the floorplan check, sign-off and
  the project's layout scripts cover.

6 Mutants
=========

Sign-off draws 30 mutants over all modules and 20 more in its control
group. With this bench ``signoff run signoff/rsmp_top.toml --only
lock,design,bench,mutants`` catches 27 of the 30 and 18 of the 20. The
command did not try the survivors for equivalence, since the design is too
large for that analysis. None of the survivors can change a port, for the
reasons below, and all stay listed as survivors. They are given in the
following table, with the RTL lines of that run. Mutants 103 and 105 belong
to the control group.

+--------+-------------------------------+---------------------------+--------------------------------------------+
| Mutant | Place                         | Change                    | Why no run fails                           |
+========+===============================+===========================+============================================+
| 0      | rtl/rsmp_issue.sv:162,        | Reset value 4 instead     | The timer runs out three cycles after the  |
|        | u_issue.close_timer_q         | of 0                      | reset and loads low_mark with F. Both are  |
|        |                               |                           | still 0 from the reset then, since no      |
|        |                               |                           | group can issue that soon. Equivalent      |
+--------+-------------------------------+---------------------------+--------------------------------------------+
| 1      | rtl/rsmp_prefix_compare.sv:30,| propagate_1[4] stuck at 0 | Only bit 19 of the carry tree is used, and |
|        | u_plane0.u_address.           |                           | it combines bits 4 and 3 through           |
|        | g_column[3].u_offset_carry    |                           | propagate_1[5] and the span of bits 3 to   |
|        |                               |                           | 0, never through propagate_1[4]. A Yosys   |
|        |                               |                           | SAT proof of the 20-bit compare against    |
|        |                               |                           | its mutant finds no difference. Equivalent |
+--------+-------------------------------+---------------------------+--------------------------------------------+
| 28     | rtl/rsmp_prefix_compare.sv:36,| Bit 3 of the first        | Bit 3 of propagate_3 << 8 is always 0, so  |
|        | u_plane2.u_address.g_first[2].| operand of propagate_3 &  | the AND gives 0 either way. Same proof.    |
|        | g_second[3].g_pair.           | (propagate_3 << 8) stuck  | Equivalent                                 |
|        | u_coord_order                 | at 1                      |                                            |
+--------+-------------------------------+---------------------------+--------------------------------------------+
| 103    | rtl/rsmp_issue.sv:116,        | Reset value 8 instead of  | The setup gate needs two more quiet cycles |
|        | u_issue.quiet_q               | 10                        | after a core reset. A commit reaches the   |
|        |                               |                           | gate that early only if the ring side sees |
|        |                               |                           | the release first, which needs a clk many  |
|        |                               |                           | times slower than 0.943 ns. The load then  |
|        |                               |                           | comes at most two cycles later with the    |
|        |                               |                           | same setup, and the interface reference    |
|        |                               |                           | does not fix that cycle                    |
+--------+-------------------------------+---------------------------+--------------------------------------------+
| 105    | rtl/rsmp_coef_buffer.sv:130,  | chip_enable_q[0] stuck    | Half 0 is read in every cycle at the       |
|        | u_coef.chip_enable_q[0]       | at 1                      | address of its last access. Its read data  |
|        |                               |                           | are used only in the cycle after a read    |
|        |                               |                           | access, which reads the same word either   |
|        |                               |                           | way, so only the macro's power changes.    |
|        |                               |                           | Sign-off sets such a mutant aside when its |
|        |                               |                           | analysis can finish                        |
+--------+-------------------------------+---------------------------+--------------------------------------------+

At the partition, ``signoff run signoff/rsmp_plane.toml --only
design,bench,coverage,mutants`` catches 28 of its own 30 mutants and all
20 of its control group. Mutants 93 and 112 hold u_address.rst_n at 1 for
the valid_read and valid_horizontal registers, and the reset_core run
catches both with its reset of a single edge at 80 ns. The two survivors,
20 in the pairwise column tests and 30 in the column clamp, are given in
the following table. The clamp case holds a group for each ink in which
only pixel 0, and one in which only pixel 3, lies two columns before L, so
the same mutant as 30 on either of those pixels fails the clamp run on
CLAMP_COUNT.

+--------+---------------------------------+---------------------------+------------------------------------------+
| Mutant | Place                           | Change                    | Why no run fails                         |
+========+=================================+===========================+==========================================+
| 20     | rtl/rsmp_gather_address.sv:329, | Bit 4 of test_sum for     | It changes only column_ahead[2][3][2],   |
|        | u_address.g_first[2].           | k = 4 (~pair_sum) stuck   | and so column_reach[2][2], when pixel    |
|        | g_second[3].g_pair.             | at 1                      | 2's column lies one past pixel 3's with  |
|        | g_difference[4].test_sum        |                           | a fraction carry on pixel 3 alone, pixel |
|        |                                 |                           | 3 is the window's base and another pixel |
|        |                                 |                           | lies two or more columns before L. Pixel |
|        |                                 |                           | 2 is then at most e - 1 columns from F,  |
|        |                                 |                           | so column_step[2] is 1. The select reads |
|        |                                 |                           | column_reach[p][2] only in an OR with    |
|        |                                 |                           | reach[1] AND column_step, which is 1     |
|        |                                 |                           | either way. A Yosys SAT proof            |
|        |                                 |                           | of rsmp_gather_address and               |
|        |                                 |                           | rsmp_gather_select against the mutant,   |
|        |                                 |                           | with no limit on the inputs, finds no    |
|        |                                 |                           | difference. The same proof finds one     |
|        |                                 |                           | when it compares column_reach itself,    |
|        |                                 |                           | and when the bit is stuck for k = 2.     |
|        |                                 |                           | Equivalent                               |
+--------+---------------------------------+---------------------------+------------------------------------------+
| 30     | rtl/rsmp_gather_address.sv:194, | span_reaches[2] &         | The mutant changes a port only where no  |
|        | u_address.headroom[2][2]        | ~negative[2] stuck at 0,  | pixel lies before F, pixel 2 alone lies  |
|        |                                 | so pixel 2 never counts   | two or more columns before L, and        |
|        |                                 | in column_room[2]         | another pixel lies two or more columns   |
|        |                                 |                           | past pixel 2. The x of rows 4g+1 and     |
|        |                                 |                           | 4g+3 must then both exceed that of row   |
|        |                                 |                           | 4g+2, and one of the other three rows    |
|        |                                 |                           | must lie more than a column past it,     |
|        |                                 |                           | which needs a second difference of x     |
|        |                                 |                           | above a third of a column. The word      |
|        |                                 |                           | format of section 3.3 of the interface   |
|        |                                 |                           | reference keeps it below 0.22 of a       |
|        |                                 |                           | column, counting the D3 steps within a   |
|        |                                 |                           | segment and the rounding of the          |
|        |                                 |                           | coordinates. A Yosys SAT proof of        |
|        |                                 |                           | rsmp_gather_address against its mutant,  |
|        |                                 |                           | with the x of the four rows held to that |
|        |                                 |                           | bound and to the limits of section 3.4,  |
|        |                                 |                           | finds no difference, and the same proof  |
|        |                                 |                           | with the bound at a whole column finds   |
|        |                                 |                           | one. Equivalent                          |
+--------+---------------------------------+---------------------------+------------------------------------------+

7 Coverage
==========

Sign-off measures line and branch coverage over all runs on the RTL at each
level, with a bar of 90% for each. ``signoff run --only
lock,design,bench,coverage`` at commit 4a8ca70 gives the figures in the
following table.

+------------+----------------------+----------------------+
| Level      | Lines                | Branches             |
+============+======================+======================+
| rsmp_plane | 120 of 120 (100%)    | 26 of 26 (100%)      |
+------------+----------------------+----------------------+
| rsmp_top   | 628 of 632 (99.4%)   | 237 of 246 (96.3%)   |
+------------+----------------------+----------------------+

The partition's configuration leaves out the two else arms of the
fakeregfile_64x64 model. Each bank's read and write clocks are gated by its
enables, so in mode func the model never sees an edge with an enable low.

In one segment of the clamp case y rises four lines a row. In three groups
of every ink the last pixel's first row then lies two row words beyond the
window's first word and is limited to row 15 of the window, which no other
case reaches. A copy of the RTL that limits that row to 14 passes the clamp
run without this segment and fails it at beats 46 to 48 with it.

The then arm of line 193 of rsmp_gather_address, where before_first is 1,
is reached only in a band across the wrap of the source column count, by a
pixel whose column count lies more than 512 below F. The long_band case,
which crosses the wrap, reaches it.

At the top, nine branches are not reached. Five are the else arms of the
three memory models, whose clocks are gated by their enables as in the
partition. Two are the saturation of CLAMP_COUNT in rsmp_setup (lines 153
and 160), which needs 65,535 clamps of one ink. The others are line 183
of rsmp_ingest, a band pushed into the band queue in the cycle in which
one is popped, and the then arm of line 180 of rsmp_issue, a low mark that
follows the complete columns of a closing band.
