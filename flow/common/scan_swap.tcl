# ---------------------------------------------------------------
# scan_swap.tcl                Plain flops replaced by scan flops
# ---------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    utl::error FLW 10 "no net on port $scan_enable_port"
}

# Scan inputs stay open until the chains are stitched after placement.
# Tied low, each would get a tie cell of its own when the tie fanout is
# repaired (4,700 at the top).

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
    set group [$inst getGroup]
    set placement [list [$inst getPlacementStatus] [$inst getOrient] [$inst getLocation]]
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

    # The new flop takes the old one's group and place
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    lassign $placement status orient location
    if {$status ni {NONE UNPLACED}} {
        $flop setOrient $orient
        $flop setLocation {*}$location
        $flop setPlacementStatus $status
    }
    incr swapped
}

utl::info FLW 11 "$swapped flops replaced by scan flops"
foreach name $without_twin {
    utl::warn FLW 12 "$name has no scan twin"
}

