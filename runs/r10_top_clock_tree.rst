.. ---------------------------------------------------------------
.. r10_top_clock_tree.rst      Run R10, clock tree trials at the top
.. ---------------------------------------------------------------

=====================================================
R10 Clock tree trials on the first pass's top
=====================================================

The clock tree stage of the top was run alone, six threads, on run R9's
scanned database (build/rsmp_top/3_scan.odb of commit fd2c889, RTL of
commit 60d04d9), from a copy of the flow scripts, five times while the
causes below were found. The last trial's scripts are those of commit
faac3be. Figures are the stage's own estimate at SS with the long-life
derates, in ps.

Causes
======

Run R9 ended with register arrivals from 440.6 to 825.8 ps. Walking the
tree from the latest registers showed the cause of the tail::

    clk_split_115/A        BUFx16f  ( 39.4, 277.8)  arr 399.7  slew 136.3
      clkbuf_2_0__f_clk_free_8/A    ( 63.7, 277.6)  arr 476.7
        clk_repeat_229/A   BUFx8    ( 65.1, 153.9)  arr 523.2
          clk_repeat_216/A BUFx8    ( 64.7, 153.6)  arr 560.9
          ...              (ten repeaters along y = 153.9)
            u_issue.g_broadcast[0].valid_q_reg/CLK  arr 825.8

One branch of ungated registers held both north-strip registers and four
registers in the bus channel. Its buffers stood in the strip, its nets
crossed u_plane0, and every repeater halfway along them was legalized onto
the partition's south edge, so the slew repair added another each pass.
Three further faults were read from the trials' own walks:

- All four partition pins hung on one branch, reached 278 to 326 ps apart
  by 48 ps, and u_plane3's pin, 140 um from the hub, set the balancing
  target for every branch (578.7 ps).
- Split copies of the shared delay cell and of the own hubs hung on the
  hub's net, 24 of them, which slowed the partitions' side by 45 ps, and on
  the shared cell's net (18 loads, 107 ps of slew).
- A shared delay sized from the estimate before the slew repair put every
  own branch 60 ps above the blocks, which the balancing can only follow
  up, and the slew repair after the last balancing moved branches by up to
  90 ps.

Fixes
=====

Each fix is in commit faac3be: registers north of every partition hang on a
north hub beside the root; the partitions' pins have a branch each, from a
block hub in the bus channel between them; the own hubs sit behind one
shared cell; no split copy hangs on the port's, the hub's or the shared
cell's net; repeaters and split copies stand on rows and off every macro;
the balancing runs once more after the last slew repair.

Results
=======

The following table compares run R9's tree with the last trial, both on
R9's netlist.

+-----------------------------+------------+-------------+
| Figure                      | R9         | R10, trial 5|
+=============================+============+=============+
| Register arrival, min       | 440.6      | 538.7       |
+-----------------------------+------------+-------------+
| Register arrival, mean      | 595.8      | 554.5       |
+-----------------------------+------------+-------------+
| Register arrival, max       | 825.8      | 607.4       |
+-----------------------------+------------+-------------+
| Skew                        | 385.2      | 68.7        |
+-----------------------------+------------+-------------+
| Worst clock slew, estimate  | 213.6      | 160.3       |
+-----------------------------+------------+-------------+
| Clock cells                 | 1,107      | 991         |
+-----------------------------+------------+-------------+
| Setup WNS after repair      | -50.0      | -51.4       |
+-----------------------------+------------+-------------+
| Hold WNS at FF after repair | -109.3     | +10.7       |
+-----------------------------+------------+-------------+

The worst estimated slews left are the ring clock's first nets (its root
buffer had been legalized 80 um from the pin, now fixed under the pin
before placement) and two own hubs' nets (57 to 71 ps), which may not be
split. The partitions' side is now the latest natural branch, at the
partition's mean latency plus about 290 ps to its pin, so the insertion
budget rests on the partition's own latency (the specification,
section 7.2).

Not checked
===========

The trials were not routed. Their setup figure is that of R9's RTL, whose
reset path the RTL of commit 2f6cda0 shortens.
