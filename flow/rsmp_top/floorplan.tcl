# ---------------------------------------------------------------
# floorplan.tcl                Top outline, slots, macros and pins
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------

set planes [dict create]
foreach macro [block_macros] {
    if {[[$macro getMaster] getName] eq $plane_master} {
        dict set planes [$macro getName] $macro
    }
}
if {[lsort [dict keys $planes]] ne [lsort [dict keys $plane_slots]]} {
    utl::error FLW 40 "partitions [lsort [dict keys $planes]] do not match the slots [lsort [dict keys $plane_slots]]"
}

set plane_box    [[[lindex [dict values $planes] 0] getMaster] getPlacementBoundary]
set plane_width  [ord::dbu_to_microns [$plane_box dx]]
set plane_height [ord::dbu_to_microns [$plane_box dy]]

# Columns per row, the top-logic slot counted as the lower row's first
set columns [dict create lower 1 upper 0]
dict for {name slot} $plane_slots {
    lassign $slot row column orientation
    dict set columns $row [expr {max([dict get $columns $row], $column + 1)}]
}

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------

set channel [snap_up $plain_channel_width $macro_x_grid]
if {$channel > $plain_channel_limit} {
    utl::error FLW 41 "plain channel of $channel um exceeds $plain_channel_limit um"
}

# Bus channel: enough horizontal tracks for its nets at the given use
set tracks_per_um 0.0
foreach layer_name $bus_channel_layers {
    set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer_name] getPitch]]
    set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
}
set bus_minimum [expr {$bus_channel_nets / ($tracks_per_um * $bus_channel_use)}]

# The grid follows the strap pattern of each row, so the rows need only
# keep to the macro grid
set lower_y     $core_margin
set upper_y     [snap_up [expr {$lower_y + $plane_height + $bus_minimum}] $macro_y_grid]
set bus_bottom  [expr {$lower_y + $plane_height}]
set bus_height  [expr {$upper_y - $bus_bottom}]
set strip_y     [expr {$upper_y + $plane_height}]
set strip_height [snap_up $north_strip_height $row_height]
set die_height  [expr {$strip_y + $strip_height + $core_margin}]

# The upper row and the notch side by side set the width; the lower row
# ends at the east edge and leaves the rest to the top-logic slot.
set upper_east [expr {$core_margin + [dict get $columns upper] * ($plane_width + $channel) - $channel}]
set lower_minimum [expr {2 * $core_margin + [dict get $columns lower] * ($plane_width + $channel) - $channel}]
set die_width [snap_up [expr {max($lower_minimum, ($upper_east + $core_margin) / (1.0 - $notch_width_share))}] $outline_x_grid]
while {[snap_down [expr {$die_width * (1.0 - $notch_width_share)}] $outline_x_grid] - $core_margin < $upper_east - 1e-6} {
    set die_width [expr {$die_width + $outline_x_grid}]
}
set notch_x [snap_down [expr {$die_width * (1.0 - $notch_width_share)}] $outline_x_grid]
set notch_y [snap_down [expr {$die_height * (1.0 - $notch_height_share)}] $row_height]
if {$notch_y - $core_margin < $upper_y - 1e-6} {
    utl::error FLW 42 [format "notch at y %.3f cuts into the bus channel, which ends at %.3f" $notch_y $upper_y]
}

proc lower_x {column} {
    global die_width core_margin plane_width channel columns
    set from_east [expr {[dict get $columns lower] - $column}]
    return [expr {$die_width - $core_margin - $from_east * $plane_width - ($from_east - 1) * $channel}]
}
proc upper_x {column} {
    global core_margin plane_width channel
    return [expr {$core_margin + $column * ($plane_width + $channel)}]
}
set logic_east [expr {[lower_x 1] - $channel}]

set east [expr {$die_width - $core_margin}]
set top  [expr {$die_height - $core_margin}]
set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_outline [list $core_margin $core_margin $east $core_margin \
    $east [expr {$notch_y - $core_margin}] [expr {$notch_x - $core_margin}] [expr {$notch_y - $core_margin}] \
    [expr {$notch_x - $core_margin}] $top $core_margin $top]

utl::info FLW 43 [format "die %.3f x %.3f um, notch %.3f x %.3f um from (%.3f, %.3f)" \
    $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $notch_x $notch_y]
utl::info FLW 44 [format "partition %.3f x %.3f um, plain channels %.3f um, bus channel %.3f um (%.1f um needed), north strip %.3f um" \
    $plane_width $plane_height $channel $bus_height $bus_minimum $strip_height]

initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------
# Partitions in their slots
# ---------------------------------------------------------------

# Slot edges lie on the 0.432 um grid of sites and M4 to M6 tracks, so the
# copies' pins stay on track in either orientation
dict for {name slot} $plane_slots {
    lassign $slot row column orientation
    if {$row eq "upper"} {
        set location [list [upper_x $column] $upper_y]
    } else {
        set location [list [lower_x $column] $lower_y]
    }
    place_macro -macro_name $name -location $location -orientation $orientation
    [dict get $planes $name] setPlacementStatus FIRM
}

# ---------------------------------------------------------------
# Memories
# ---------------------------------------------------------------

proc macros_of {master_name} {
    set found {}
    foreach macro [block_macros] {
        if {[[$macro getMaster] getName] eq $master_name} {
            lappend found [list [$macro getName] $macro]
        }
    }
    return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

proc place_memory {macro x y orientation} {
    global macro_x_grid macro_y_grid
    $macro setOrient $orientation
    $macro setLocation [ord::microns_to_dbu [snap_down $x $macro_x_grid]] \
        [ord::microns_to_dbu [snap_down $y $macro_y_grid]]
    $macro setPlacementStatus FIRM
}

# Coefficient halves at the top of the logic slot beside the coef pins,
# facing each other across one pocket that holds their write registers
# and the read multiplexer ahead of the warp.
set coef_rams [macros_of $coef_ram_master]
set coef_box [[[lindex $coef_rams 0] getMaster] getPlacementBoundary]
set coef_width [ord::dbu_to_microns [$coef_box dx]]
set coef_height [ord::dbu_to_microns [$coef_box dy]]
set coef_y [snap_down [expr {$bus_bottom - $macro_halo_y - $coef_height}] $macro_y_grid]
set coef_x [expr {$core_margin + $macro_halo_x}]
foreach macro $coef_rams orientation {MY R0} {
    place_memory $macro [snap_up $coef_x $macro_x_grid] $coef_y $orientation
    set coef_x [expr {$coef_x + $coef_width + $coef_ram_gap}]
}

# Credit buffers in a row above the output registers at the south pins,
# each with its pin side facing its own pocket of logic
set credit_rams [macros_of $credit_ram_master]
set credit_width [ord::dbu_to_microns [[[lindex $credit_rams 0] getMaster] getWidth]]
set credit_pitch [expr {($logic_east - $core_margin) / [llength $credit_rams]}]
set credit_y [snap_up [expr {$core_margin + $credit_ram_lift}] $macro_y_grid]
set index 0
foreach macro $credit_rams {
    set x [expr {$core_margin + $index * $credit_pitch + ($credit_pitch + $credit_width) / 2}]
    place_memory $macro [expr {$x - $credit_width}] $credit_y R0
    incr index
}

# ---------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------

# Plain channels between slots hold no cells
set plain_channels {}
for {set column 1} {$column < [dict get $columns lower]} {incr column} {
    lappend plain_channels [list [expr {[lower_x $column] - $channel}] $lower_y [lower_x $column] $bus_bottom]
}

# A channel of the upper row keeps a column of rows in its middle for the
# repeaters of the nets between the north strip and the bus channel. The
# column stays blocked through global placement, and the placement stage
# opens it once the repeaters stand. Without them such nets ran 250 um
# round the partitions with no cell between their ends (run R18c).
set repeater_columns {}
for {set column 1} {$column < [dict get $columns upper]} {incr column} {
    set west [expr {[upper_x $column] - $channel}]
    set east [upper_x $column]
    set column_west [expr {$core_margin + [snap_down [expr {($west + $east - $repeater_column_width) / 2 - $core_margin}] $site_width]}]
    set column_east [expr {$column_west + [snap_up $repeater_column_width $site_width]}]
    lappend plain_channels [list $west $upper_y $column_west $strip_y] [list $column_east $upper_y $east $strip_y]
    lappend repeater_columns [list $column_west $upper_y $column_east $strip_y]
}
proc cut_rows_at {box} {
    set block [ord::get_db_block]
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $y0 || [$bounds yMin] >= $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        lassign [$row getOrigin] origin_x origin_y
        set row_end [$bounds xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($x0 - $origin_x) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
        }
        set east_x [expr {$origin_x + (($x1 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
        set east_sites [expr {($row_end - $east_x) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $site_width
        }
    }
}

foreach box $plain_channels {
    create_blockage -region $box
    cut_rows_at $box
}
foreach box $repeater_columns {
    create_blockage -region $box
}

# The notch belongs to the neighbour: no cells and no wires on any layer
set notch [list $notch_x $notch_y $die_width $die_height]
create_blockage -region $notch
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        create_obstruction -region $notch -layer [$layer getName]
    }
}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------

proc port_bits {pattern} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            regexp {\[(\d+)\]$} $name -> bit
            lappend bits [list [expr {[info exists bit] ? $bit : -1}] $name]
            unset -nocomplain bit
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[port_bits $pattern]
    }
    return $names
}

# Nearest routing track of a layer across the edge
proc track {layer_name position edge} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$edge eq "west"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set origin [ord::dbu_to_microns $origin]
    set step [ord::dbu_to_microns $step]
    return [list [expr {$origin + round(($position - $origin) / $step) * $step}] $step]
}

# Pins in the given order, spread evenly from first to last, taking the
# layers in turn
proc spread_pins {names edge first last layers} {
    global die_height pin_depth pin_min_tracks
    set count [llength $names]
    set step [expr {($last - $first) / $count}]
    set previous [dict create]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [track $layer [expr {$first + ($index + 0.5) * $step}] $edge] position pitch
        if {[dict exists $previous $layer]} {
            set minimum [expr {[dict get $previous $layer] + $pin_min_tracks * $pitch}]
            while {$position < $minimum - 1e-6} {
                set position [expr {$position + $pitch}]
            }
        }
        if {$position > $last + 1e-6} {
            utl::error FLW 45 [format "no room for pin %s between %.3f and %.3f um" $name $first $last]
        }
        dict set previous $layer $position
        set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        set inset [expr {$pin_depth / 2}]
        switch $edge {
            west  {set location [list $inset $position]; set size [list $pin_depth $width]}
            south {set location [list $position $inset]; set size [list $width $pin_depth]}
            north {set location [list $position [expr {$die_height - $inset}]]; set size [list $width $pin_depth]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# West: coefficients beside their memories, the swath below them
spread_pins [ports {coef_valid coef_last coef_data* coef_ready}] west \
    $coef_y [expr {$coef_y + $coef_height}] $west_pin_layers
spread_pins [ports {swath_valid swath_last swath_data* swath_ready}] west \
    [expr {$core_margin + $macro_halo_y}] [expr {$coef_y - $macro_y_grid}] $west_pin_layers

# South: halftone output below the top-logic slot
spread_pins [ports {half_valid half_first half_last half_data* half_ready}] south \
    $core_margin $logic_east $edge_pin_layers

# North, over the strip: ring over u_plane0, clock and reset above the
# channel that carries the trunk south, scan over u_plane1. ring_clk and
# ring_rst_n come last, nearest the middle of the strip, over which the
# ring station's registers are spread: from the west end, the root's net
# to the tree reached 54.3 ps of slew at SS (run R18c).
set trunk_east [upper_x 1]
set trunk_west [expr {$trunk_east - $channel}]
spread_pins [ports {ring_in_frame ring_in_data* ring_out_frame ring_out_data* ring_rst_n ring_clk}] north \
    $core_margin [expr {$trunk_west - $macro_halo_x}] $edge_pin_layers
spread_pins [ports {rst_n clk}] north \
    [expr {($trunk_west + $trunk_east) / 2 - 1.0}] [expr {($trunk_west + $trunk_east) / 2 + 1.0}] $edge_pin_layers
spread_pins $north_scan_pins north \
    [expr {$trunk_east + $macro_halo_x}] [expr {$notch_x - $core_margin}] $edge_pin_layers

foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        utl::error FLW 46 "port [$bterm getName] has no place on the edges"
    }
}
