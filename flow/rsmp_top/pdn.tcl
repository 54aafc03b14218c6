# ---------------------------------------------------------------
# pdn.tcl                      Top grid, mesh and partition stacks
# ---------------------------------------------------------------

set core   [$block getCoreArea]
set die    [$block getDieArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]

# ---------------------------------------------------------------
# Strap pattern of each row of partitions
# ---------------------------------------------------------------

# A box of the master in die coordinates, for the orientations that
# macros may take
proc die_box {inst box} {
    set bounds [$inst getBBox]
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getOrient] in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    if {[$inst getOrient] in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    return [list [expr {$x0 + [$bounds xMin]}] [expr {$y0 + [$bounds yMin]}] \
        [expr {$x1 + [$bounds xMin]}] [expr {$y1 + [$bounds yMin]}]]
}

# Centre lines of a partition's supply straps on its pin layer, by net;
# only shapes across at least half the block count as straps.
proc plane_straps {inst layer_name} {
    set straps [dict create VDD {} VSS {}]
    set half_width [expr {[[$inst getMaster] getWidth] / 2}]
    foreach mterm [[$inst getMaster] getMTerms] {
        switch [$mterm getSigType] {
            POWER   {set net VDD}
            GROUND  {set net VSS}
            default {continue}
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                lassign [die_box $inst $box] x0 y0 x1 y1
                if {$x1 - $x0 >= $half_width} {
                    dict lappend straps $net [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]
                }
            }
        }
    }
    dict for {net centres} $straps {
        dict set straps $net [lsort -real -unique $centres]
    }
    return $straps
}

# Copies in one row must agree; the row's pattern is its pitch and the
# phase of each net from the core's lower edge
set rows [dict create]
foreach macro [block_macros] {
    if {[[$macro getMaster] getName] ne $plane_master} {
        continue
    }
    set straps [plane_straps $macro $plane_pin_layer]
    set bottom [ord::dbu_to_microns [[$macro getBBox] yMin]]
    set top    [ord::dbu_to_microns [[$macro getBBox] yMax]]
    if {[dict exists $rows $bottom]} {
        if {[dict get $rows $bottom straps] ne $straps} {
            utl::error FLW 50 "[$macro getName] has other straps than the rest of its row"
        }
        continue
    }
    set vdd [dict get $straps VDD]
    set pitch [expr {[lindex $vdd 1] - [lindex $vdd 0]}]
    set pattern [dict create]
    foreach net {VDD VSS} {
        set centres [dict get $straps $net]
        for {set index 1} {$index < [llength $centres]} {incr index} {
            set step [expr {[lindex $centres $index] - [lindex $centres $index-1]}]
            if {abs($step - $pitch) > 1e-6} {
                utl::error FLW 51 "[$macro getName] $net straps are not evenly spaced"
            }
        }
        set phase [expr {fmod([lindex $centres 0] - $core_y, $pitch)}]
        dict set pattern $net [expr {$phase < 0 ? $phase + $pitch : $phase}]
    }
    dict set rows $bottom [dict create top $top straps $straps pitch $pitch pattern $pattern]
    utl::info FLW 52 [format "partition row at %.3f um: pitch %.3f um, VDD at %.3f, VSS at %.3f from the core edge" \
        $bottom $pitch [dict get $pattern VDD] [dict get $pattern VSS]]
}

# Each row's pattern holds from midway below it to midway above it. The
# bands leave room for the wide-wire spacing of M8 where they meet.
set band_gap [expr {($m8_strap_width + $m8_wide_spacing) / 2}]
set bottoms [lsort -real [dict keys $rows]]
set bands {}
set from 0.0
for {set index 0} {$index < [llength $bottoms]} {incr index} {
    set row [dict get $rows [lindex $bottoms $index]]
    if {$index + 1 < [llength $bottoms]} {
        set next_bottom [lindex $bottoms $index+1]
        set to [expr {([dict get $row top] + $next_bottom) / 2 - $core_y}]
    } else {
        set to $core_height
    }
    lappend bands [list $from $to [dict get $row pitch] [dict get $row pattern]]
    set from $to
}

# Straps of one net at the row pattern inside each band
proc banded_stripes {layer width} {
    global bands band_gap core_height
    foreach band $bands {
        lassign $band from to pitch pattern
        set low  [expr {$from > 0 ? $from + $band_gap : 0.0}]
        set high [expr {$to < $core_height ? $to - $band_gap : $core_height}]
        foreach net {VDD VSS} {
            set first [expr {[dict get $pattern $net] + ceil(($low - [dict get $pattern $net]) / $pitch) * $pitch}]
            set count [expr {int(floor(($high - $first) / $pitch + 1e-9)) + 1}]
            if {$count > 0} {
                add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch \
                    -offset $first -number_of_straps $count -nets $net
            }
        }
    }
}

# ---------------------------------------------------------------
# Bump lattice
# ---------------------------------------------------------------

# Columns centred on the die; M9 straps of both nets stand in every
# column so that a bump of either net sits over its own straps.
set die_width [ord::dbu_to_microns [$die dx]]
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set m9_pitch [expr {$bump_pitch / $m9_straps_per_bump}]
set m9_phase [dict create]
foreach net {VDD VSS} side {-1 1} {
    set phase [expr {fmod($first_column + $side * $m9_pitch / 4 - $core_x, $m9_pitch)}]
    dict set m9_phase $net [expr {$phase < 0 ? $phase + $m9_pitch : $phase}]
}

# ---------------------------------------------------------------
# Grid
# ---------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# Straps over the top's own cells, M6 on the pattern of the partition row
# beside them so that M8 can follow both
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -offset [expr {$m5_strap_pitch / 2}] -nets VDD
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -offset 0 -nets VSS
banded_stripes M6 $m6_strap_width

# Mesh over the whole die. M6 reaches it only through narrow M7 columns
# under the M9 straps, so that the M7 tracks between them stay free for
# the clock trunk and signals.
banded_stripes M8 $m8_strap_width
foreach net {VDD VSS} {
    add_pdn_stripe -grid top -layer M7 -width $m7_column_width -pitch $m9_pitch \
        -offset [dict get $m9_phase $net] -nets $net
    add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -pitch $m9_pitch \
        -offset [dict get $m9_phase $net] -nets $net
}

# Cut pitches keep V6 and V8 at the spacing that the rule deck asks for,
# which the default via arrays break
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ---------------------------------------------------------------
# Partitions and memories
# ---------------------------------------------------------------

# The grids' halos stay inside the rows' macro halo: a halo that ends on a
# row edge costs the rail there all its vias.
define_pdn_grid -name planes -voltage_domains CORE -macro -cells $plane_master \
    -halo [lrepeat 4 $macro_grid_halo]
add_pdn_connect -grid planes -layers [list $plane_pin_layer M7] -cut_pitch $v6_cut_pitch

# Memory supplies are M4 bars. M5 straps at a fine pitch over each memory
# join all of them and carry the current to the M6 straps, which the
# top's sparse M5 straps alone left several percent short.
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells [list $coef_ram_master $credit_ram_master] -halo [lrepeat 4 $macro_grid_halo]
add_pdn_stripe -grid memories -layer M5 -width $memory_strap_width -pitch $memory_strap_pitch \
    -spacing [expr {$memory_strap_pitch / 2 - $memory_strap_width}] -offset [expr {$memory_strap_pitch / 4}]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
