.. ---------------------------------------------------------------
.. integration.rst             Notes for chip integration
.. ---------------------------------------------------------------

==================================
Frigatebird-RSMP integration notes
==================================

1 Block
=======

``rsmp_top`` is delivered as one hard block. It takes the source bands of
four inks at its west edge, returns one 160-bit halftone beat per cycle at its
south edge and is set up over the register ring at its north edge. It
contains top logic and four copies of the hardened partition
``rsmp_plane``, which the integrator does not handle separately. Its
behaviour at the pins is given in the Frigatebird-RSMP interface reference,
and its design in the Frigatebird-RSMP specification.

Nothing of the block is built yet. Each view, figure and position below is
marked with its status, and the floorplan figures are estimates until the
first synthesis.

2 Hand-off views
================

The block is handed over with the views in this table.

+--------------------------+----------------------------------------------------+----------------+
| View                     | Content                                            | Status         |
+==========================+====================================================+================+
| GDS                      | Layout of rsmp_top with the four partitions merged | Not built yet  |
|                          | in                                                 |                |
+--------------------------+----------------------------------------------------+----------------+
| LEF abstract             | Bounding box, L-shaped obstruction, signal pins,   | Not built yet  |
|                          | VDD and VSS pins on M9                             |                |
+--------------------------+----------------------------------------------------+----------------+
| Liberty                  | One timing model per corner (SS with the long-life | Not built yet  |
|                          | derates, TT and FF), each written with that corner |                |
|                          | alone                                              |                |
+--------------------------+----------------------------------------------------+----------------+
| Netlist                  | Final Verilog netlist of the top and the           | Not built yet  |
|                          | partitions                                         |                |
+--------------------------+----------------------------------------------------+----------------+
| SPEF                     | Parasitics of the top and of each partition, per   | Not built yet  |
|                          | corner                                             |                |
+--------------------------+----------------------------------------------------+----------------+
| SDC                      | The block's constraints in modes func and shift    | Not built yet  |
+--------------------------+----------------------------------------------------+----------------+
| Long-life set-up script  | Writes the derated set-up from the installed kit,  | Not built yet  |
|                          | for timing the chip with the same derates          |                |
+--------------------------+----------------------------------------------------+----------------+

The Liberty models are written without a driving cell on the clock ports, so
the chip's clock drivers are timed by the chip. For a flat timing run the
netlist is linked with the top's SPEF and each partition's SPEF at its
instance path.

3 Instancing
============

The block is instantiated as ``rsmp_top`` with no parameter override. It is
placed in R0, which the pin edges below assume. Its outline is an L, whose
northeast notch (35% of the width and 40% of the height) is left to the
neighbouring head-data serializer. In the current estimate the bounding box
is 285 x 283 um and the notch about 100 x 113 um.

The block uses every metal layer over its L: M1 to M7 for signals and M8
and M9 for its power mesh. Chip signals therefore route around the L and
never across it. The notch is free of the block's metal on every layer, and
the block's power mesh stops at the edges of the L, so the serializer in the
notch takes its supply from the chip's grid.

4 Pins and port budgets
=======================

The pins lie on the edges given in this table. Their exact positions come
with the LEF abstract, which is not built yet. The external delay is the part
of the clock period that the chip's logic outside the block may use, counted
from the mean clock arrival at the block's registers. It applies to the
interface's inputs and outputs alike.

+--------------------+------------------------------------------+---------+----------------------+
| Interface          | Ports                                    | Edge    | External delay       |
+====================+==========================================+=========+======================+
| Swath              | swath_valid, swath_ready,                | west    | 380 ps               |
|                    | swath_data[255:0], swath_last            |         |                      |
+--------------------+------------------------------------------+---------+----------------------+
| Coefficients       | coef_valid, coef_ready, coef_data[63:0], | west    | 515 ps               |
|                    | coef_last                                |         |                      |
+--------------------+------------------------------------------+---------+----------------------+
| Halftone           | half_valid, half_ready,                  | south   | 425 ps               |
|                    | half_data[159:0], half_first, half_last  |         |                      |
+--------------------+------------------------------------------+---------+----------------------+
| Ring               | ring_in_data[15:0], ring_in_frame,       | north   | 3.5 ns               |
|                    | ring_out_data[15:0], ring_out_frame      |         |                      |
+--------------------+------------------------------------------+---------+----------------------+
| Scan               | scan_en, scan_in[15:0], scan_out[15:0]   | north   | 35% of the period    |
+--------------------+------------------------------------------+---------+----------------------+
| Clocks and resets  | clk, rst_n, ring_clk, ring_rst_n         | north   | Resets asynchronous  |
+--------------------+------------------------------------------+---------+----------------------+

The north pins lie west of the notch. The budgets assume that each input is
driven by BUFx2_ASAP7_75t_R and each output loaded with 4 fF. The swath and
coefficient senders must hold valid, data and the last bit until the transfer
and must not make valid wait for ready.

5 Clocks and resets
===================

The clocks and resets are listed in this table.

+--------------+------------------------------------------------------------------+
| Pin          | Requirement                                                      |
+==============+==================================================================+
| clk          | 943 ps in mode func, 10 ns in mode shift. Inside the block the   |
|              | insertion delay is at most 595 ps and the skew at most 100 ps.   |
+--------------+------------------------------------------------------------------+
| ring_clk     | 10 ns in both modes, asynchronous to clk                         |
+--------------+------------------------------------------------------------------+
| rst_n        | Active low, asynchronous at the pin, held for at least 80 ns     |
|              | with clk and ring_clk running                                    |
+--------------+------------------------------------------------------------------+
| ring_rst_n   | Active low, asynchronous at the pin, held for at least 80 ns     |
|              | with clk and ring_clk running                                    |
+--------------+------------------------------------------------------------------+

Each reset passes through two plain flops of its clock before it reaches the
logic, so both clocks must run during reset. The resets may be asserted alone
or together, in any order. A core reset leaves the ring station and its
shadows alone, and a ring reset leaves the core processing with its setup.
The outcome at the ports is given in the interface reference, section 7.

6 Power
=======

The block has one supply net, VDD, and one ground, VSS. Its grid is an M8 and
M9 mesh over the L, fed at flip-chip bumps on M9 at a pitch of 40 um. The
chip's bump array must place VDD and VSS bumps at exactly the block's bump
positions, which come with the GDS and the LEF abstract (not built yet).

The block's static IR drop is at most 2% of the supply on each rail, counted
from its bumps to its cells. The chip's drop up to the bumps is outside
this figure. The macros are estimated at 58 mW. The block's power on the
workload comes from the sign-off power run and is not available yet.

7 Scan
======

The block has 16 scan chains. scan_in[k] feeds chain k and scan_out[k] ends
it. Chains 0 to 14 are clocked by clk and chain 15 by ring_clk. Shifting runs
with scan_en at 1 and both clocks at 100 MHz. In functional operation scan_en
must be held at 0. The scan flops use the inverting output of the ASAP7 scan
cell, and the length and number of inversions of each chain are given in the
specification, section 11, once the chains are stitched.

8 Restrictions
==============

The integrator must not do any of the following.

* Override ``GATHER_COLUMNS`` or any other parameter. The views are built for
  the default of 3, and the top and the partition must agree on it.
* Drive ring packets while ring_rst_n is asserted or in the two ring_clk
  cycles after it is released. The station drops them and sends idle words.
* Hold a reset for less than 80 ns, or stop clk or ring_clk while a reset is
  asserted.
* Make swath_valid or coef_valid wait for the matching ready, or change the
  data or the last bit of a beat before it transfers.
* Drive scan_en to 1 in functional operation, or leave scan_in open.
* Place cells, routing or power straps inside the L, or route chip signals
  across it.
* Feed the block's grid anywhere but at its bumps.
* Time the block with a single corner. Hold is checked at every corner,
  including FF without aging.
* Expect an offset written over the ring to act at once. It takes effect
  after a COMMIT, at the start of a band.
