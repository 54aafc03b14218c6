# ---------------------------------------------------------------
# floorplan.tcl                Plane outline, banks and pins
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------

set banks {}
foreach macro [block_macros] {
    if {![regexp $bank_pattern [$macro getName] -> index]} {
        utl::error FLW 20 "macro [$macro getName] is not a bank"
    }
    lappend banks [list $index $macro]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 2 * $banks_per_column} {
    utl::error FLW 21 "expected [expr {2 * $banks_per_column}] banks, found [llength $banks]"
}

set bank_master [[lindex $banks 0 1] getMaster]
set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set bank_pitch  [snap_up $bank_height $macro_y_grid]

# The bank column sets the height, the area at the target utilization the
# width. Supply rails at the core's edge need vias inside the die, so the
# core stands off the south and north edges.
set column_bottom [snap_up $core_margin_y $macro_y_grid]
set column_top    [expr {$column_bottom + ($banks_per_column - 1) * $bank_pitch + $bank_height}]
set core_height   [snap_up [expr {$column_top + $macro_halo_y - $core_margin_y}] $core_height_grid]
set height        [expr {$core_height + 2 * $core_margin_y}]
set width         [snap_up [expr {$core_area / $core_height}] $outline_x_grid]
utl::info FLW 22 [format "outline %.3f x %.3f um, core %.3f x %.3f um from %.1f um2" \
    $width $height $width $core_height $core_area]

initialize_floorplan \
    -die_area  [list 0 0 $width $height] \
    -core_area [list 0 $core_margin_y $width [expr {$core_margin_y + $core_height}]] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------
# Banks
# ---------------------------------------------------------------

# West column mirrored, so that every bank has its pins on the side
# that faces the gather logic between the columns
set east_x [snap_down [expr {$width - $bank_width}] $site_width]
foreach bank $banks {
    lassign $bank index macro
    set column [expr {$index / $banks_per_column}]
    set slot   [expr {$index % $banks_per_column}]
    if {$column == 0} {
        set x 0.0
        set orientation MY
    } else {
        set x $east_x
        set orientation R0
    }
    set y [expr {$column_bottom + $slot * $bank_pitch}]
    $macro setOrient $orientation
    $macro setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $macro setPlacementStatus FIRM
}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------

proc port_bits {port} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $port} {
            lappend bits [list -1 $name]
        } elseif {[regexp "^${port}\\\[(\\d+)\\\]\$" $name -> bit]} {
            lappend bits [list $bit $name]
        }
    }
    if {[llength $bits] == 0} {
        utl::error FLW 23 "no port $port"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc place_signal_pin {name x} {
    global pin_layer pin_depth
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $pin_layer] getWidth]]
    place_pin -pin_name $name -layer $pin_layer \
        -location [list $x [expr {$pin_depth / 2}]] \
        -pin_size [list $width $pin_depth] \
        -force_to_die_boundary
}

# Pins keep clear of the M5 straps, which stand at every half strap pitch,
# so that each pin's own track runs free into the core
proc clear_of_straps {x} {
    global strap_pitch pin_strap_clearance
    set half_pitch [expr {$strap_pitch / 2}]
    set offset [expr {$x - round($x / $half_pitch) * $half_pitch}]
    return [expr {abs($offset) >= $pin_strap_clearance}]
}

proc next_pin_x {x step} {
    while {![clear_of_straps $x]} {
        set x [expr {$x + $step}]
    }
    return $x
}

# Pins in order along one side, spread evenly from first to last. The
# targets stop short of last by the room that a strap can push a pin.
proc spread_pins {names first last} {
    global pin_track_pitch pin_pitch_tracks pin_strap_clearance
    set count [llength $names]
    set span [expr {$last - $first - 2 * $pin_strap_clearance - $pin_track_pitch}]
    set step [expr {$count > 1 ? $span / ($count - 1) : 0.0}]
    set minimum [expr {$pin_pitch_tracks * $pin_track_pitch}]
    set previous -1e9
    set index 0
    foreach name $names {
        set target [expr {$first + $index * $step}]
        set x [snap_to_track [expr {max($target, $previous + $minimum)}]]
        if {$x < $previous + $minimum - 1e-6} {
            set x [expr {$x + $pin_track_pitch}]
        }
        set x [next_pin_x $x $pin_track_pitch]
        if {$x > $last} {
            utl::error FLW 24 [format "no room for pin %s between %.2f and %.2f um" $name $first $last]
        }
        place_signal_pin $name $x
        set previous $x
        incr index
    }
}

proc snap_to_track {x} {
    global pin_track_pitch pin_track_offset
    return [expr {$pin_track_offset + round(($x - $pin_track_offset) / $pin_track_pitch) * $pin_track_pitch}]
}

set pin_pitch   [expr {$pin_pitch_tracks * $pin_track_pitch}]
set gather_west [expr {$bank_width + $macro_halo_x}]
set gather_east [expr {$east_x - $macro_halo_x}]
set centre      [next_pin_x [snap_to_track [expr {$width / 2}]] $pin_track_pitch]

set ordered {}
foreach port $pin_order {
    lappend ordered {*}[port_bits $port]
}
set centre_names {}
foreach port $centre_pins {
    lappend centre_names {*}[port_bits $port]
}

set x $centre
foreach name $centre_names {
    set x [next_pin_x $x $pin_track_pitch]
    place_signal_pin $name $x
    set centre_end $x
    set x [expr {$x + $pin_pitch}]
}

set west_count [expr {([llength $ordered] + 1) / 2}]
spread_pins [lrange $ordered 0 [expr {$west_count - 1}]] \
    [expr {$gather_west + $pin_edge_margin}] [expr {$centre - 2 * $pin_pitch}]
spread_pins [lrange $ordered $west_count end] \
    [expr {$centre_end + 2 * $pin_pitch}] [expr {$gather_east - $pin_edge_margin}]
set placed_ports [concat $ordered $centre_names]

foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
        utl::error FLW 25 "port [$bterm getName] has no place in the pin order"
    }
}
