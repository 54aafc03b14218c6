.. ---------------------------------------------------------------
.. r51_clean_rebuild.rst       Run R51, clean rebuild with the wide-wire clean-up
.. ---------------------------------------------------------------

=====================================================
R51 clean rebuild with the wide-wire clean-up, and R50
=====================================================

Trial R49c
==========

Cause of R49's routing markers. The ECO's repair rounds hold the wide
clock wires (0.096 um, a non-default rule) as blockages while they route,
and the router's check in those rounds named 197 markers beside them. The
clean-up stage after the ECO then unrouted the nets that the markers name
and routed them with the wide nets on and their rule in place; the router
put them 0.064 um from the wide wires, where the kit's spacing table asks
0.072 um for a wire of that width, and ended with no marker. The routing
stage's own database already held 80 such pairs. A listing of every other
net's shape within the table's spacing of a wide wire shape (commit
46dc825, wide_nets.tcl) names 68 pairs on R49's final database, the pairs
of sign-off's markers.

R49c runs the changed route clean-up on a copy of R49's repaired database
(5_eco.odb), 8 threads: 68 pairs, 64 nets unrouted, six wide nets held
(548 blockages), router markers 499, 12, 0 in three iterations (11.5
minutes, about 18 GB), no pair after; 28 trunk nets off their layers, as
before. The final stage and sign-off's routing check (``signoff run
signoff/rsmp_top.toml --only routing``, with R49's partition) then pass
but for the two pending rows of R49's M6 and M7 markers, under which
nothing failed any more. Taken into the flow (commit 46dc825).

Run R50 (cut)
=============

Run R50 was ``make signoff-build`` from a clean checkout of 46dc825. The
partition ended with a final DEF and netlist equal to R49's, no wide pair
(the partition has no wide wire) and SIGNOFF PASS (setup +21.8 ps, hold
+9.4 ps, 14.036 mW). The machine was shut down during the top's routing
stage, and with it the run and its build folder; nothing of its top
stands.

Trial R50a (partition, not taken)
=================================

R50's partition routed with every clock trunk net held as a blockage
while the other nets route (4 threads, 18 minutes). The router ended with
no marker and kept 3 trunk nets off their layers (clk_split_2_net
1.57 um, clknet_0_horizontal_clk 1.13 um, clknet_0_column_clk 0.12 um)
against 7 in the flow's way. The router's check of the whole database in
a fresh session then found 325 markers against 225 on the flow's
routed database (64 more end-of-line keep-outs, 17 more end-of-line
spacings, 10 more metal spacings, 5 more corner spacings), beside the
held trunk nets' via stacks, as trials R35a and R35d had found before.
Not taken.

Trunk pins under supply straps
==============================

A count on R49's routed databases: at the top 239 of 644 trunk nets have
a pin whose gcell is more than half covered by M6 supply straps; 16 of
them ended off their layers, against 12 of the other 405. The partition
has no such pin and 7 nets off. The straps raise
the chance of a net off its layers but are not the main cause.

Run R51
=======

Run R51 is ``make signoff-build`` from a clean checkout of commit 2a3853a
in an empty build folder (partition at 8 threads, top at 10), with
``signoff run signoff/rsmp_plane.toml --record`` (4 jobs) beside the top's
build.

The partition: final DEF and netlist equal to R50's, SIGNOFF PASS (setup
+21.8 ps at SS, hold +9.4 ps at FF, 14.04 mW); runs/signoff.csv kept its
partition rows, whose figures did not change.

The top's routing stage: trunk nets routed alone with 15 markers, 30 off
their layers, 22 after the trunk repair; the clean-up after detailed
routing found 81 pairs of nets within the kit's spacing of a wide wire and
routed 80 nets again, with no pair left, but ended with 2 markers that it
had not cleared: M4 end-of-line keep-outs between
u_merge.u_credit1.read_data[39] and the unused pins rdata_out[40] and [41]
of the coefficient buffer u_merge.u_credit1.u_macro. The ECO (two rounds,
137 cells added, 52 cells to a faster flavor, setup +35.7 ps at SS in its
own extraction) and its clean-up (no wide pair, 25 trunk nets off their
layers) left the same 2 markers, and sign-off's routing check failed on
them; every other top check passed (setup +37.1 ps at SS, hold +8.6 ps at
FF, 82.06 mW, die 76,305 um2).

Cause. The unused pins are 0.024 um squares on M4 at the memory's west
edge, 0.096 um apart. The net's wire enters its own pin on M4 and then
climbs through a short M4 stub that ends 0.024 um west of the two unused
pins, inside the kit's end-of-line keep-out (0.048 um ahead of a wire
end). The clean-up unroutes the nets that the markers name and routes
them again, but the unused pins' nets have no wire, and the one routed
net came out the same way in the same surroundings, twice.

Trial R51a, on a copy of R51's repaired database (10 threads): the new
stage (flow/rsmp_top/pin_clean.tcl) blocks M4 in front of each unused pin
of such a marker, routes the marker's routed net again and removes the
blockage. With boxes grown by the keep-out's side reach as well (0.072 um
high), the router put the wires of the neighbouring used pins 0.048 um
from them and ended with two spacing markers against the boxes. With
boxes of the pin's own width, run 0.048 um ahead along the layer, it
ended with no marker; the final stage and sign-off's routing check
(``--only routing``) on that database passed. Taken (commit c1cfee5).

The clone then moved to c1cfee5 and ``make signoff-build`` ran again in
the same build folder. The content stamps left the partition and the
top's stages up to 5_route as they were (their inputs are the same files
at both commits) and ran 5_eco, 5_eco_clean, 5_pin_clean and 6_final.

Results
=======

The second pass ran 5_eco (two rounds, 137 cells added, 52 to a faster
flavor, as in the first pass), 5_eco_clean (2 markers left), 5_pin_clean
(2 markers against unused pins, 1 net routed again, 0 markers after) and
6_final. Then, at c1cfee5 and d5ad816 (whose flow inputs are the same):

::

    SIGNOFF PASS rsmp_plane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rsmp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top: setup +37.1 ps at SS (scan_in[7] into u_plane3), hold +8.6 ps at
FF, 82.06 mW, IR drop 1.26% VDD and 1.36% VSS, die 76,305 um2 (the goal
passes). runs/signoff.csv holds R51's figures of both levels.

Own checks (``make own-checks``): seven of eight pass. Clock slew passes
at every clock-tree pin, mode and corner (top worst 40.8 ps at
clk_split_138/A at SS, partition 40.4 ps). Flat timing passes (+20.8 ps
at SS, hold +8.6 ps at FF, clk skew 60.0 ps at SS). The trunk layer check
fails: at the top 38 stretches on 25 nets, the longest clk_repeat_44_net
with 34.86 um on M4 and 15.64 um on M5; in the partition 8 stretches on 7
nets, the longest 3.87 um on M4 (clknet_0_read_clk).

Hand-off (``make -o handoff-views handoff-only RUN=R51``): the first read
failed the top's func SS session on scan_out[5] (-5.08 ps) and
scan_out[8] (-5.05 ps) through the models, which signoff/pending did not
yet list; with the row renewed (d5ad816) it passes as listed. The
partition's read passes, and the timing models lie within 3 ps of their
databases. The top's abstract was written again by its view session
before the second read, since the first read had already cut it to the
L outline.

What was not run
================

- A change of the trunk routing: the trunk layer item stays open.
- The wire-walk loops that ``duplicates`` names in trunk_layers.tcl,
  wide_nets.tcl and pin_clean.tcl were not merged into one procedure,
  since that changes the routing stages' inputs.
