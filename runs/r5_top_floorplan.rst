.. ---------------------------------------------------------------
.. r5_top_floorplan.rst        Run R5, first top floorplan and placement
.. ---------------------------------------------------------------

======================================
R5 First top floorplan and placement
======================================

The top was floorplanned and placed at commit a97752c's RTL with the scripts
in flow/rsmp_top/, on a scratch copy of the common stages, since those could
not yet read the partition's views. The four partitions stood in as blocks,
read from an abstract and Liberty timing models written from the placed
partition of run R3. Timing is at SS with the long-life derates and ideal
clocks.

The die is a polygon: this OpenROAD takes an L-shaped die and core in
initialize_floorplan, and rows, taps, the grid, placement and global routing
keep to it. The bounding box is 263.520 x 286.740 um. The notch of 92.448 x
114.750 um (35.1% of the width, 40.0% of the height) is also covered by
placement and routing obstructions on every layer. The slots are given in
the table below.

+----------------------+-------------------------------------------+
| Item                 | Place (um)                                |
+======================+===========================================+
| Top logic            | x 2.16 to 84.24, y 2.16 to 123.12         |
+----------------------+-------------------------------------------+
| u_plane2, MX         | origin (94.608, 2.16)                     |
+----------------------+-------------------------------------------+
| u_plane3, MX         | origin (183.168, 2.16)                    |
+----------------------+-------------------------------------------+
| u_plane0, R0         | origin (2.16, 155.52)                     |
+----------------------+-------------------------------------------+
| u_plane1, R0         | origin (90.72, 155.52)                    |
+----------------------+-------------------------------------------+
| Plain channels       | 10.368 wide, no rows                      |
+----------------------+-------------------------------------------+
| Bus channel          | y 123.12 to 155.52                        |
+----------------------+-------------------------------------------+
| North strip          | y 276.48 to 284.58, west of the notch     |
+----------------------+-------------------------------------------+

The bus channel carries about 620 nets at its west end. On M4 and M6 tracks,
36.5 to the um, at 55% use they need 30.9 um, which the macro grid rounds to
32.4 um.

Placed with the flow's constraints, which leave scan_en free at 943 ps, the
top missed by 382 ps: scan_en's 4,700 loads were buffered into a chain and
steered the timing-driven placer. Placed with the mode func constraints, in
which scan_en is held at 0, it missed by 30.5 ps on six endpoints, all the
same path from the merge's clamp events to the status counters::

    Startpoint: u_merge.clamp_add_reg[7]
    Endpoint: u_setup.clamp_count_q_reg[45]
         1   39.6   32.5   42.1  124.4 ^ wire48304/Y (BUFx10_ASAP7_75t_SL)
         1    0.8   23.5  141.7  266.1 ^ wire48289/Y (BUFx6f_ASAP7_75t_SL)
                                 -30.5   slack (VIOLATED)

The merge sits by the halftone pins at the south edge, while the setup unit
follows the ring station into the north strip, so the events cross the die
through about 340 ps of wire. The next path had 3.2 ps of slack. The fix was
a register stage on the events inside the setup unit (commit 788bc60), which
delays the status counters by one cycle and no latency that the
specification states. The flow now places the top with the mode func
constraints, and shift mode is left to sign-off.

The global route estimate overflowed by 434 in the func run, nearly all on
two to five repair-buffered nets drawn straight over u_plane0 and u_plane1
on M3 and M5. The channels had none.

An early static IR estimate in OpenROAD at TT, with each partition lumped at
46 mW, put the partition pins 0.8% to 1.3% below the supply, inside the top's
1.4% share, but found 2.8% on VDD and 2.6% on VSS at the south end of the
top-logic slot, beside the output queue and the credit buffers. This is an
estimate with default activity, not a sign-off figure, and it is open.

+------------------------------+-------------+-------------+
| Figure                       | Flow SDC    | Mode func   |
+==============================+=============+=============+
| Setup WNS at SS (ps)         | -382        | -30.5       |
+------------------------------+-------------+-------------+
| Setup TNS (ns)               | -406        | -0.18       |
+------------------------------+-------------+-------------+
| Global route overflow        | 1,065       | 434         |
+------------------------------+-------------+-------------+
| Top cells on the top's rows  | 24%         | 24%         |
+------------------------------+-------------+-------------+

.. image:: pictures/rsmp_top_place.png
   :width: 60%
