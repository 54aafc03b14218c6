# ---------------------------------------------------------------
# scan_swap.tcl                Plain flops replaced by scan flops
# ---------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    utl::error FLW 10 "no net on port $scan_enable_port"
}

# Scan inputs stay at 0 until the chains are stitched after placement
set tie_master [$db findMaster $tie_lo_cell]
set tie [odb::dbInst_create $block $tie_master scan_in_tie]
set scan_in_low [odb::dbNet_create $block scan_in_low]
[$tie findITerm L] connect $scan_in_low

# The kit's SDFH has the same QN polarity as DFFHQN, so only SE and SI are new.
# swapMaster refuses masters with other pins, so each flop is made anew
# under its own name.
set swapped 0
set without_twin {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $scan_flop_pattern $master_name -> drive flavour]} {
        continue
    }
    set twin [$db findMaster [format $scan_twin_format $drive $flavour]]
    if {$twin eq "NULL"} {
        lappend without_twin [$inst getName]
        continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $scan_in_low
    incr swapped
}

utl::info FLW 11 "$swapped flops replaced by scan flops"
foreach name $without_twin {
    utl::warn FLW 12 "$name has no scan twin"
}

