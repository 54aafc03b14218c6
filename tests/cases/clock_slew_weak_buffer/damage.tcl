# ---------------------------------------------------------------
# damage.tcl                   Weakest buffer on the busiest clock net
# ---------------------------------------------------------------

read_db $::env(ODB)
set block [ord::get_db_block]

# Leaf net with the most flop clock pins
set busiest ""
set most 0
foreach net [$block getNets] {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks > $most} {
        set most $sinks
        set busiest $net
    }
}

set driver ""
foreach iterm [$busiest getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
regexp {_ASAP7_75t_(L|R|SL)$} [[$driver getMaster] getName] -> flavour
$driver swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_$flavour]
puts "DAMAGED [$driver getName] drives $most flop clock pins of [$busiest getName]"

write_db $::env(BAD_ODB)
