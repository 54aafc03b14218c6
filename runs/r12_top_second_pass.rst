.. ---------------------------------------------------------------
.. r12_top_second_pass.rst     Run R12, the top on the new RTL and tree
.. ---------------------------------------------------------------

=============================================
R12 The top on the new RTL and clock tree
=============================================

rsmp_top was rebuilt from synthesis to GDS (``make final LEVEL=rsmp_top``,
six threads) with the RTL of commit 2f6cda0, the clock tree of commit
faac3be and the partition views of run R11, and signed off whole. The
partition was rebuilt (run R13) while that sign-off ran, so its LVS item
for the partition's cell and everything after it mix two partition
layouts; the run is kept for its timing, transitions and tree, which
decided run R14.

Stages
======

The stage figures are given below, at SS with the long-life derates, in
ps, from the stage summaries.

+----------------------------+----------+-----------+------------------+
| Stage                      | Time (s) | Setup WNS | Hold WNS         |
+============================+==========+===========+==================+
| Global placement           | 125      | +38.4     | --               |
+----------------------------+----------+-----------+------------------+
| Clock tree and repair      | 330      | -11.6     | +10.4 FF         |
+----------------------------+----------+-----------+------------------+
| Routing, no repair         | 1526     | -78.8     | -54.8 (SS)       |
+----------------------------+----------+-----------+------------------+
| ECO stage, no round        | 98       | -107.8    | -52.5 (SS)       |
+----------------------------+----------+-----------+------------------+
| Final, extracted           | 152      | -107.8    | -52.5 SS, -11.7  |
|                            |          |           | FF               |
+----------------------------+----------+-----------+------------------+

Global placement took 125 s against 1,479 s in run R9, since the
congestion estimate after it no longer spends 23 minutes on rip-up. The
tree stage estimated register arrivals of 534.8 to 564.5 ps (mean 550.2)
with 29.7 ps of skew, against 440.6 to 825.8 ps in run R9.

Worst paths
===========

Setup misses by 107.8 ps from the core reset's synchronizer, fixed in the
north strip, to u_plane3's reset copy in the bus channel. The data path
crosses the plain channel in one wire that the repair could not buffer::

    1   35.4   57.3   27.0  800.6 v wire30069/Y (BUFx4f_ASAP7_75t_L)
    1    1.1   22.9  189.1  989.6 v wire30068/Y (BUFx4f_ASAP7_75t_L)

Hold misses by 52.5 ps at SS (11.7 ps at FF) from scan inputs into
north-strip registers, whose branch hangs on the north hub behind fifteen
delay cells: the launch reference arrives at 407.7 ps early and the
capture register at 555.0 ps late, so the cells' early and late derates
alone spread them by about 55 ps.

Transitions fail on 339 data pins at SS, worst 482 ps at wire30429/A.
Each of the worst nets runs from the north strip to a repeater that
legalization put on a partition's south edge, routed on M2 and M3.

Sign-off
========

The whole run gave, among others::

    OPEN  electrical   slew/func/SS: 339 pins over; worst wire30429/A 0.4818 ns
    OPEN  slack        setup/func/SS: -0.10784 ns ... hold/func/SS: -0.0525 ns
    OPEN  ir           power.sources: ['M9', 19.26, 17.37] lies on no wire of VDD

In the whole run the ir check stopped on the bump list, before any drop
was computed, as in run R9; a run of ir alone on run R9's database had
read the same list without complaint.

Fixes for run R14
=================

Commit eab6187 leaves the synchronizers into clk to the placer, repairs
hold after the tree with 40 ps in hand, and has the top's global routing
assign layers by resistance.
