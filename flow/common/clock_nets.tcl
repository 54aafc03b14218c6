# ---------------------------------------------------------------
# clock_nets.tcl               Walks of the clock tree's nets
# ---------------------------------------------------------------

# The output that passes the clock on: GCLK of a gate, Y of a buffer
proc clock_output {inst} {
    if {[[$inst getMaster] isBlock]} {
        return NULL
    }
    foreach pin {GCLK Y} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc load_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Every net of the tree below a clock port
proc clock_nets {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        lappend found $current
        foreach iterm [load_iterms $current] {
            set output [clock_output [$iterm getInst]]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $found
}

# A leaf net reaches a register, clock gate or macro clock pin. Every
# other clock net, from the root to the last buffer level, belongs to the
# trunk, as the global router takes it.
proc is_leaf {net} {
    foreach iterm [load_iterms $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst findITerm Y] eq "NULL"} {
            return 1
        }
    }
    return 0
}

proc trunk_nets {port} {
    set trunk {}
    foreach net [clock_nets $port] {
        if {![is_leaf $net]} {
            lappend trunk $net
        }
    }
    return $trunk
}

# ---------------------------------------------------------------
# Delay chains in strings, held in place
# ---------------------------------------------------------------

# The tree stage puts each delay chain with its branch buffer into a
# string of cells side by side (cts.tcl) and marks every cell of it with
# this property. Hold and setup repair then insert buffers among the
# crowded clock cells of a hub, and each legalization after them moved
# string cells a row or a few microns away: in run R44, 16 of the top's
# 30 trunk nets off their layers were such links, 11 of them from a
# chain's last cell to its branch buffer, 1 to 3 um apart. The stages
# that legalize after the strings stand hold them fixed meanwhile.
set chain_string_property rsmp_chain_string

proc mark_chain_string {inst} {
    global chain_string_property
    if {[odb::dbBoolProperty_find $inst $chain_string_property] eq "NULL"} {
        odb::dbBoolProperty_create $inst $chain_string_property 1
    }
}

proc chain_string_cells {} {
    global chain_string_property
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[odb::dbBoolProperty_find $inst $chain_string_property] ne "NULL"} {
            lappend cells $inst
        }
    }
    return $cells
}

# FIRM for every placed string cell; the count held
proc hold_chain_strings {} {
    set held 0
    foreach inst [chain_string_cells] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            incr held
        }
    }
    return $held
}

# PLACED again, so that the stage's database carries no other fixed
# cells than before
proc release_chain_strings {} {
    foreach inst [chain_string_cells] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Links of a string whose cells no longer stand side by side: a string
# cell whose output drives only the input A of another string cell, in
# another row or more than half a micron away edge to edge. A branch
# buffer that feeds a clock gate ends one string and the gate starts
# another, so that link is not counted.
proc broken_chain_links {} {
    global chain_string_property
    set broken 0
    set limit [ord::microns_to_dbu 0.5]
    foreach inst [chain_string_cells] {
        set output [clock_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set loads [load_iterms [$output getNet]]
        if {[llength $loads] != 1} {
            continue
        }
        set next [[lindex $loads 0] getInst]
        if {[odb::dbBoolProperty_find $next $chain_string_property] eq "NULL" ||
            [[lindex $loads 0] getMTerm] ne [[$next getMaster] findMTerm A]} {
            continue
        }
        set a [$inst getBBox]
        set b [$next getBBox]
        set gap [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
        if {[$a yMin] != [$b yMin] || $gap > $limit} {
            incr broken
        }
    }
    return $broken
}
