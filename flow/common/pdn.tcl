# ---------------------------------------------------------------
# pdn.tcl                      Power grid and supply connections
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/$level/settings.tcl

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/$level/pdn.tcl

pdngen
global_connect

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

set report [open $build_dir/reports/2_pdn.txt w]

# Supply pins of every instance on a supply net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
            puts $report "unconnected [$inst getName]/[$mterm getName]"
            incr unconnected
        }
    }
}
puts $report [format "%-24s %10d" unconnected_supply_pins $unconnected]

# Every fixed instance, macros and taps, reaches the grid; the rest is
# checked once it is placed
set grid_faults 0
foreach net {VDD VSS} {
    set error_file $build_dir/reports/2_pdn_$net.rpt
    if {[catch {check_power_grid -net $net -floorplanning -error_file $error_file} message]} {
        puts $report "check_power_grid $net: $message"
        incr grid_faults
    }
}
puts $report [format "%-24s %10d" grid_faults $grid_faults]
close $report

write_stage_db $build_dir/2_pdn.odb
