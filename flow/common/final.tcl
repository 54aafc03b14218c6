# ---------------------------------------------------------------
# final.tcl                    Fill, hand-off files and final timing
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/settings_place.tcl
source $flow_dir/common/settings_final.tcl
source $flow_dir/$level/settings.tcl

read_db $build_dir/5_eco.odb
set block [ord::get_db_block]

# A net that shares its name with a cell cannot be read back by Yosys
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        utl::error FLW 50 "net [$net getName] has the name of a cell"
    }
}

# ---------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose -report_file_name $build_dir/reports/6_final.check_placement.rpt

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# ---------------------------------------------------------------
# Database, DEF, netlist and GDS
# ---------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_stage_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# Cells with supply pins only (taps, fill) stay out of the netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# Hardened blocks come in by their abstract and their own final layout
set lefs [concat [list $tech_lef] [cell_lefs] [lmap macro $macro_names {macro_lef $macro}] \
    [lmap name [hardened_blocks] {file join [block_view_dir $name] $name.lef}]]
set gds_files [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
set block_gds [expr {[info exists ::env(BLOCK_GDS)] ? $::env(BLOCK_GDS) : {}}]
exec $::env(PYTHON) $flow_dir/common/stream_gds.py \
    --def $build_dir/6_final.def \
    --tech $platform_dir/KLayout/asap7.lyt \
    --top $design_name \
    --allow-empty [join $gds_allow_empty |] \
    --output $build_dir/6_final.gds \
    --lefs {*}$lefs \
    --gds {*}$gds_files \
    --blocks {*}$block_gds \
    >@ stdout 2>@ stderr

exec $::env(PYTHON) $flow_dir/common/render_layout.py \
    --gds $build_dir/6_final.gds \
    --layers $platform_dir/KLayout/asap7.lyp \
    --output $build_dir/reports/final.png \
    >@ stdout 2>@ stderr

# ---------------------------------------------------------------
# Extraction and final timing
# ---------------------------------------------------------------

read_views
set ::clock_tree_built 1
set ::rsmp_corner SS
read_sdc $::env(SDC_FILE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# The kit has one set of extraction rules, read for each corner
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final.spef
}

set prefix $build_dir/reports/6_final
proc corner_report {corner tag} {
    global prefix path_report_count
    set ::rsmp_corner $tag
    read_sdc $::env(SETUP_SDC_FILE)
    report_checks -path_delay max -scenes $corner -group_path_count $path_report_count \
        -fields {slew capacitance fanout} -digits 1 > $prefix.setup_$corner.txt
    set setup [list [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner]]
    read_sdc $::env(SDC_FILE)
    report_checks -path_delay min -scenes $corner -group_path_count $path_report_count \
        -fields {slew capacitance fanout} -digits 1 > $prefix.hold_$corner.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner \
        -digits 1 > $prefix.electrical_$corner.txt
    report_clock_skew -setup -scenes $corner -digits 1 > $prefix.skew_$corner.txt
    report_clock_latency -scenes $corner -digits 1 >> $prefix.skew_$corner.txt
    return [concat $setup \
        [list [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]]
}

set figures [dict create]
dict for {corner tag} $corner_tag {
    dict set figures $corner [corner_report $corner $tag]
}

utl::teeStringBegin
report_design_area
set area_line [string trim [utl::teeStringEnd]]
set utilization -1
regexp {(\d+)% utilization} $area_line -> utilization

set stream [open $prefix.summary.txt w]
dict for {corner values} $figures {
    lassign $values wns tns hold hold_tns
    puts $stream [format "%-24s %10.1f" setup_wns_${corner}_ps $wns]
    puts $stream [format "%-24s %10.1f" setup_tns_${corner}_ps $tns]
    puts $stream [format "%-24s %10.1f" hold_wns_${corner}_ps $hold]
    puts $stream [format "%-24s %10.1f" hold_tns_${corner}_ps $hold_tns]
}
puts $stream [format "%-24s %10s" utilization_pct $utilization]
puts $stream [format "%-24s %10d" instances [llength [$block getInsts]]]
close $stream
