# ---------------------------------------------------------------
# damage.tcl                   Partition floorplan with planted faults
# ---------------------------------------------------------------
#
# Turns a west bank to R0 and moves one signal pin to the north edge.

read_db $::env(ODB)
set block [ord::get_db_block]

set bank [$block findInst u_bank0.u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

set die [$block getDieArea]
set bterm [$block findBTerm coord_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 192}] [expr {$x + 24}] [$die yMax]

write_db $::env(BAD_ODB)
