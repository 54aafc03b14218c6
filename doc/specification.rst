.. ---------------------------------------------------------------
.. specification.rst           Resampler block specification
.. ---------------------------------------------------------------

==============================
Frigatebird-RSMP specification
==============================

1 Design
========

1.1 Function and data flow
--------------------------

``rsmp_top`` is the media-stretch resampler of a web-press print-engine
controller. It remaps the contone image of each of four inks along a warp
fitted to camera fiducials, on ASAP7 at 1.06 GHz (943 ps). The block is a top
level with four copies of one hardened partition, ``rsmp_plane``, one copy for
each ink.

Source bands of 128 lines enter column by column at the west edge. The ingest
splits each beat by ink and writes it into a window of 32 source columns,
held in the eight column banks of each partition. From coefficients that
stream in beside the swath, the warp evaluator steps a piecewise cubic
displacement down each output column, four rows per cycle. The issue unit
sends the source coordinates of these four output pixels to all four
partitions at once. Each partition adds its ink's registration offset, reads
the 2x2 neighbourhood of each pixel from its banks and interpolates it
bilinearly to 10 bits. The merge joins the four results into one 160-bit beat
per cycle for the halftoner at the south edge. At one beat per cycle the block
delivers 4.24 Gpixel/s for each ink, against the 3.6 Gpixel/s that the press
needs. A daisy-chained register ring on its own clock sets the block up and
reads its status.

A band carries 120 output lines between two aprons of four lines, which the
host repeats from the neighbouring bands and positions for each ink to the
nearest line. The gather therefore never needs a line of another band, and
only the residual vertical displacement of at most three lines is resampled
in the block.

The gather pipeline has no stall. A group of four pixels is issued only when
the merge has a free credit and every source column that the group can read
is complete. Each group then leaves the partitions a fixed number of cycles
after it enters them.

The ports, data formats and registers, and the outcome wherever two requests
meet, are given in the Frigatebird-RSMP interface reference, which is not
repeated here. All figures below are for G = ``GATHER_COLUMNS`` = 2, the
setting chosen from the first synthesis (section 14).

1.2 Levels and names
--------------------

The sign-off configurations refer to the names in the following table, so
they are fixed.

+--------------------+------------------------------------------------------------+
| Item               | Name                                                       |
+====================+============================================================+
| Top level          | rsmp_top, sign-off configuration signoff/rsmp_top.toml     |
+--------------------+------------------------------------------------------------+
| Partition          | rsmp_plane, hardened once and placed four times as         |
|                    | u_plane0 to u_plane3 for inks 0 to 3, configuration        |
|                    | signoff/rsmp_plane.toml                                    |
+--------------------+------------------------------------------------------------+
| Core clock         | clk                                                        |
+--------------------+------------------------------------------------------------+
| Ring clock         | ring_clk, asynchronous to clk, top level only              |
+--------------------+------------------------------------------------------------+
| Modes              | func (scan_en held at 0) and shift (scan_en held at 1)     |
+--------------------+------------------------------------------------------------+
| Throughput figure  | FIGURE gpixel_per_s, printed by the workload run and read  |
|                    | by sign-off as bench_gpixel_per_s                          |
+--------------------+------------------------------------------------------------+
| Sizing parameter   | GATHER_COLUMNS of rsmp_plane, 2 as the module default and  |
|                    | never overridden. The top has a localparam of the same     |
|                    | name, which must equal it.                                 |
+--------------------+------------------------------------------------------------+

1.3 Units
---------

The top instantiates the units listed below. Besides them it holds one
register per partition that drives the partition's synchronous rst_n, so all
four partitions leave reset in the same cycle.

+----------------------+-------------------+----------+----------------------------------------------+
| Instance             | Module            | Clock    | Function                                     |
+======================+===================+==========+==============================================+
| u_ingest             | rsmp_ingest       | clk      | Swath input, column count, window flow       |
|                      |                   |          | control, band-end FIFO, four bank-write      |
|                      |                   |          | streams                                      |
+----------------------+-------------------+----------+----------------------------------------------+
| u_coef               | rsmp_coef_buffer  | clk      | Coefficient input and two 256x64 halves      |
+----------------------+-------------------+----------+----------------------------------------------+
| u_warp               | rsmp_warp         | clk      | Four-row step, in-between rows, candidate    |
|                      |                   |          | group                                        |
+----------------------+-------------------+----------+----------------------------------------------+
| u_issue              | rsmp_issue        | clk      | Credit counter, issue test, setup gate,      |
|                      |                   |          | issue and broadcast registers, band first    |
|                      |                   |          | column, low mark                             |
+----------------------+-------------------+----------+----------------------------------------------+
| u_plane0 to u_plane3 | rsmp_plane        | clk      | Gather of one ink                            |
+----------------------+-------------------+----------+----------------------------------------------+
| u_merge              | rsmp_merge        | clk      | Credit buffer, output queue and output       |
|                      |                   |          | register                                     |
+----------------------+-------------------+----------+----------------------------------------------+
| u_setup              | rsmp_setup        | clk      | Setup and status registers, core side of the |
|                      |                   |          | two handshakes                               |
+----------------------+-------------------+----------+----------------------------------------------+
| u_ring               | rsmp_ring_station | ring_clk | Ring station, shadows, staging and held      |
|                      |                   |          | copies, status mirror                        |
+----------------------+-------------------+----------+----------------------------------------------+
| u_reset_core         | rsmp_reset_sync   | clk      | rst_n into clk                               |
+----------------------+-------------------+----------+----------------------------------------------+
| u_reset_ring         | rsmp_reset_sync   | ring_clk | ring_rst_n into ring_clk                     |
+----------------------+-------------------+----------+----------------------------------------------+
| u_reset_core_ring    | rsmp_reset_sync   | ring_clk | rst_n into ring_clk, for the ring side of    |
|                      |                   |          | the handshakes                               |
+----------------------+-------------------+----------+----------------------------------------------+
| u_reset_ring_core    | rsmp_reset_sync   | clk      | ring_rst_n into clk, for the core side of    |
|                      |                   |          | the handshakes                               |
+----------------------+-------------------+----------+----------------------------------------------+

SRAMs, clock gates and synchronizers are used only through the wrappers in
this table. All instances of a wrapper are connected alike.

+------------------+--------------------------------------------------------------+
| Wrapper          | Contents                                                     |
+==================+==============================================================+
| rsmp_clock_gate  | One ICGx1_ASAP7_75t_L, enabled by the stage's valid or load  |
|                  | enable, with scan_en as its test enable                      |
+------------------+--------------------------------------------------------------+
| rsmp_sync        | Two flops per bit with a synchronous clear to 0. The first   |
|                  | stage feeds only the second.                                 |
+------------------+--------------------------------------------------------------+
| rsmp_reset_sync  | Two plain flops. The output is the asynchronous input        |
|                  | delayed by two clock edges, so reset asserts and releases    |
|                  | synchronously.                                               |
+------------------+--------------------------------------------------------------+
| rsmp_bank        | fakeregfile_64x64, column bank of the partition              |
+------------------+--------------------------------------------------------------+
| rsmp_coef_ram    | fakeram_256x64, one coefficient half                         |
+------------------+--------------------------------------------------------------+
| rsmp_credit_ram  | fakeregfile_32x46, credit buffer of one ink                  |
+------------------+--------------------------------------------------------------+

2 Pipeline
==========

2.1 Stages
----------

A group is issued in cycle 0. Each row of the following table names the
register that is loaded at the end of that cycle.

+-------+--------------------------------------------------------------+-----------+
| Cycle | Stage                                                        | Level     |
+=======+==============================================================+===========+
| 0     | Issue register (u_issue)                                     | top       |
+-------+--------------------------------------------------------------+-----------+
| 1     | Broadcast register, one copy beside each partition           | top       |
+-------+--------------------------------------------------------------+-----------+
| 2     | Partition input register. The group is at the partition pins | partition |
|       | during this cycle.                                           |           |
+-------+--------------------------------------------------------------+-----------+
| 3     | Offset add, clamps, window base, fractions, bank read        | partition |
|       | enables and addresses, registered at the SRAM pins           |           |
+-------+--------------------------------------------------------------+-----------+
| 4     | SRAM read. The banks sample the address at the end of the    | partition |
|       | cycle.                                                       |           |
+-------+--------------------------------------------------------------+-----------+
| 5     | SRAM data register, eight words of 64 bits                   | partition |
+-------+--------------------------------------------------------------+-----------+
| 6     | Row select, two bytes per window column for each pixel       | partition |
+-------+--------------------------------------------------------------+-----------+
| 7     | Column select, four bytes for each pixel                     | partition |
+-------+--------------------------------------------------------------+-----------+
| 8     | Horizontal interpolation                                     | partition |
+-------+--------------------------------------------------------------+-----------+
| 9     | Vertical interpolation and rounding, output register on      | partition |
|       | pix_*                                                        |           |
+-------+--------------------------------------------------------------+-----------+
| 10    | Credit buffer write. The partition's output register drives  | top       |
|       | the write pins with no register between.                     |           |
+-------+--------------------------------------------------------------+-----------+
| 11    | Credit buffer read. The read address register was loaded at  | top       |
|       | the end of cycle 10.                                         |           |
+-------+--------------------------------------------------------------+-----------+
| 12    | Output register on half_*, when the output queue is empty    | top       |
|       | and half_ready is 1                                          |           |
+-------+--------------------------------------------------------------+-----------+

At the partition pins pix_valid follows coord_valid by exactly eight cycles.
From issue to the output register a group takes 12 cycles without
back-pressure. The limit is 13 cycles, so one cycle is kept in reserve. The
testbench bounds the latency at the ports, from a band's last coefficient
word to its first beat. The RTL carries no assertion for it, because the
sign-off gate simulations start every register from a random state, and an
assertion on internal state then fires before the reset has acted.

Stage 3 is the longest stage of the partition, because the eight bank
addresses are formed beside the offset add so that each SRAM input is driven
from a register. It computes, for each pixel, xs, ys, the source rows r0 and
r1, the columns k0 and k1 relative to the band's first column F, the window
base B and row word W, the window indices, the fractions and the clamp
flags, as defined in the interface reference, section 3.5. The column
difference xs - F is formed as one three-input sum. For bank (q, r) the
window column is j = (q - Bs[1:0]) mod 4 with Bs = (F + B) mod 32. The bank is
read when j < G, at address {slot[4:2], word[3:1]} of slot Bs + j and of
whichever of the row words W and W + 1 has word[0] = r.

The column part d of that difference is read as a number from -512 to 15,871,
so a difference of 15,872 or more modulo 2^14 stands for a column before F.
The low mark (section 4.2) reads column distances from F over the same
range. Within the limits of the interface reference, section 3.4, a
pixel reaches no lower than F - 8 (X0 at least F - 2, x at least X0 - 2 and an
offset of at least -4 columns), far inside the range. It reaches no higher
than L + 512 (X0 at most L + 496, x at most X0 + 12 and an offset of at most 4
columns), so d stays at or below 15,871 while L - F is at most 15,359. A band
therefore holds at most 15,360 columns.

Stages 6 and 7 form the 48-to-16 byte crossbar. Row t (0 to 15) of window
column j is byte (t & 7) of the data register of bank q = (Bs + j) mod 4,
r = (W + (t >> 3)) mod 2.

A bank write is at the partition pins in cycle t, is registered beside the
pins at the end of cycle t and is written into the SRAM at the end of cycle
t + 1. The partition registers each of its inputs once, next to the pin.

The output register drives half_valid, half_data, half_first and
half_last. It loads only in a cycle where its beat transfers or half_valid is
0, and it is the only register that sees half_ready directly, together with
the head of a four-beat output queue. The queue is refilled from the credit
buffer under registered control. An entry's credit returns to u_issue two
cycles after the entry is read.

2.2 Four-row step
-----------------

For each axis the warp keeps a state of value S and three forward differences
T1, T2 and T3, 34 bits each. The step to the next group of four rows,

* S' = S + 4 T1 + 6 T2 + 4 T3,
* T1' = T1 + 4 T2 + 6 T3,
* T2' = T2 + 4 T3,

must finish in one cycle, because the next group needs it in the next cycle.
It is the only single-cycle loop of the design. With 6T written as 4T + 2T,
S' is a sum of five operands and T1' a sum of four. Chained adders from
synthesis would put up to four 34-bit carry chains in series. The step
(``rsmp_warp_step``) is therefore an explicit carry-save tree of 3:2
compressors, written out, with one carry-propagate adder in front of each
state register. The shifts by one and two bits are wiring. Its operands are
listed in the following table.

+-----------+------------------------------+------------+------------------------+
| Register  | Operands                     | 3:2 levels | Carry-propagate adders |
+===========+==============================+============+========================+
| S         | S, 4 T1, 4 T2, 2 T2, 4 T3    | 3          | 1                      |
+-----------+------------------------------+------------+------------------------+
| T1        | T1, 4 T2, 4 T3, 2 T3         | 2          | 1                      |
+-----------+------------------------------+------------+------------------------+
| T2        | T2, 4 T3                     | 0          | 1                      |
+-----------+------------------------------+------------+------------------------+
| T3        | held                         |            |                        |
+-----------+------------------------------+------------+------------------------+

At a segment's first group the reload multiplexer, after the adders, takes the
segment's coefficient words in place of the step. The two words of the next
segment are prefetched while the current segment is stepped, so a segment
change costs no cycle. The three in-between rows (S + T1, S + 2 T1 + T2 and
S + 3 T1 + 3 T2 + T3) are formed in the next stage from the registered state,
outside the loop.

That stage presents the candidate group to u_issue: four (x, y) coordinates,
c0, the tags and, on a column's first group, X0. c0 is the floor of the
smallest x of the four pixels, found as a modular minimum relative to the x of
pixel 0, and X0 is the floor of the x of row 0. The warp moves to the next
group only when u_issue takes the candidate.

The warp reads word 8k + j of the coefficient half that it owns, for output
column k of that half, and frees the half after its last column. A half is
handed to the warp column by column, as the eight words of each column are
written, so the warp may read a column of a half that is still being filled.
The column that ends with coef_last also marks the band's end. Each half is a
one-port macro, so a write to a half waits in any cycle in which the warp
reads that half. A band's words start in a fresh half, which the warp frees
while it still works on the earlier band's last half. The warp needs 30
cycles for a column and the next band's first column is written in 8, so
with every input at full rate a band change costs one cycle, whatever the
band lengths. Ten bands of 33 output columns, whose coefficients end in a
half of one column, take 9,909 cycles for their 9,900 beats. Eight words
serve the 30 groups of an output column, so the coefficient interface needs
little more than a quarter of its rate.

3 Formats and precision
=======================

3.1 Coordinates
---------------

A coordinate is 20 bits with six fraction bits (14.6). x counts source
columns from the first column after reset, continues across bands and wraps
at 2^14. y counts lines from the top of the band's apron. The evaluator's
state carries 20 fraction bits, and a coordinate is bits 33 to 14 of it. The
exact arithmetic is in the interface reference, section 3.3, and the packing
of coord_data in its section 9.

3.2 Coefficients and segments
-----------------------------

Each output column has eight coefficient words, one for each axis and
segment, with the fields and order of the interface reference, section 3.2.
The segments of the 120 output rows are given in this table.

+----------+--------------+---------+
| Segment  | Output rows  | Groups  |
+==========+==============+=========+
| 0        | 0 to 31      | 8       |
+----------+--------------+---------+
| 1        | 32 to 63     | 8       |
+----------+--------------+---------+
| 2        | 64 to 95     | 8       |
+----------+--------------+---------+
| 3        | 96 to 119    | 6       |
+----------+--------------+---------+

Each segment is a multiple of four rows, so a group never spans two
segments. No segment is longer than 32 rows, which bounds the growth of the
rounding error of the differences.

3.3 Tags
--------

coord_tag has two bits. Bit 0 marks the first group of an output column and
bit 1 the last group of a band. The partition returns pix_tag =
{clamp[3:0], coord_tag[1:0]}, where clamp[p] is set for a pixel p that needed
a window limit. The merge stores {pix_tag, pix_data}, 46 bits, in each ink's
credit buffer. half_first and half_last are bits 0 and 1 of ink 0's entry.
Each ink's CLAMP_COUNT adds the number of set clamp bits of the beat that
transfers, and BAND_COUNT adds one at a transfer with half_last.

3.4 Precision
-------------

The interpolation weights are the six fraction bits of the offset coordinate,
and the pixel is rounded from the exact bilinear sum to 10 bits, as in the
interface reference, section 3.5. The block computes exactly what that
section states, so the reference model and the RTL agree bit for bit.

The stepped state differs from the exact cubic by at most 0.0025 of a column
or line over the longest segment of 32 rows, for any cubic whose differences
fit the word format, when the host chooses the three differences together
(the reference model's quantizer does). This is a third of the bound of 1/128
that the reference model's error-budget script enforces. Rounding each
difference on its own gives 0.0095 and fails that bound. The coordinate is
then truncated to 14.6, which adds less than 1/64.

3.5 Clamps and band edges
-------------------------

Rows are clamped to the 128 lines of the band (0 to 127). Within the limits of
the interface reference, section 3.4, the offset coordinate ys stays within
lines 0 to 127, so the clamp can only move the second row of a pixel whose
fraction fy is 0, which carries no weight. The first and last bands of a page
have no neighbour for one of their aprons. The host fills that apron by
repeating the page's first or last line, so the same rule serves all bands.

Columns are clamped to the band's first column F and its last column L. Until
the band's last column is complete, L is the last complete column. The issue
test of section 4.1 keeps all reads at or below L, so in practice only the
left and right edges of the page are clamped.

A group reads a window of G columns and two row words. A pixel whose columns
or rows fall outside that window is clamped to it and counted in its ink's
CLAMP_COUNT. Row and band-edge clamps are not counted.

With GATHER_COLUMNS = 2 the window holds exactly the two columns of one
pixel's neighbourhood, so every group whose x crosses a column boundary
within its four rows is clamped. Media stretch alone moves x by far less
than a column over four rows, but a warp in x does not. The workload case
clamps 111, 130, 106 and 130 of its 4,800 pixels for inks 0 to 3, and the
within_column case, whose x moves by up to 0.56 of a column inside one
source column, clamps none. A clamped pixel takes the nearest column of the
window, which is an error of up to one column in that pixel.

4 Flow control
==============

4.1 Issue
---------

u_issue issues the candidate group when all conditions of the interface
reference, section 4.1, hold: a credit is free, the source columns are
complete and no setup commit is waiting at a band's start. They are
implemented as follows.

* The credit counter starts at 32. An issue takes one credit and a credit
  return adds one, so both in one cycle leave the count unchanged.
* The ingest publishes complete_count, the number of the first column that is
  not complete. It is updated two cycles after a column's 16th beat leaves
  the bank-write register. The columns test passes when (c0 + G + 4) <
  complete_count in arithmetic modulo 2^14, or when the head of the band-end
  FIFO is valid and that column is complete. The two never lie more than a
  few dozen columns apart, so the modular compare holds in bands of any
  length.
* The setup gate is described in section 12.

With the group the broadcast registers carry F (coord_first_col) and L
(coord_last_col). L is the head of the band-end FIFO when it is valid and
complete, and complete_count - 1 otherwise.

F is 0 after reset. When a band's last group issues, F takes the band's last
column plus one and the head of the band-end FIFO is popped. The ingest
pushes a column number into this FIFO, which is four entries deep, when a
column whose beat 15 carried swath_last completes. It holds back a beat that
would complete a band while the FIFO is full.

4.2 Column window
-----------------

Source column c is written into slot c mod 32 of each partition. The ingest
accepts beat 0 of column c only when (c - low_mark) mod 2^14 < 32. low_mark
is the bound LOW of the interface reference, section 4.2, the lowest column
that a group still to be issued, or issued and not past its SRAM read, can
read. u_issue keeps it as follows.

* low_mark is 0 after reset.
* Six cycles after a band's last group issues, low_mark takes the new F. It
  keeps that value until the first group of the next band has issued, so it
  is F while that band's first coefficients have not arrived.
* Six cycles after the first group of an output column issues, low_mark
  takes max(F, min(X0 - 6, L)) of that column, where L is the band's last
  column once that column is complete. Until then it
  takes max(F, X0 - 6). The columns are compared as distances from F over
  the range of section 2.1.

Six cycles cover the SRAM read, which a group completes at the end of cycle 4,
so every group of the earlier column has passed its read by then.

The bound X0 - 6 is the backward travel of x within an output column (two
columns below X0) plus the largest negative offset (four columns). The
ingest and the issue test then keep each bank read on a complete column of
its own band and 32 columns behind any write to the same slot. No macro
reads and writes one address in one cycle.

4.3 Window size
---------------

The issue test needs every column up to c0 + G + 4 complete, and the ingest
can write up to low_mark + 31, so a group can issue while c0 is at most
low_mark + 27 - G, which is low_mark + 25 for G = 2. The limits on the warp
in the interface reference, section 3.4, keep every group within this reach
in the worst case, which is the first group of a column while low_mark still
belongs to the column before. The following table gives that case for G = 2.

+--------------------------------------------------+------------------+
| Quantity                                         | Columns above    |
|                                                  | low_mark         |
+==================================================+==================+
| X0 of the earlier column                         | 6                |
+--------------------------------------------------+------------------+
| X0 of the new column, at most 4 higher           | 10               |
+--------------------------------------------------+------------------+
| c0 of any of its groups, at most X0 + 12         | 22               |
+--------------------------------------------------+------------------+
| Highest column the issue test needs, c0 + G + 4  | 28               |
+--------------------------------------------------+------------------+
| Highest column the ingest may write              | 31               |
+--------------------------------------------------+------------------+

At a band's start low_mark is F and the first column's X0 is at most F + 12,
so its groups need at most column F + 30, which the ingest may write. For
G = 4, the largest setting, the same table ends at 30 and 31, which still
fits. Once low_mark is held at L, the band's last column is complete and the
issue test waits only for columns up to L, so the groups of a column whose
X0 lies further past L still issue.

A group reads column max(F, min(c, L)) for each column c from c0 - 4 upward.
c0 - 4 is at least X0 - 6, so no column that the group reads lies below
low_mark. low_mark never passes L, because before the band's end is known a
column's first group issues only when the columns up to X0 + 4 are complete.
The ingest therefore writes no column beyond L + 31, and slot L mod 32 holds
column L for every group that reads it through the clamp. The 32 slots hold
every column that any group can still read.

4.4 Credit buffer
-----------------

A group takes a credit at issue and gives it back two cycles after its entry
is read from the credit buffer, so the buffer never overflows at any pattern
of stalls. For full rate the credits in circulation must cover the cycles
listed below.

+--------------------------------------------+----------+
| Part                                       | Entries  |
+============================================+==========+
| Issue to output register                   | 12       |
+--------------------------------------------+----------+
| Credit return after the entry is read      | 2        |
+--------------------------------------------+----------+
| Beats that the output queue reads ahead    | 4        |
+--------------------------------------------+----------+
| Needed                                     | 18       |
+--------------------------------------------+----------+
| Credit buffer                              | 32       |
+--------------------------------------------+----------+
| Margin                                     | 14       |
+--------------------------------------------+----------+

The margin keeps full rate if the latency grows to its limit of 13 cycles,
and it covers the registered cycles of the queue control and of the credit
counter. 32 is also the depth of the fakeregfile_32x46 macro.

5 Memories
==========

The block has 38 macros, listed in this table. Power figures are estimates.

+--------------------+--------------+-------+----------------+-----------------+------------------+----------+
| Macro              | Size (um)    | Count | Instances      | Wrapper         | Use              | mW each  |
+====================+==============+=======+================+=================+==================+==========+
| fakeregfile_64x64, | 8.36 x 28.0  | 32    | u_bank0 to     | rsmp_bank       | Column banks, 32 | 1.5      |
| 1R1W               |              |       | u_bank7 in     |                 | columns of 128   |          |
|                    |              |       | each partition |                 | rows per ink     |          |
+--------------------+--------------+-------+----------------+-----------------+------------------+----------+
| fakeram_256x64,    | 16.72 x 42.0 | 2     | u_half0,       | rsmp_coef_ram   | Coefficient      | 3.0      |
| 1RW                |              |       | u_half1 in     |                 | halves, 32       |          |
|                    |              |       | u_coef         |                 | output columns   |          |
|                    |              |       |                |                 | each             |          |
+--------------------+--------------+-------+----------------+-----------------+------------------+----------+
| fakeregfile_32x46, | 6.08 x 16.8  | 4     | u_credit0 to   | rsmp_credit_ram | Credit buffer,   | 1.0      |
| 1R1W               |              |       | u_credit3 in   |                 | one per ink      |          |
|                    |              |       | u_merge        |                 |                  |          |
+--------------------+--------------+-------+----------------+-----------------+------------------+----------+

The macros take 58 mW in all, 12 mW of it in each partition. Bank (q, r), for
q = 0 to 3 and r = 0 to 1, is u_bank{2q + r} and holds the slots s with
s[1:0] = q and the row words w with w[0] = r, at address {s[4:2], w[3:1]}. G
consecutive columns and two consecutive row words always fall in distinct
banks, so one cycle reads 2G = 4 of the eight banks.

The kit ships no usable simulation model for the register files, so each macro
has a model with exactly the LEF's signal pins. A register file reads at the
rising edge of rclk when ren_in is 1 and otherwise holds rdata_out, and writes
the bits whose wmask_in is 1 at the rising edge of wclk when wen_in is 1.
fakeram_256x64 acts at the rising edge of clk when ce_in is 1, and writes when
we_in is 1 or reads when it is 0. The wrappers tie wmask_in to all ones and
rclk and wclk to clk. Every SRAM input pin is driven from a register.

6 Floorplan
===========

6.1 Outline and slots
---------------------

The sizes in this section are estimates from about 0.13 um2 per cell, scan
included. They are replaced after the first synthesis, and the outline then
follows from the partition's 48% utilization. The floorplan sizes the
partition for 48.8% at its start, so it grows with its cells. The die-area
goal is derived from that outline, because the starting utilization is a
target and the goal is not. With the RTL of the port-level mends the
partition has 23,427 cells after synthesis and an outline of 79.056 x
120.96 um. Two partitions side by side, the plain channel between them,
the top-logic slot and the core margins give a die of 266.112 x 286.74 um,
76,305 um2 inside the L, and the goal is set at most 76,340 um2. The frozen
RTL's 78.192 um wide partition had given a goal of 75,600 um2.

The outline is an L. Its northeast corner is cut away by 35% of the width and
40% of the height for the neighbour's head-data serializer. Five equal slots
stand in two rows around a horizontal bus channel, as sketched below. The top
logic takes the southwest slot, which touches the west inputs and the south
output, and the partitions take the other four.

::

    y=283 +------ north strip, top rows ------+
    y=275 |  u_plane0 R0   |  u_plane1 R0     |
          |  pins south    |  pins south      |      notch
          |                |                  +----------------+ y=170
    y=156 +========== bus channel, top logic ==================+
    y=124 |  top logic     |  u_plane2 MX     |  u_plane3 MX   |
          |  west pins     |  pins north      |  pins north    |
      y=0 +----------------+------------------+----------------+
         x=0                                x=185            x=285

The estimates are given in the following table.

+--------------------+------------------------------------------------------------+
| Item               | Estimate                                                   |
+====================+============================================================+
| Partition cells    | 22,000 cells, about 2,900 um2                              |
+--------------------+------------------------------------------------------------+
| Partition macros   | 1,873 um2                                                  |
+--------------------+------------------------------------------------------------+
| Partition outline  | 84 x 118.8 um (440 rows), 48% utilization                  |
+--------------------+------------------------------------------------------------+
| Top's own cells    | 17,000 cells, about 2,200 um2                              |
+--------------------+------------------------------------------------------------+
| Top's macros       | 1,813 um2                                                  |
+--------------------+------------------------------------------------------------+
| Die                | 285 x 283 um bounding box, about 69,400 um2 inside the L   |
+--------------------+------------------------------------------------------------+
| Notch              | about 100 x 113 um                                         |
+--------------------+------------------------------------------------------------+
| Channels           | 10 um between slots in a row, 32 um bus channel, 8 um      |
|                    | north strip                                                |
+--------------------+------------------------------------------------------------+

An 8 um strip of top rows runs along the north edge west of the notch, above
u_plane0 and u_plane1. It holds the registers of the north ports, the clock
and reset roots, the ring station and the reset synchronizers into ring_clk.

u_setup's registers, its reset copy (setup_rst_n_q) and the two reset
synchronizers into clk (u_reset_core and u_reset_ring_core) are fixed before
global placement in a block of 16 rows, 48 um wide, at the top of the bus
channel under the plain channel between u_plane0 and u_plane1. The setup
counters then stand beside their increments and the configuration beside the
partitions' pins, and only the ring station's crossings, which have a whole
clk period (7.4), run through the channel's column. Left to the placer, the
counters and snapshot registers followed the ring station into the strip
while their increments stayed in the south, and those one-cycle paths
crossed the upper row.

The bus channel holds top logic and is not a plain channel. The broadcast
registers, the bank-write copies and the pixel returns are placed in it
beside the partition that they serve. At its west end it carries about 620
nets, which need about 30 um of M4 and M6 at 55% use. Each channel between
two slots is plain and at most 12 um wide. The channel between u_plane0 and
u_plane1 keeps a column of rows, 2.16 um wide, in its middle for the
repeaters of the nets between the north strip and the bus channel and for
the clock trunk's repeater (6.4, 7.2). The column stays blocked during
global placement, so that it holds repeaters and the repair's buffers
only.

6.2 Partition
-------------

The eight banks stand in two columns of four along the west and east edges of
the partition. The macros' pins lie on their west side, so the east column is
in R0 and the west column in MY, and all pins face the central gather logic.
The partition's signal pins lie on the south edge of that central region.
u_plane0 and u_plane1 are placed in R0 with their pins facing down into the
bus channel. u_plane2 and u_plane3 are mirrored (MX) with their pins facing
up into it. Macros keep R0, MY, MX or R180 and lie on the row and track grids.

6.3 Pins
--------

The pins follow the data flow, as given in this table.

+------------------+----------------+------------------------------------------------+
| Ports            | Edge           | Placed beside                                  |
+==================+================+================================================+
| swath_*          | west           | Ingest, in the top-logic slot                  |
+------------------+----------------+------------------------------------------------+
| coef_*           | west           | Coefficient buffers                            |
+------------------+----------------+------------------------------------------------+
| half_*           | south          | Credit buffer and output register              |
+------------------+----------------+------------------------------------------------+
| clk, rst_n       | north, west of | Clock root in the north strip, above the plain |
|                  | the notch      | channel between u_plane0 and u_plane1; rst_n's |
|                  |                | synchronizer in the setup block (6.1)          |
+------------------+----------------+------------------------------------------------+
| ring_*, scan_*   | north, west of | North strip                                    |
|                  | the notch      |                                                |
+------------------+----------------+------------------------------------------------+

The warp and issue logic sit at the west end of the bus channel.

6.4 Layers
----------

The use of each metal layer is given in this table.

+----------+------------+------------------------------+----------------------------------+
| Layer    | Direction  | Partition                    | Top                              |
+==========+============+==============================+==================================+
| M1, M2   | V, H       | Signals, M1 and M2 rails     | Signals, rails                   |
+----------+------------+------------------------------+----------------------------------+
| M3, M4   | V, H       | Signals                      | Signals                          |
+----------+------------+------------------------------+----------------------------------+
| M5       | V          | Signals, straps, clock trunk | Signals, straps over its own     |
|          |            |                              | cells                            |
+----------+------------+------------------------------+----------------------------------+
| M6       | H          | Signals, straps, power pins, | Signals, straps over its own     |
|          |            | clock trunk                  | cells, clock trunk               |
+----------+------------+------------------------------+----------------------------------+
| M7       | V          | Not used                     | Signals, clock trunk, power via  |
|          |            |                              | stacks                           |
+----------+------------+------------------------------+----------------------------------+
| M8, M9   | H, V       | Not used                     | Power mesh, bumps on M9          |
+----------+------------+------------------------------+----------------------------------+

The partition owns M1 to M6 inside its outline, so over a partition the top
can route only on M7, and the global router gives it no capacity there.
Top nets that run from the north strip to the bus channel, the clock trunk
among them, use the plain channel between u_plane0 and u_plane1. Each of
these nets (the staging registers of the ring station to the setup
registers, the status counters back, scan and reset copies) gets two
repeaters in the channel's column of rows, at a quarter and three quarters
of the row's height, when it is placed, and again when the scan stage and
the clock tree stage make new ones. The power via
stacks from M8 to the partition's M6 stand over a partition only at chosen
positions under the M9 straps, so the M7 tracks between them stay free.

7 Clocks
========

7.1 Clocks and modes
--------------------

The block has two clocks and two modes, as listed below.

+------------+------------+-------------+------------------------------------------+
| Clock      | Mode func  | Mode shift  | Reaches                                  |
+============+============+=============+==========================================+
| clk        | 943 ps     | 10 ns       | Top and all partitions                   |
+------------+------------+-------------+------------------------------------------+
| ring_clk   | 10 ns      | 10 ns       | Ring station, its reset synchronizers    |
|            |            |             | and chain 15, top only                   |
+------------+------------+-------------+------------------------------------------+

The two clocks are asynchronous. In mode func scan_en is held at 0, and in
mode shift at 1.

7.2 Tree
--------

The clock pin lies on the north edge above the plain channel between u_plane0
and u_plane1, and its root buffer is in the north strip. The top's trunk runs
south on M7 down that channel, through a repeater halfway in the channel's
column of rows, to the bus channel, then east and west on M6 to
each partition's clock pin and to the top's clusters. Inside a partition the
trunk runs north on M5 from the clock pin to the centre and then on M6 to the
leaf buffers. A trunk is every clock net from the root to the last buffer
level, so trunks stay on M5 and M6 in the partition and on M6 and M7 at the
top. The top's trunk from the root to the hub is three times the minimum
width on M6 and M7, with the kit's 0.072 um spacing beside a wide wire, and
so is every net of clk's tree at the top that drives no register and
reaches a load more than 60 um from its driver, such as a branch from the
hub to a clock gate in the southwest slot. ring_clk's tree is routed at
the minimum width.

The top's tree builder does not see the partition's own insertion delay. The
partitions' clock pins are therefore fed that much earlier from the top's
trunk, so that their registers and the top's registers see the clock at the
same time. Skew is at most 100 ps and insertion delay at most 595 ps across
the hierarchy, measured on the flat design.

The insertion budget at SS, derated, is given in the following table. The
partition's share is its own mean register arrival from its clock pin, which
its views stage writes, and the rest is the top's. Every register of the
flat design must arrive within the window, whose width is the skew limit.

+-----------------------------------------------+-----------+
| Item                                          | ps at SS  |
+===============================================+===========+
| Root to hub: port, root, trunk, hub           | 110       |
+-----------------------------------------------+-----------+
| Hub to partition clock pin: block hub, branch,| 140       |
| repeater, pin buffer                          |           |
+-----------------------------------------------+-----------+
| Partition pin to its registers, mean          | 260 to 290|
+-----------------------------------------------+-----------+
| Target arrival of every register, mean        | 540       |
+-----------------------------------------------+-----------+
| Window, skew limit                            | 490 to 590|
+-----------------------------------------------+-----------+
| Insertion limit                               | 595       |
+-----------------------------------------------+-----------+

The top's own branches are balanced to the latest natural branch, which is
the partitions' side, with delay cells at the hub. The top's registers
therefore have no room to arrive earlier than the partitions' registers,
and the partition's latency sets the whole tree's insertion.

ring_clk has a root buffer under its pin and a tree of the tree builder's
own, all in the north strip. The builder leaves the ring station's gated
branches later than its ungated registers, so each clock gate and the
ungated subtree get delay cells in front of them, up to the latest mean
register arrival among them. The ring station's clock gates are fixed in
the strip with their unit. When the net from such a gate to its one buffer
is over the slew target, the gate is upsized rather than given a further
buffer.

7.3 Clock gating
----------------

Each pipeline stage group has one rsmp_clock_gate, enabled by that stage's
valid or load enable. No gate serves a single register. The test enable of
each gate is scan_en, so all flops shift in mode shift.

Every memory clock is gated by its enable as well. The read and write clocks
of each fakeregfile_64x64 and fakeregfile_32x46 are gated by the read and
write enables, and the clock of each fakeram_256x64 by its chip enable. The
kit's Liberty charges a memory 1.345 pJ at every edge of each clock pin,
accessed or not, and in run R8 of the project's run records the macros took
46.7 mW of the partition's 52.9 mW. Every enable comes from a register, so each
gate's enable has the whole period.

7.4 Crossings
-------------

Only the ring station and the setup and status registers exchange data
between the two clocks. Toggles cross through rsmp_sync. The staging copy
(ring_clk) is read by u_setup only after the synchronized request shows that
it is stable, and the status snapshot (clk) is read by the ring side only
after the synchronized acknowledge. Each path between clk and ring_clk is
bounded by set_max_delay of one clk period, with its hold check removed.

8 Resets
========

8.1 Structure
-------------

Each clock domain has its own reset. rst_n is synchronized into clk by
u_reset_core and reaches every unit of the core through one register of its
own, which is placed beside the unit. These are plane_rst_n_q for the
partitions and ingest_rst_n_q, coef_rst_n_q, warp_rst_n_q, issue_rst_n_q,
merge_rst_n_q and setup_rst_n_q for the top's units. The reset thus crosses
the die as a tree of registers rather than one net, and every unit leaves
reset in the same cycle. ring_rst_n is synchronized into ring_clk by
u_reset_ring. Each reset is also synchronized into the other domain
(u_reset_core_ring and u_reset_ring_core), where it clears that domain's side
of the commit and snapshot handshakes.

The synchronizers are plain flops, and all resets after them are synchronous
and active low. No flop in the block has an asynchronous reset, because the
ASAP7 scan flops have none. The ring reset therefore takes effect at the
second ring_clk edge after the pin is seen low, and the core reset, which
passes the unit register as well, at the third clk edge. Both clocks must run
during reset.
Only control state is reset. Datapath registers and memories are not.

8.2 Behaviour
-------------

The core reset clears the column count, the coefficient buffers, the warp,
the credits, the pipeline, the output queue, the setup registers and the
status counters, and the core side of both handshakes. A commit that is
pending or held is dropped. The ring station keeps its shadows and goes on
forwarding words.

The ring reset clears the station's shadows, its staging and held copies and
STATUS, and the ring side of both handshakes. The station drops arriving
words and sends idle words. The core keeps its setup registers and goes on
processing.

Because either reset clears both sides of each handshake, neither side waits
for an answer after the other side alone was reset. No port accepts a
transfer while the logic behind it is in reset. The exact outcome at the ports
is given in the interface reference, section 7.

8.3 Minimum length
------------------

Each reset must be held for at least 80 ns. The longest path that a reset
must clear is the other domain's side of a handshake, which a core reset
reaches through u_reset_core_ring. That takes up to three ring_clk edges, two
in the synchronizer and one for the synchronous clear, or 30 ns. The far side
must then stay cleared for at least one ring_clk period before the near side
leaves reset, which gives 40 ns. 80 ns, eight ring_clk periods, doubles this.
Inside the core domain 80 ns is 84 clk cycles, far more than the 12-cycle
pipeline. The resets may be asserted alone or together, in any order and in
any cycle.

9 Power
=======

9.1 Grids
---------

Each level has a grid, as given in this table.

+------------+------------------+----------------------------+----------------------------+
| Level      | Rails            | Straps                     | Connection                 |
+============+==================+============================+============================+
| Partition  | M1 and M2        | M5 and M6                  | Power pins on the M6       |
|            |                  |                            | straps                     |
+------------+------------------+----------------------------+----------------------------+
| Top        | M1 and M2 in its | M5 and M6 over its own     | M7 via stacks from M8 to   |
|            | own rows         | cells, M8 and M9 mesh over | the partitions' M6 pins,   |
|            |                  | the whole die              | flip-chip bumps on M9      |
+------------+------------------+----------------------------+----------------------------+

M6 and M8 are both horizontal, so the top's M8 straps lie directly above the
partition's M6 straps of the same net. A partition in MX puts its VDD straps
where a partition in R0 has VSS unless the offsets are chosen for it, so the
M8 pattern over each row of partitions follows that row's strap positions and
nets. The grid is fed at flip-chip bumps on M9 at a pitch of 40 um, which are
given to sign-off as the top's power sources. Macro power is taken from the
estimates of section 5.

9.2 IR drop
-----------

The static IR drop is at most 2% of the supply on each rail. A cell in a
partition sees the top's drop at the partition's pins plus the partition's
drop from those pins, so the two drops add and the limit is divided as in this
table.

+------------+--------+------------+--------------------------------------+
| Level      | Share  | From       | To                                   |
+============+========+============+======================================+
| Top        | 1.4%   | Bumps      | Partition pins and the top's cells   |
+------------+--------+------------+--------------------------------------+
| Partition  | 0.6%   | Its pins   | Its cells and macros                 |
+------------+--------+------------+--------------------------------------+
| Sum        | 2.0%   | Bumps      | Every cell                           |
+------------+--------+------------+--------------------------------------+

The top carries the whole die's current through the M8 and M9 mesh, so it
takes the larger share. The two runs are set up so that their sum bounds the
real drop.

* The top run loads each partition copy with that partition's own workload
  power, macros included, which is sign-off's default for a hardened block.
* The partition run feeds its grid only at the positions where the top's via
  stacks land on its M6 straps, so the drop along the straps between stacks
  counts in the partition's share. Where the copies' stack positions differ,
  the run uses those of the copy with the fewest stacks.

A project script adds the two levels' figures for each partition copy and
holds the sum to 2%. Sign-off counts each memory at the kit Liberty's power,
which is several times the estimates above, so a project script also runs
the drop of each level on its final database with the memories at the
estimates and every other instance at sign-off's power.

10 Timing set-up
================

10.1 Long-life set-up
---------------------

The kit's SS, TT and FF libraries are the slow, typical and fast corners. The
slow corner is 0.63 V and 100 C, where the period of 943 ps applies. A set-up
script of the project reads the installed kit and writes the long-life
set-up for a ten-year life. It only tightens what the kit gives, and holds the
items listed below.

+----------------------------------+----------------------------------------------+
| Item                             | Value                                        |
+==================================+==============================================+
| OCV                              | 5% early and late on cells and nets at every |
|                                  | corner                                       |
+----------------------------------+----------------------------------------------+
| Aging                            | A further 6% late on every cell delay at SS, |
|                                  | so cells take 1.11 late and 0.95 early there |
+----------------------------------+----------------------------------------------+
| Macros with a typical view only  | 10% early and late, with the 6% aging on top |
|                                  | at SS                                        |
+----------------------------------+----------------------------------------------+
| Hold                             | Checked at every corner, so also at FF       |
|                                  | without aging                                |
+----------------------------------+----------------------------------------------+
| Transition                       | 75 ps on data and 45 ps on clock paths, set  |
|                                  | in the SDC                                   |
+----------------------------------+----------------------------------------------+
| Clock trunk layers               | M5 and M6 in the partition, M6 and M7 at the |
|                                  | top                                          |
+----------------------------------+----------------------------------------------+

10.2 Constraints
----------------

The clock uncertainty is 28 ps for setup and 8 ps for hold in both modes.
In the SDC each port is driven by BUFx2_ASAP7_75t_R and loaded with 4 fF.
Port delays
count from the mean clock arrival at the registers (at_mean_arrival). Each
path between clk and ring_clk is bounded as in section 7.4. A multicycle or
false path inside one clock is avoided, and any that remains has a written
reason and a proof or a testbench assertion.

Cells are mapped to LVT first, which gives the flops and clock buffers. RVT
and SLVT are allowed, and SLVT is at most 32% of the cells.

10.3 Port budgets
-----------------

The external delay of each top-level interface is given in this table. It
applies to the interface's inputs and outputs alike, so the ready signals
share their interface's figure.

+--------------------+------------+------------------------------------------------+
| Ports              | Clock      | Input and output delay                         |
+====================+============+================================================+
| swath_*            | clk        | 380 ps                                         |
+--------------------+------------+------------------------------------------------+
| coef_*             | clk        | 515 ps                                         |
+--------------------+------------+------------------------------------------------+
| half_*             | clk        | 425 ps                                         |
+--------------------+------------+------------------------------------------------+
| ring_*             | ring_clk   | 3.5 ns                                         |
+--------------------+------------+------------------------------------------------+
| scan_*             | clk        | 35% of the period in both modes (330 ps in     |
|                    |            | func, 3.5 ns in shift)                         |
+--------------------+------------+------------------------------------------------+
| rst_n, ring_rst_n  | none       | Asynchronous, bounded by set_max_delay to the  |
|                    |            | first stage of their synchronizers             |
+--------------------+------------+------------------------------------------------+

scan_out keeps its budget in mode func, so no output is unconstrained in
either mode.

The partition's port budgets come from a first split in which the top takes
55% of the period for each partition input and 60% for each output. They are
corrected from the first placed top.

+------------------+--------------+--------------------------------+
| Partition ports  | Top's share  | Delay in the partition's SDC   |
+==================+==============+================================+
| Inputs           | 55%          | 519 ps input delay             |
+------------------+--------------+--------------------------------+
| Outputs          | 60%          | 566 ps output delay            |
+------------------+--------------+--------------------------------+
| scan_in          | 35%          | 330 ps input delay, earliest   |
|                  |              | arrival 80 ps                  |
+------------------+--------------+--------------------------------+

Every other input arrives at the earliest at the mean clock arrival. The top
delivers each scan input at least 132 ps after it (run R32, at FF), and the
partition takes 80 ps of that, so that it needs no hold buffers behind those
pins.

11 Test
=======

Every flop is a scan flop on a chain, and each chain holds flops of one clock
domain only. The block has N = 16 chains, assigned as in the following table.

+----------------+-----------+----------------------------+--------------------------------+
| Chains         | Clock     | Registers                  | Length                         |
+================+===========+============================+================================+
| 2i and 2i + 1  | clk       | u_plane<i>, i = 0 to 3     | (figure from the scan stitch)  |
+----------------+-----------+----------------------------+--------------------------------+
| 8 to 14        | clk       | Top registers on clk       | (figure from the scan stitch)  |
+----------------+-----------+----------------------------+--------------------------------+
| 15             | ring_clk  | Top registers on ring_clk  | (figure from the scan stitch)  |
+----------------+-----------+----------------------------+--------------------------------+

Each chain holds at most 1,250 flops. The scan flops use the inverting output
of the ASAP7 scan cell, so the number of inversions along each chain is given
with its length. A synchronizer's first stage is stitched straight into its
second stage, so that it feeds only that flop, and no chain ends on a first
stage.

The kit's scan insertion fails on ASAP7. A project script therefore swaps the
flops for scan flops after the floorplan and stitches the chains by location
after placement. Until then the RTL carries only the ports. The partition
ties scan_out to 0, the top passes the partition chains through
(u_plane<i>.scan_in = scan_in[2i+1:2i] and scan_out[2i+1:2i] =
u_plane<i>.scan_out), and the top ties its own scan_out[15:8] to 0. Shifting
runs at 100 MHz on both clocks in mode shift.

12 Ring station and setup
=========================

The ring station (station 0x10) forwards each ring word with one register
stage. A packet is a header word, marked by the frame bit, followed by one
data word. Writes land at once in shadow registers on ring_clk, and offset
writes saturate to the register's range. Reads return within the same packet,
from the shadows or from a status mirror. The packet format, the register map
and the commit rules are given in the interface reference, sections 5 and 6.

A write to COMMIT while no commit is pending copies the shadows into the
staging copy and toggles the request. A COMMIT while one is pending copies
the shadows into the held copy at once and leaves the staging copy alone. The
held copy moves to the staging copy when the pending commit finishes. The
core loads only a set of values that the host committed as one.

u_setup reports commit_waiting while the synchronized request differs from its
acknowledge. Between bands, from the issue of a band's last group (or from
reset) to the issue of the next band's first group, a waiting commit stops the
issue. u_issue waits until the earlier band has left the gather, that is until
no group has issued for 10 cycles or none is in flight, whether or not the
next band's first group is ready. It then pulses setup_load for one cycle and
issues again from the next cycle on. u_setup loads the staging copy into its
setup registers and toggles the acknowledge. The setup registers drive
cfg_offset_x and cfg_offset_y through at most one register copy beside each
partition, and the partition registers them at its pins, so the band's first
group meets the new values in stage 3. Each band is thus processed with one
setup.

A continuous snapshot handshake keeps the status mirror current. When the
synchronized snapshot request differs from its acknowledge, u_setup copies
CLAMP_COUNT and BAND_COUNT into a snapshot register and toggles the
acknowledge. The ring side copies the snapshot into its mirror and toggles the
request again. CLAMP_COUNT saturates at 0xFFFF and BAND_COUNT wraps.

Each counter is held as a low and a high byte with a registered carry, so
that no adder spans a whole counter in the cycle after an event. The snapshot
therefore holds the exact count of one clk cycle before the copy. This lag
lies well inside the mirror's bound of 1 us, and once the block is idle
the mirror shows the exact counts.

13 Verification
===============

A bit-exact reference model in Python is written before the RTL. It computes
the outputs of a case from its swath, coefficients and setup, writes each test
case as plain hexadecimal files, and gives the exact coordinates of an output
column and the clamp counts of each ink for unit checks.

The self-checking top-level testbench is written from this specification and
the interface reference by an engineer other than the RTL's author. The
partitions are tested where they stand, through instance dut.u_plane0. All
runs together stay under 40 seconds. The workload run measures the sustained
output rate, prints it as ``FIGURE gpixel_per_s`` (at least 3.6) and gives
the activity for power. The list of runs is in the Frigatebird-RSMP test
plan.

Each check of sign-off is made by ``signoff run`` at each level, the
partition first. Scripts of the project cover the checks listed below.

+------------------------+--------------------------------------------------------+
| Check                  | Holds                                                  |
+========================+========================================================+
| Scan shift             | A shift simulation passes through every chain          |
+------------------------+--------------------------------------------------------+
| Four-state simulation  | No control output is unknown after reset (Icarus)      |
+------------------------+--------------------------------------------------------+
| Flat timing            | Setup and hold across the hierarchy                    |
+------------------------+--------------------------------------------------------+
| Clock slew             | Slew at every clock-tree pin, at each corner and mode, |
|                        | at most 45 ps                                          |
+------------------------+--------------------------------------------------------+
| Trunk layers           | Every clock trunk on its layers in the routed          |
|                        | databases                                              |
+------------------------+--------------------------------------------------------+
| Floorplan and scan     | Utilization, keep-outs, channel widths, pin sides,     |
|                        | macro orientation, chains and routing layers, in CI    |
+------------------------+--------------------------------------------------------+
| SLVT share             | At most 32% of cells                                   |
+------------------------+--------------------------------------------------------+
| Skew and insertion     | 100 ps and 595 ps across the hierarchy                 |
+------------------------+--------------------------------------------------------+
| IR drop                | The sum of the two levels at most 2% on each rail      |
+------------------------+--------------------------------------------------------+

CI runs ``signoff run --only lock,design,bench`` with mutants from the first
landing whose testbench passes and coverage from RTL freeze on, the flow
through global placement of the partition, ``signoff run --early`` at every
level and the floorplan check.

14 Decisions fixed here
=======================

The following table lists the decisions that this specification fixes and
where each is defined.

+--------------------------+------------------------------------+--------------------+
| Decision                 | Value                              | Defined in         |
+==========================+====================================+====================+
| Coordinate format        | 14.6, x wrapping at 2^14, y from   | 3.1, interface     |
|                          | the apron's top                    | reference 3.3      |
+--------------------------+------------------------------------+--------------------+
| Coefficient format       | Eight words per output column,     | 3.2, interface     |
|                          | 34-bit state with 20 fraction bits | reference 3.2 and  |
|                          |                                    | 3.3                |
+--------------------------+------------------------------------+--------------------+
| Segment lengths          | 32, 32, 32 and 24 rows             | 3.2                |
+--------------------------+------------------------------------+--------------------+
| Tag bits                 | coord_tag 2 bits, pix_tag 6 bits,  | 3.3                |
|                          | credit entry 46 bits               |                    |
+--------------------------+------------------------------------+--------------------+
| Ring packet and register | Header and data word, station 0x10 | Interface          |
| map                      |                                    | reference 5        |
+--------------------------+------------------------------------+--------------------+
| Clamp and band-edge      | Rows 0 to 127 with the host's      | 3.5                |
| rules                    | apron, columns F to L, window      |                    |
|                          | limits counted                     |                    |
+--------------------------+------------------------------------+--------------------+
| Window and credits       | 32 slots, LOW = max(F, min(X0 - 6, | 4.2 to 4.4         |
|                          | L)), 32 credits                    |                    |
+--------------------------+------------------------------------+--------------------+
| Reset length             | 80 ns for each reset, alone or     | 8.3                |
|                          | together                           |                    |
+--------------------------+------------------------------------+--------------------+
| Scan chains              | N = 16, at most 1,250 flops each   | 11                 |
+--------------------------+------------------------------------+--------------------+
| Gathered columns         | GATHER_COLUMNS = 2                 | 14.1               |
+--------------------------+------------------------------------+--------------------+

14.1 Gathered columns
---------------------

GATHER_COLUMNS sets how many consecutive source columns a group reads in one
cycle, and it moves the partition's size more than any other choice. The
partition was synthesized at each setting from 2 to 4 and the setting nearest
the planned 22,000 cells was kept. The counts are given in the table below,
and the run record of the first synthesis gives the run.

+----------------+------------------+------------------+
| GATHER_COLUMNS | Partition cells  | Flops            |
+================+==================+==================+
| 2              | 22,299           | 1,689            |
+----------------+------------------+------------------+
| 3              | 25,612           | 1,781            |
+----------------+------------------+------------------+
| 4              | 27,430           | 1,846            |
+----------------+------------------+------------------+

With two columns, the four pixels of a group must lie in one source column
(after the ink's offset) to be interpolated in full. A group whose x crosses
a column boundary within its four rows is clamped, and the clamped pixels
take the window's last column for their right-hand neighbours. Such pixels
are counted in CLAMP_COUNT. A warp that moves x by k columns along an output
column crosses about k boundaries, so about k of its 30 groups clamp one or
more pixels. Media stretch alone, which moves x from one output column to the
next but not within a column, clamps nothing.

