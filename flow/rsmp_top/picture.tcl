# ---------------------------------------------------------------
# picture.tcl                  Floorplan and placement pictures
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/$level/settings.tcl

set stage [file rootname [file tail $::env(PICTURE_DB)]]
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

set shapes_file $build_dir/reports/$stage.shapes
set stream [open $shapes_file w]

proc emit {kind box {label ""}} {
    global stream
    puts $stream [format "%s %d %d %d %d %s" $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] $label]
}

# Outline
puts $stream "units [$block getDbUnitsPerMicron]"
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [$point getX] [$point getY]
}
puts $stream "die $outline"
foreach blockage [$block getBlockages] {
    emit blockage [$blockage getBBox]
}

# Instances by kind; flops carry the name of their unit
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind [expr {[$master getName] eq $plane_master ? "partition" : "memory"}]
        emit $kind [$inst getBBox] [$inst getName]
        continue
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set kind tap
    } elseif {[$master isSequential]} {
        set kind flop:[lindex [split [$inst getName] .] 0]
    } else {
        set kind cell
    }
    emit $kind [$inst getBBox]
}

# Pins
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            emit pin $box
        }
    }
}

# Mesh and its columns
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        continue
    }
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M7 M8 M9}} {
                emit [[$box getTechLayer] getName]:$net $box
            }
        }
    }
}
close $stream

exec $::env(PYTHON) $flow_dir/rsmp_top/picture.py $shapes_file $build_dir/reports/$stage
