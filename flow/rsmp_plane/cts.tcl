# ---------------------------------------------------------------
# cts.tcl                      Plane clock trunk, pin to centre
# ---------------------------------------------------------------

# The root buffer stands at the clk pin on the south edge, and the trunk
# runs north on M5 to the centre of the core, where every branch starts.
set clock_port clk

set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set core    [$block getCoreArea]
set root_x  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y  [$core yMin]
set hub_x   [expr {([$core xMin] + [$core xMax]) / 2}]
set hub_y   [expr {([$core yMin] + [$core yMax]) / 2}]
