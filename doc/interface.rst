.. ---------------------------------------------------------------
.. interface.rst               Ports, formats and registers
.. ---------------------------------------------------------------

====================================
Frigatebird-RSMP interface reference
====================================

1 Overview
==========

The resampler ``rsmp_top`` takes source bands of four inks column by column,
warps them along a piecewise cubic displacement and returns one beat of four
output pixels per ink per cycle. This document gives every port, data format
and register, and what is seen at them, exactly enough to verify the block
from its pins. All sizes below are for ``GATHER_COLUMNS`` = 2 (called G).

Numbers are little-endian throughout: bit 0 is the least significant bit, byte
j of a word occupies bits 8j+7 to 8j. Fixed-point values are written as
integer.fraction bit counts, so 14.6 is a 20-bit value with six fraction bits.

2 Top-level ports
=================

2.1 Port list
-------------

The top-level ports are listed in the table below. Every data input and
output is registered next to its pin.

+------------------------+-----+-------+-------+-----------------------------------------------+
| Port                   | Dir | Width | Edge  | Function                                      |
+========================+=====+=======+=======+===============================================+
| clk                    | in  | 1     | north | Core clock, 943 ps                            |
+------------------------+-----+-------+-------+-----------------------------------------------+
| rst_n                  | in  | 1     | north | Core reset, active low, asynchronous input    |
+------------------------+-----+-------+-------+-----------------------------------------------+
| ring_clk               | in  | 1     | north | Ring clock, 10 ns, asynchronous to clk        |
+------------------------+-----+-------+-------+-----------------------------------------------+
| ring_rst_n             | in  | 1     | north | Ring reset, active low, asynchronous input    |
+------------------------+-----+-------+-------+-----------------------------------------------+
| ring_in_data           | in  | 16    | north | Ring word in                                  |
+------------------------+-----+-------+-------+-----------------------------------------------+
| ring_in_frame          | in  | 1     | north | Ring word in is a header                      |
+------------------------+-----+-------+-------+-----------------------------------------------+
| ring_out_data          | out | 16    | north | Ring word out                                 |
+------------------------+-----+-------+-------+-----------------------------------------------+
| ring_out_frame         | out | 1     | north | Ring word out is a header                     |
+------------------------+-----+-------+-------+-----------------------------------------------+
| scan_en                | in  | 1     | north | Scan shift enable, 0 in mode func             |
+------------------------+-----+-------+-------+-----------------------------------------------+
| scan_in                | in  | 16    | north | Scan chain inputs                             |
+------------------------+-----+-------+-------+-----------------------------------------------+
| scan_out               | out | 16    | north | Scan chain outputs                            |
+------------------------+-----+-------+-------+-----------------------------------------------+
| swath_valid            | in  | 1     | west  | Swath beat valid                              |
+------------------------+-----+-------+-------+-----------------------------------------------+
| swath_ready            | out | 1     | west  | Swath beat accepted, from a register          |
+------------------------+-----+-------+-------+-----------------------------------------------+
| swath_data             | in  | 256   | west  | Eight rows of one source column, four inks    |
+------------------------+-----+-------+-------+-----------------------------------------------+
| swath_last             | in  | 1     | west  | Beat is the last of the band                  |
+------------------------+-----+-------+-------+-----------------------------------------------+
| coef_valid             | in  | 1     | west  | Coefficient word valid                        |
+------------------------+-----+-------+-------+-----------------------------------------------+
| coef_ready             | out | 1     | west  | Coefficient word accepted, from a register    |
+------------------------+-----+-------+-------+-----------------------------------------------+
| coef_data              | in  | 64    | west  | Coefficient word                              |
+------------------------+-----+-------+-------+-----------------------------------------------+
| coef_last              | in  | 1     | west  | Word is the last of the band                  |
+------------------------+-----+-------+-------+-----------------------------------------------+
| half_valid             | out | 1     | south | Output beat valid                             |
+------------------------+-----+-------+-------+-----------------------------------------------+
| half_ready             | in  | 1     | south | Output beat accepted                          |
+------------------------+-----+-------+-------+-----------------------------------------------+
| half_data              | out | 160   | south | Four pixels of 10 bits for each of four inks  |
+------------------------+-----+-------+-------+-----------------------------------------------+
| half_first             | out | 1     | south | Beat is the first of an output column         |
+------------------------+-----+-------+-------+-----------------------------------------------+
| half_last              | out | 1     | south | Beat is the last of a band                    |
+------------------------+-----+-------+-------+-----------------------------------------------+

2.2 Handshakes
--------------

Swath, coefficient and halftone interfaces use valid/ready. A beat transfers
at a rising edge of clk where valid and ready are both 1. The sender must hold
valid, data and the last bit until the transfer and must not make valid wait
for ready. swath_ready and coef_ready come from registers, so ready is
decided one cycle ahead, and a two-entry skid buffer behind each input
register holds the beat that transfers in the cycle in which the block
decides to lower ready. half_valid and the half data come from the output
register. half_ready may be changed in any cycle, and a beat is never lost or
repeated: the output register loads the next beat only in a cycle where the
current one transfers or half_valid is 0.

The block raises no ready and no valid while the logic behind it is in reset.

3 Data formats
==============

3.1 Swath beat
--------------

A band holds 128 source lines. Its columns arrive in order, each as 16 beats
w = 0 to 15, and each beat holds eight consecutive rows of that column for all
four inks, as shown in this table.

+----------------------------+---------------------------------------------+
| Bits of swath_data         | Content                                     |
+============================+=============================================+
| 64i+8j+7 to 64i+8j         | Ink i (0 to 3), source row 8w+j (j 0 to 7)  |
+----------------------------+---------------------------------------------+

swath_last is read only on beat 15 of a column. It marks that column as the
last column of the band, and it is ignored on beats 0 to 14. Rows 0 to 3 and
124 to 127 of a band are the apron, which the host repeats from the
neighbouring bands, and rows 4 to 123 carry output lines 0 to 119.

Source columns are counted from 0 after reset, continuously across bands, and
the count wraps at 16384. The count of a column is its x coordinate in whole
columns, and its slot in the column window is the count modulo 32.

3.2 Coefficient word
--------------------

Each output column is described by eight coefficient words, sent in the order
segment 0 x, segment 0 y, segment 1 x, segment 1 y, and so on to segment 3 y.
The segments cover output rows 0 to 31, 32 to 63, 64 to 95 and 96 to 119, so
they hold 8, 8, 8 and 6 groups of four rows. One word gives the state of one
axis at the first row of its segment, in the format below.

+----------+-------+---------------------------------------------------------+
| Bits     | Field | Meaning                                                 |
+==========+=======+=========================================================+
| 19 to 0  | V     | Coordinate at the segment's first row, 14.6 unsigned    |
+----------+-------+---------------------------------------------------------+
| 37 to 20 | D1    | First forward difference per row, signed, 12 fraction   |
|          |       | bits                                                    |
+----------+-------+---------------------------------------------------------+
| 51 to 38 | D2    | Second difference, signed, 16 fraction bits             |
+----------+-------+---------------------------------------------------------+
| 63 to 52 | D3    | Third difference, signed, 20 fraction bits              |
+----------+-------+---------------------------------------------------------+

coef_last marks the last word of a band's last output column. The number of
words in a band must be a multiple of eight. A band's coefficients start in a
fresh half of the coefficient buffer, and one half holds 32 output columns.

3.3 Warp evaluation
-------------------

The evaluator keeps, for each axis, a 34-bit state of value and three
differences, all with 20 fraction bits and all taken modulo 2^34. A word is
loaded as

* S = V * 2^14,
* T1 = sign-extended D1 * 2^8,
* T2 = sign-extended D2 * 2^4,
* T3 = sign-extended D3.

For the group of output rows 4g to 4g+3 whose first row's state is (S, T1,
T2, T3), the four coordinates are bits 33 to 14 of

* row 4g: S,
* row 4g+1: S + T1,
* row 4g+2: S + 2 T1 + T2,
* row 4g+3: S + 3 T1 + 3 T2 + T3,

and the state of the next group in the segment is

* S' = S + 4 T1 + 6 T2 + 4 T3,
* T1' = T1 + 4 T2 + 6 T3,
* T2' = T2 + 4 T3,
* T3' = T3.

At a segment's first group the state is the segment's word, whatever the
previous segment left. The x axis gives x coordinates and the y axis gives y
coordinates.

3.4 Coordinate limits
---------------------

The host must keep the warp within the limits below. The limits on x in a
column, on X0 and on the length of a band keep the column window, the issue
test and the column distance of 3.5 working, and outside them the output
pixels are not specified and the block may stall until it is reset. The
limits on y, on the spread of a group and on x within the band's columns are
those of correct printing, and outside them the pixels are still exactly as
3.5 defines them, clamped.

+------------------------------+----------------------------------------------------+
| Quantity                     | Limit                                              |
+==============================+====================================================+
| x in one output column       | From X0 - 2 to X0 + 12, where X0 is the column's   |
|                              | x at row 0 rounded down                            |
+------------------------------+----------------------------------------------------+
| X0 of successive columns of  | Never decreasing, and rising by at most 4 from one |
| one band                     | column to the next                                 |
+------------------------------+----------------------------------------------------+
| X0 of a band's first column  | From F - 2 to F + 12, where F is the band's first  |
|                              | column                                             |
+------------------------------+----------------------------------------------------+
| y of output row r            | From r + 1 to r + 7 (three lines of displacement   |
|                              | around the apron's offset of four)                 |
+------------------------------+----------------------------------------------------+
| x of one group               | Column floors of the four pixels, after the        |
|                              | offset, within G - 2 = 0 of each other (one        |
|                              | column), or clamped                                |
+------------------------------+----------------------------------------------------+
| x of a band                  | Within the band's first and last columns (F and    |
|                              | L), or clamped. X0 at most L + 496, so that no     |
|                              | pixel lies more than 512 columns past L after the  |
|                              | offset, and the band at most 15,360 columns long,  |
|                              | so that d of 3.5 stays within its range            |
+------------------------------+----------------------------------------------------+
| Differences of one segment   | The word format's ranges: D1 within +-32, D2       |
|                              | within +-1/8 and D3 within +-1/512 per row         |
+------------------------------+----------------------------------------------------+

3.5 Gather and interpolation
----------------------------

The coordinate of pixel p of a group (p = 0 to 3 for rows 4g to 4g+3) is
(x_p, y_p). Each ink i adds its registration offsets and works on

* xs = (x_p + OFFSET_X[i]) modulo 2^20, with cx = xs[19:6] and fx = xs[5:0],
* ys = y_p + OFFSET_Y[i] as a signed 20-bit sum, with ry = ys >> 6
  (arithmetic) and fy = ys[5:0].

Rows are clamped to the band, so the two source rows are r0 = clamp(ry, 0,
127) and r1 = clamp(ry + 1, 0, 127). Columns are clamped to the band's first
column F and to L, which is the band's last column once that column is
complete and until then the newest complete column. The column distance d =
(cx - F) modulo 2^14 is read as a number from -512 to 15,871, so a value of
15,872 or more stands for that value minus 16,384. With e = (L - F) modulo
2^14, the relative columns are k0 = clamp(d, 0, e) and k1 = clamp(d + 1, 0,
e).

The group then reads a window of G consecutive columns and two consecutive row
words, which always fall in distinct banks. The window starts at column B =
min over p of k0 and at row word W = (min over p of r0) >> 3. Each pixel's
columns k0 - B and k1 - B are limited to G - 1, and its rows r0 - 8W and r1 -
8W to 15. A pixel that needed either limit is counted as clamped in its ink's
CLAMP_COUNT register.

With a, b, c and d the source bytes at (column k0, row r0), (k1, r0), (k0, r1)
and (k1, r1), the output is computed exactly as

* h0 = a (64 - fx) + b fx,
* h1 = c (64 - fx) + d fx,
* v = h0 (64 - fy) + h1 fy,
* pixel = (v + 512) >> 10, a 10-bit value from 0 to 1020.

3.6 Halftone beat
-----------------

One beat holds the four pixels of one group for all four inks, as shown in
this table. Beats leave in issue order, which is output column by output
column, 30 beats to a column and rows ascending within a column.

+-----------------------------+---------------------------------------------+
| Bits of half_data           | Content                                     |
+=============================+=============================================+
| 40i+10p+9 to 40i+10p        | Ink i, pixel p (output row 4g+p)            |
+-----------------------------+---------------------------------------------+

half_first is 1 on the first beat of every output column (g = 0), and
half_last is 1 on the last beat of a band's last output column.

4 Flow control
==============

4.1 Issue
---------

The warp issues one group a cycle. A group with first column c0 = floor of the
smallest x of its four pixels is issued only when all of the following hold.

* A credit is free. The credit buffer has 32 entries, and a credit returns two
  cycles after its entry is read towards the output queue.
* Every column from c0 - 4 to c0 + G + 4 that lies within the band is
  complete, or the band's last column is complete.
* No setup commit is waiting to be loaded at the start of a band (see 6.3).

4.2 Column window
-----------------

The ingest writes a source column into slot (column modulo 32). It accepts the
first beat of column c only when c - 32 is below the lowest column that any
group still to be issued or not yet past its SRAM read can read. That bound is

* LOW = max(F, min(X0 - 6, L)),

taken over the oldest output column that has a group before its SRAM read. F
is that column's band's first column, X0 is as in 3.4, and 6 is the sum of the
backward travel of 2 columns and the offset of 4. L is the band's last column,
which enters the bound once the band's last column is complete. Until
then the bound is max(F, X0 - 6). Columns are compared as distances from F,
read as in 3.5. LOW takes a column's value six cycles after the column's first
group is issued, and a band's F six cycles after the band's last group is
issued, and it is 0 after reset. The limits of 3.4 on X0 keep every group that
is still to be issued at or above LOW and within reach of the ingest, which
can run up to column LOW + 31. LOW never passes L. Before the band's end is
known, a column's first group issues only when the columns up to X0 + 4 are
complete, so X0 - 6 then lies below L. The ingest therefore writes no column
beyond L + 31, and a group that reads column L through the clamp of 3.5 finds
it in its slot. A column is complete once its 16th beat has been written to
the banks of every ink.

Because of these two rules no bank read meets a write on one address, and a
group reads only complete columns of its own band.

4.3 Simultaneous events
-----------------------

The table below gives the outcome wherever two requests can meet on one
resource in one cycle.

+----------------------------------------+---------------------------------------------+
| Requests                               | Outcome                                     |
+========================================+=============================================+
| Bank write and gather read on one slot | Cannot occur: 4.2 keeps the write 32        |
|                                        | columns ahead of every read of that slot    |
+----------------------------------------+---------------------------------------------+
| Credit return and issue in one cycle   | Both take effect, the count is unchanged    |
+----------------------------------------+---------------------------------------------+
| swath_last with ready low              | The beat and its last bit are held by the   |
|                                        | sender, and the band ends when it transfers |
+----------------------------------------+---------------------------------------------+
| coef_last with ready low               | As for swath_last                           |
+----------------------------------------+---------------------------------------------+
| Ring write to an offset while a commit | The shadow changes at once, and neither the |
| is pending                             | staging copy nor the held copy changes      |
+----------------------------------------+---------------------------------------------+
| COMMIT while a commit is pending       | The shadows are copied to the held copy,    |
|                                        | replacing any earlier held copy             |
+----------------------------------------+---------------------------------------------+
| Setup load and a band's first group    | The group waits until the load is done      |
+----------------------------------------+---------------------------------------------+
| COMMIT in the cycle in which a pending | The shadows go straight to the staging      |
| commit finishes, nothing held          | copy, so STATUS bit 1 is not seen           |
+----------------------------------------+---------------------------------------------+
| COMMIT while the ring side sees the    | Dropped, at the ring_clk edges that 7.1     |
| core in reset                          | gives                                       |
+----------------------------------------+---------------------------------------------+

5 Ring
======

5.1 Packets
-----------

The ring carries one 16-bit word and a frame bit per ring_clk cycle. Each word
leaves the station one ring_clk cycle after it arrives. A packet is a header
word with frame 1 followed by one data word with frame 0. An idle word has
frame 0 and data 0. The header holds the fields in this table.

+----------+-----------+------------------------------------------------+
| Bits     | Field     | Meaning                                        |
+==========+===========+================================================+
| 15       | WRITE     | 1 for a write, 0 for a read                    |
+----------+-----------+------------------------------------------------+
| 14 to 8  | STATION   | Station address, 0x10 for this block           |
+----------+-----------+------------------------------------------------+
| 7 to 0   | ADDRESS   | Register address                               |
+----------+-----------+------------------------------------------------+

A packet for another station passes unchanged. For this station, a write
passes unchanged and writes the register when its data word arrives. A read
leaves with its data word replaced by the register's value. A frame-0 word that
does not follow a header passes unchanged and does nothing, and a header that
follows a header cancels the first. Words that arrive while the station is in
reset are dropped, and the station sends idle words then.

5.2 Registers
-------------

The register map is given in this table. Unlisted addresses read 0 and ignore
writes. Writes to read-only registers are ignored.

+---------+-----------------+--------+------------------------------------------------+
| Address | Name            | Access | Content                                        |
+=========+=================+========+================================================+
| 0x00    | ID              | R      | 0x5253                                         |
+---------+-----------------+--------+------------------------------------------------+
| 0x01    | STATUS          | R      | Bit 0 commit pending, bit 1 commit held        |
+---------+-----------------+--------+------------------------------------------------+
| 0x02    | COMMIT          | W      | Any write commits the shadows (6.2), reads 0   |
+---------+-----------------+--------+------------------------------------------------+
| 0x10+i  | OFFSET_X[i]     | RW     | Ink i column offset, signed, 1/64 column,      |
|         |                 |        | from -256 to 256                               |
+---------+-----------------+--------+------------------------------------------------+
| 0x14+i  | OFFSET_Y[i]     | RW     | Ink i line offset, signed, 1/64 line, from -64 |
|         |                 |        | to 64                                          |
+---------+-----------------+--------+------------------------------------------------+
| 0x20+i  | CLAMP_COUNT[i]  | R      | Ink i pixels clamped to the window,            |
|         |                 |        | saturating at 0xFFFF                           |
+---------+-----------------+--------+------------------------------------------------+
| 0x24    | BAND_COUNT      | R      | Bands completed at the output, modulo 2^16     |
+---------+-----------------+--------+------------------------------------------------+

A write to an offset takes the 16-bit data as a signed number and saturates
it to the register's range, so a write of 0x0400 (16 columns) to OFFSET_X
stores 256. OFFSET_X and OFFSET_Y read back the shadow value, sign-extended
to 16 bits. CLAMP_COUNT and BAND_COUNT are read from a mirror that follows
the core within 1 us.

6 Setup
=======

6.1 Shadows and setup registers
-------------------------------

Offsets written over the ring land in shadow registers on ring_clk. The
gather uses setup registers on clk, which change only through a commit and
only between bands. After reset the setup registers and the shadows are 0.

6.2 Commit
----------

A write to COMMIT while no commit is pending copies the shadows to the staging
register, sets STATUS bit 0 and starts a handshake to clk. When the core has
loaded the staging register into its setup registers, the handshake returns
and bit 0 clears. A write to COMMIT while bit 0 is set copies the shadows to
the held copy instead and sets bit 1, replacing any earlier held copy. When
the pending commit finishes, the held copy moves to the staging register and
starts its own handshake, so bit 0 stays set and bit 1 clears. Every set that
the core loads is exactly a set of shadow values that the host committed.

6.3 Load
--------

The core loads a pending commit only before the first group of a band is
issued, and only once every group of the earlier band has left the gather
pipeline. The first group of that band waits for the load. Between bands, a
commit is loaded as soon as its request reaches the core and the earlier
band has left the gather pipeline, without waiting for the next band's
coefficients. Every band therefore uses one setup throughout. The commit
request reaches the core within two ring_clk cycles and three clk cycles of
the COMMIT data word. A commit whose request has reached the core before a
band's first group is issued applies to that band, and one that arrives
later applies to the next band, so a host that needs a given band to change
writes COMMIT at least 40 ns before that band's first coefficient word.

7 Reset
=======

7.1 Core reset
--------------

rst_n is sampled by a two-stage synchronizer on clk and reaches every unit
of the core through one further register, so the core enters reset at the
third clk edge after rst_n falls and leaves it at the third edge after rst_n
rises, and all units, the partitions among them, leave reset in the same
cycle. The port registers take the reset at the next edge, so swath_ready,
coef_ready and half_valid are 0 from the fourth edge after rst_n falls until
at least the fourth edge after it rises.
While the core is in reset it holds swath_ready, coef_ready and half_valid at 0
and discards all its state: the column count, the coefficient buffers, the
warp, the credits, the pipeline, the output queue, the setup registers and
the status counters. A commit that is pending or held is dropped, and
STATUS reads 0 once the ring side has seen the reset. A COMMIT whose data
word arrives at a ring_clk edge from the second after rst_n falls to the
first after it rises is dropped, and a later one is taken (one edge later
where rst_n changes close to a ring_clk edge). The ring station keeps its
shadows and goes on forwarding words.

7.2 Ring reset
--------------

ring_rst_n is sampled by a two-stage synchronizer on ring_clk, so the
station enters reset at the second ring_clk edge after ring_rst_n falls and
leaves it at the second edge after ring_rst_n rises. While the station is in
reset it drops arriving words, sends idle words and clears its shadows, its
staging and held copies, its status mirror and STATUS. ring_out_data and
ring_out_frame carry idle words from the third ring_clk edge after
ring_rst_n falls to the second edge after it rises. The core keeps its setup
registers and goes on processing. A handshake in progress is abandoned on
both sides. A commit that the core has not loaded by the third clk edge
after ring_rst_n falls is dropped.

7.3 Minimum length
------------------

Each reset must be held for at least 80 ns, which is eight ring_clk cycles,
so that it reaches the synchronizers of both clock domains and clears both
sides of every handshake. The resets may be asserted alone or together, in
any order and in any cycle. Both clocks must run while a reset is asserted.
Outside reset either clock may stop, and the block goes on from where it
stopped when it runs again.

8 Scan
======

The block has 16 scan chains. scan_in[k] feeds chain k and scan_out[k] ends
it. Chains 0 and 1 run through u_plane0, 2 and 3 through u_plane1, 4 and 5
through u_plane2 and 6 and 7 through u_plane3. Chains 8 to 14 hold the top's
clk registers and chain 15 holds its ring_clk registers. Shifting runs with
scan_en at 1 and both clocks at 100 MHz. Scan flops use the inverting output
of the ASAP7 scan cell, so the number of inversions along each chain is given
with the chain lengths in the specification.

9 Partition ports
=================

The partition ``rsmp_plane`` has the ports listed below, and all its signal
pins lie on the south edge in R0. Every data input is registered next to its
pin, with at most two gates before the register where a bank write enable is
decoded, and every output comes from a register. rst_n, which the top
already drives from a register, and scan_en go straight to the logic they
control, and coord_valid also enables the input stage's clock gate.

+-------------------+-----+-------+-------------------------------------------------+
| Port              | Dir | Width | Function                                        |
+===================+=====+=======+=================================================+
| clk               | in  | 1     | Core clock                                      |
+-------------------+-----+-------+-------------------------------------------------+
| rst_n             | in  | 1     | Synchronous reset, active low                   |
+-------------------+-----+-------+-------------------------------------------------+
| coord_valid       | in  | 1     | Group valid                                     |
+-------------------+-----+-------+-------------------------------------------------+
| coord_data        | in  | 160   | Pixel p: x at 40p+19 to 40p, y at 40p+39 to     |
|                   |     |       | 40p+20                                          |
+-------------------+-----+-------+-------------------------------------------------+
| coord_tag         | in  | 2     | Bit 0 first group of a column, bit 1 last       |
|                   |     |       | group of a band                                 |
+-------------------+-----+-------+-------------------------------------------------+
| coord_first_col   | in  | 14    | F, the band's first column                      |
+-------------------+-----+-------+-------------------------------------------------+
| coord_last_col    | in  | 14    | L, the last column that the group may read      |
+-------------------+-----+-------+-------------------------------------------------+
| bank_wr_valid     | in  | 1     | Bank write valid                                |
+-------------------+-----+-------+-------------------------------------------------+
| bank_wr_slot      | in  | 5     | Column slot                                     |
+-------------------+-----+-------+-------------------------------------------------+
| bank_wr_word      | in  | 4     | Row word (rows 8w to 8w+7)                      |
+-------------------+-----+-------+-------------------------------------------------+
| bank_wr_data      | in  | 64    | Eight rows of this ink                          |
+-------------------+-----+-------+-------------------------------------------------+
| cfg_offset_x      | in  | 10    | Setup OFFSET_X of this ink                      |
+-------------------+-----+-------+-------------------------------------------------+
| cfg_offset_y      | in  | 8     | Setup OFFSET_Y of this ink                      |
+-------------------+-----+-------+-------------------------------------------------+
| pix_valid         | out | 1     | Pixels valid, eight cycles after coord_valid    |
+-------------------+-----+-------+-------------------------------------------------+
| pix_data          | out | 40    | Pixel p at 10p+9 to 10p                         |
+-------------------+-----+-------+-------------------------------------------------+
| pix_tag           | out | 6     | Bits 1 and 0 the coord_tag, bits 5 to 2 the     |
|                   |     |       | clamp flag of pixels 3 to 0                     |
+-------------------+-----+-------+-------------------------------------------------+
| scan_en           | in  | 1     | Scan shift enable                               |
+-------------------+-----+-------+-------------------------------------------------+
| scan_in           | in  | 2     | Scan chain inputs                               |
+-------------------+-----+-------+-------------------------------------------------+
| scan_out          | out | 2     | Scan chain outputs                              |
+-------------------+-----+-------+-------------------------------------------------+

Bank (q, r), for q = 0 to 3 and r = 0 to 1, holds the source columns whose slot
s has s[1:0] = q and the row words w with w[0] = r, at address {s[4:2],
w[3:1]}. Byte j of the word at that address is row 8w+j. The banks are
instances u_bank0 to u_bank7 of ``rsmp_bank`` (bank (q, r) is u_bank{2q+r}).
