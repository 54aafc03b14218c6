.. ---------------------------------------------------------------
.. test_plan.rst               Testbench runs and their checks
.. ---------------------------------------------------------------

==========================
Frigatebird-RSMP test plan
==========================

1 Testbench
===========

The self-checking testbench ``rsmp_tb`` (tb/rsmp_tb.sv) instantiates
``rsmp_top`` once as ``dut`` and works only at its ports. It is written from
the Frigatebird-RSMP interface reference and the specification, not from the
RTL. clk runs at the period given by ``+period_ns`` (0.943 ns by default),
except for one phase of the reset_core run at 20 ns, and ring_clk at 10 ns,
started at a phase that depends on ``+seed``. Since 10 ns is not a multiple
of the clk period, the phase between the clocks drifts through every value
during a run.

Every input is driven and every output sampled on the falling edge of its
clock. A transfer is recorded when valid and ready are both 1 at the falling
edge before the rising edge that takes it. Since every output of the block
comes from a register, no sample depends on the order of events at a rising
edge.

The test cases are read with ``$readmemh`` from tests/cases/NAME/, in the
format that the reference model writes. Three streams run independently of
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
|                         | third clk edge after rst_n falls until the second edge     |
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
|                         | LOW + 32, with LOW bounded from above at the port          |
|                         | (section 3)                                                |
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

+--------------------------+------------+-----------------------------------------------------+------------+
| Run                      | Cases      | Checks                                              | Covers     |
+==========================+============+=====================================================+============+
| +test=workload           | workload   | Sustained streaming with half_ready held 1 and no   | DR-3       |
|                          |            | input gaps. Every beat. Prints                      | (rate),    |
|                          |            | ``FIGURE gpixel_per_s`` (4 pixels times beats over  | power      |
|                          |            | cycles and period, from the first beat to the last) |            |
|                          |            | and ``FIGURE cycles``                               |            |
+--------------------------+------------+-----------------------------------------------------+------------+
| +test=stalls +seed=1     | workload   | Random half_ready with stalls of one to four cycles | DR-3       |
| and +seed=2              |            | and of 10 to 300 cycles, random gaps on swath_valid |            |
|                          |            | and coef_valid. No beat lost, repeated or           |            |
|                          |            | reordered, and the held beat stays on the port      |            |
+--------------------------+------------+-----------------------------------------------------+------------+
| +test=band_end           | band_end   | A gap of 50 to 200 cycles between bands, each band's| DR-1,      |
|                          |            | inputs only after the earlier band's last beat, so  | DR-6       |
|                          |            | each band ends with no successor. half_last on each |            |
|                          |            | band's last beat. First-beat bound and one beat a   |            |
|                          |            | cycle for each band (section 3)                     |            |
+--------------------------+------------+-----------------------------------------------------+------------+
| +test=seam               | seam       | Two bands with y offsets of +1.5 and -1.5 lines.    | DR-2       |
|                          |            | Every beat, and rows 0 to 3 and 116 to 119 of every |            |
|                          |            | column counted on their own                         |            |
+--------------------------+------------+-----------------------------------------------------+------------+
| +test=window             | window     | 250 columns with 0.2% stretch and offsets of -4,    | DR-5       |
|                          |            | +4 and a saturated +16 columns. Swath first, until  |            |
|                          |            | the ingest stops at 32 columns, coefficients 600    |            |
|                          |            | cycles later, a 3,000-cycle half_ready stall with   |            |
|                          |            | the swath offered throughout, then a starved        |            |
|                          |            | ingest. Every pixel, and the ingest window check    |            |
+--------------------------+------------+-----------------------------------------------------+------------+
| +test=clamp              | clamp,     | Groups wider than the window, rows and columns at   | clamp      |
|                          | scatter    | the band edges. Every beat and non-zero clamp       | rules,     |
|                          |            | counts. Then, after a core reset, six bands of      | gather     |
|                          |            | random cubic segments on both axes with random      |            |
|                          |            | offsets per band, some at the bit boundaries of the |            |
|                          |            | sums and some beyond the range. Groups cross the    |            |
|                          |            | band's first column at every slope, some over bands |            |
|                          |            | of three columns, and turn inside a group on either |            |
|                          |            | axis. Every beat and the clamp counts               |            |
+--------------------------+------------+-----------------------------------------------------+------------+
| +test=commit             | commit,    | Band 0 held by an output stall while its successor's| DR-4       |
|                          | short      | set is committed (STATUS 1), a shadow is changed    |            |
|                          |            | and restored, and a second COMMIT goes to the held  |            |
|                          |            | copy (STATUS 3). Each band uses its own set. Then,  |            |
|                          |            | with the core idle, a second COMMIT 2 to 10 ring    |            |
|                          |            | cycles after the first, the first set differing in  |            |
|                          |            | OFFSET_X[0], and the short case must use the second |            |
+--------------------------+------------+-----------------------------------------------------+------------+
| +test=ring               | short      | ID, STATUS, unlisted addresses, writes to read-only |            |
|                          |            | registers, saturation of every offset, packets for  |            |
|                          |            | other stations, a header after a header, stray data |            |
|                          |            | words, 400 random items against the station model,  |            |
|                          |            | then the short case under ring traffic              |            |
+--------------------------+------------+-----------------------------------------------------+------------+
| +test=reset_core         | clamp,     | Counters and STATUS cleared after an idle core      | resets     |
|                          | band_end,  | reset, shadows kept. Two COMMITs written while the  |            |
|                          | workload,  | ring side sees the core in reset are dropped, so    |            |
|                          | short      | STATUS reads 0 in the reset and after it, and the   |            |
|                          |            | band_end case runs on the cleared setup with no     |            |
|                          |            | commit. Core reset in mid-traffic, from a random    |            |
|                          |            | start and at 15 points of a commit handshake (0 to  |            |
|                          |            | 70 clk cycles). A swath beat offered through each   |            |
|                          |            | reset is taken within 16 cycles of the release, and |            |
|                          |            | the short case runs clean after each reset. With    |            |
|                          |            | clk at 20 ns, a core reset of four cycles, shorter  |            |
|                          |            | than the gather pipeline, in full-rate traffic. No  |            |
|                          |            | beat leaves from the reset until new traffic is     |            |
|                          |            | fed, and the short case then runs clean at the      |            |
|                          |            | normal clk                                          |            |
+--------------------------+------------+-----------------------------------------------------+------------+
| +test=reset_ring         | workload,  | Ring reset in mid-traffic while the core goes on.   | resets,    |
|                          | short      | Words in reset dropped, the first two after the     | DR-6       |
|                          |            | release dropped and the third taken. Shadows and    |            |
|                          |            | STATUS cleared. Ring reset from a random start and  |            |
|                          |            | at each of 10 ring cycles of a commit handshake,    |            |
|                          |            | each followed by a new commit and the short case    |            |
+--------------------------+------------+-----------------------------------------------------+------------+
| +test=reset_both +seed=3 | workload,  | Both resets from three random starts, together,     | resets     |
|                          | short      | core first and ring first, and at 11 points of a    |            |
|                          |            | commit handshake. A coefficient word offered        |            |
|                          |            | through each reset is taken within 16 cycles of the |            |
|                          |            | release, and the short case runs clean              |            |
+--------------------------+------------+-----------------------------------------------------+------------+

Every reset in the reset runs is held for exactly its minimum length of
80 ns, which is 85 clk cycles at 0.943 ns, four at 20 ns and 8 ring_clk
cycles, except the core reset that takes the two COMMITs. That one lasts
about 0.36 us, for the ring writes and STATUS reads made inside it. The
four-cycle resets are the only ones shorter than the gather pipeline, which
the minimum of 80 ns allows only with clk slower than 8 ns. Only such a
reset shows a partition that misses the reset, because a longer one drains
the pipeline while the output merge is still in reset. The short case has a
non-zero setup, so after a core reset its coefficients (or, in reset_both,
its swath) wait for the commit of that setup, and the other stream is
offered from inside the reset.

3 Bounds
========

The bounds that the checks apply are derived from the interface reference
and the specification as given in the following table.

+--------------------------+----------+----------------------------------------------------+
| Bound                    | Value    | Derivation                                         |
+==========================+==========+====================================================+
| Reset reaches the ports  | 3 edges  | Two synchronizer stages, then the synchronous      |
|                          |          | clear of the port register                         |
+--------------------------+----------+----------------------------------------------------+
| Quiet after the release  | 2 edges  | Interface reference, sections 7.1 and 7.2          |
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
| Status mirror            | 3 us     | The mirror follows the core within about 1 us      |
+--------------------------+----------+----------------------------------------------------+

The first-beat and one-beat-a-cycle bounds apply to each band that fits the
window whole. Its swath is taken first, and 30 cycles later its
coefficients follow at one word a cycle with half_ready held 1, so every
input of every group is present when the group can issue. The bounds are
checked on every band of the band_end run and on the short case after each
ring reset. The RTL holds no assertion of the 13-cycle limit, since the
gate simulations start from random states, so this bound is the only
check of the latency.

4 Run times
===========

The runs take the times below on the RTL in Verilator, after a build of about
15 seconds with four jobs. The bench check of sign-off gives 0.8 seconds for
all runs together.

+--------------------------+----------+------------+
| Run                      | Time (s) | clk cycles |
+==========================+==========+============+
| +test=workload           | 0.017    | 2,411      |
+--------------------------+----------+------------+
| +test=stalls +seed=1     | 0.034    | 4,860      |
+--------------------------+----------+------------+
| +test=stalls +seed=2     | 0.030    | 5,615      |
+--------------------------+----------+------------+
| +test=band_end           | 0.019    | 2,570      |
+--------------------------+----------+------------+
| +test=seam               | 0.014    | 1,679      |
+--------------------------+----------+------------+
| +test=window             | 0.131    | 25,932     |
+--------------------------+----------+------------+
| +test=clamp              | 0.054    | 6,939      |
+--------------------------+----------+------------+
| +test=commit             | 0.055    | 15,391     |
+--------------------------+----------+------------+
| +test=ring               | 0.042    | 15,550     |
+--------------------------+----------+------------+
| +test=reset_core         | 0.167    | 30,294     |
+--------------------------+----------+------------+
| +test=reset_ring         | 0.114    | 32,814     |
+--------------------------+----------+------------+
| +test=reset_both +seed=3 | 0.128    | 31,354     |
+--------------------------+----------+------------+
| Total                    | 0.805    | 175,409    |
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
* The issue-to-beat latency inside the block, which cannot be seen at the
  ports. The bench bounds it from the last coefficient word, and the cycle
  table of the specification gives 12 cycles by construction.
* A bank read on an incomplete or overwritten slot as such. It shows only
  through the pixel data, which is unique per ink, column and row, and
  through the ingest window bound at the port.
* The wrap of the source column count at 16,384 columns, CLAMP_COUNT
  saturating at 0xFFFF and BAND_COUNT wrapping. Each needs far more than the
  run time allows.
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
