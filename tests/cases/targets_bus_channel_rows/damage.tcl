# ---------------------------------------------------------------
# damage.tcl                   Bus channel emptied of rows
# ---------------------------------------------------------------

read_db $::env(ODB)
set block [ord::get_db_block]

# The channel between the partition rows
set lower_top ""
set upper_bottom ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rsmp_plane"} {
        continue
    }
    set box [$inst getBBox]
    if {$lower_top eq "" || [$box yMax] < $lower_top} {
        set lower_top [$box yMax]
    }
    if {$upper_bottom eq "" || [$box yMin] > $upper_bottom} {
        set upper_bottom [$box yMin]
    }
}

set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $lower_top && [$box yMax] <= $upper_bottom} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "DAMAGED $removed rows removed between y [ord::dbu_to_microns $lower_top] and [ord::dbu_to_microns $upper_bottom] um"

write_db $::env(BAD_ODB)
