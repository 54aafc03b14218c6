# ---------------------------------------------------------------
# settings_route.tcl           Routing defaults for every level
# ---------------------------------------------------------------

# Global routing: capacity kept back on every signal layer for the
# detailed router, as the platform does
set route_layer_adjustment 0.25

# Repair with global-route parasitics, margins as after the tree. Routed
# wires came out up to 18% slower in transition than the global route's
# estimate, so slew is repaired to a fifth below the limit.
set route_setup_margin_ps  5
set route_hold_margin_ps   10
set route_slew_margin_pct  20

# Detailed routing
set route_end_iteration    64

# Trunk nets routed alone: the layers below the trunk layers are blocked
# between the pins of each trunk net whose pins' box, a micron wider on
# each side, covers at most this area
set trunk_gap_area_um2     400

# Nets named in a stage's last markers, routed again in a session of
# their own, with this many iterations
set clean_end_iteration 20
# and this many new starts after DRT-1231, each with the named pin's net
# unrouted
set clean_route_retries 6

# Trunk nets off their layers after the pass alone are routed again
# (trunk_layers.tcl): this many rounds of this many iterations, with
# blockages cut round their own pins by the keep-out and round the wires
# in place by the margin (trial R39e)
set trunk_repair_rounds       1
set trunk_repair_end_iteration 8
set trunk_repair_keep_out_um  0.3
set trunk_repair_margin_um    0.1

# Rounds of the nets left within the kit's spacing of a wide wire after
# the router's session, each unrouted and routed again (route_clean.tcl)
set wide_clean_rounds 2
