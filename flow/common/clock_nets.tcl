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
