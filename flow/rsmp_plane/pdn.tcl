# ---------------------------------------------------------------
# pdn.tcl                      Plane grid, pins on M6
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Standard-cell grid
# ---------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# VSS straps at odd and VDD straps at even multiples of half the pitch from
# the core's edge. M6 has one VDD strap fewer, so that its pattern is the
# same when the block is mirrored (MX).
set half_pitch [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -nets VSS \
    -pitch $strap_pitch -offset $half_pitch
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -nets VDD \
    -pitch $strap_pitch -offset $strap_pitch

set core_height [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dy]]
set strap_sets  [expr {round($core_height / $strap_pitch)}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -nets VSS \
    -pitch $strap_pitch -offset $half_pitch -number_of_straps $strap_sets
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -nets VDD \
    -pitch $strap_pitch -offset $strap_pitch -number_of_straps [expr {$strap_sets - 1}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------
# Banks
# ---------------------------------------------------------------

# Bank supplies are M4 bars across the macro. The core's M5 straps cross
# an 8.4 um bank only once or twice a net, and sign-off's drop sat at the
# banks (run R8), so each bank gets M5 straps of its own at a fifth of the
# pitch, joined to the bars below and the M6 straps above.
set bank_masters [lsort -unique [lmap macro [block_macros] {[$macro getMaster] getName}]]
define_pdn_grid -name banks -voltage_domains CORE -macro \
    -cells $bank_masters \
    -halo [lrepeat 4 $macro_grid_halo]
add_pdn_stripe -grid banks -layer M5 -width $bank_strap_width -pitch $bank_strap_pitch \
    -spacing [expr {$bank_strap_pitch / 2 - $bank_strap_width}] -offset [expr {$bank_strap_pitch / 4}]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
