# ---------------------------------------------------------------
# detail_place.tcl             Setup repair and detailed placement
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/settings_place.tcl
source $flow_dir/$level/settings.tcl

read_db $build_dir/3_gpl.odb
source $flow_dir/common/timing.tcl

# ---------------------------------------------------------------
# Legalization, setup repair at SS
# ---------------------------------------------------------------

set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
detailed_placement
estimate_parasitics -placement

repair_timing -setup \
    -setup_margin $setup_margin_ps \
    -repair_tns $repair_tns_percent \
    -verbose

detailed_placement
optimize_mirroring
estimate_parasitics -placement

set prefix $build_dir/reports/3_place
check_placement -verbose -report_file_name $prefix.check_placement.rpt

write_stage_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

report_checks -path_delay max -group_path_count $path_report_count \
    -fields {slew capacitance fanout} -digits 1 > $prefix.setup_ss.txt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# Hold at FF takes the fast corner's derates, without aging
set ::rsmp_corner FF
source $::env(LONGLIFE_TCL)
report_checks -path_delay min -scenes ff -group_path_count $path_report_count \
    -fields {slew capacitance fanout} -digits 1 > $prefix.hold_ff.txt
set hold [sta::worst_slack -min -scene ff]
set hold_tns [sta::total_negative_slack -min -scene ff]

utl::teeStringBegin
report_design_area
set area_line [string trim [utl::teeStringEnd]]
set utilization -1
regexp {(\d+)% utilization} $area_line -> utilization

# Share of SLVT among the kit's cells, taps and ties aside
set kit_cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|TIE)} $master] || ![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        continue
    }
    incr kit_cells
    if {$flavour eq "SL"} {
        incr slvt_cells
    }
}

# Supplies of every placed cell reach the grid
set grid_faults 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $prefix.grid_$net.rpt} message]} {
        incr grid_faults
    }
}

set stream [open $prefix.summary.txt w]
puts $stream [format "%-24s %10.1f" setup_wns_ss_ps $wns]
puts $stream [format "%-24s %10.1f" setup_tns_ss_ps $tns]
puts $stream [format "%-24s %10.1f" hold_wns_ps $hold]
puts $stream [format "%-24s %10.1f" hold_tns_ps $hold_tns]
puts $stream [format "%-24s %10s" utilization_pct $utilization]
puts $stream [format "%-24s %10.1f" slvt_share_pct [expr {100.0 * $slvt_cells / max($kit_cells, 1)}]]
puts $stream [format "%-24s %10d" instances [llength [[ord::get_db_block] getInsts]]]
puts $stream [format "%-24s %10d" grid_faults $grid_faults]
close $stream

# ---------------------------------------------------------------
# Picture
# ---------------------------------------------------------------

set lefs [concat [list $tech_lef] [cell_lefs] [lmap macro $macro_names {macro_lef $macro}]]
exec $::env(PYTHON) scripts/render_placement.py \
    --def $build_dir/3_place.def --output $build_dir/reports/place.png {*}$lefs
