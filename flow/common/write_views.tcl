# ---------------------------------------------------------------
# write_views.tcl              Abstract and timing views of a block
# ---------------------------------------------------------------

# VIEW is lef or one corner (ss, tt, ff). Each corner gets a session of
# its own: with several corners loaded, every view took the slow corner's
# clock-to-output, which hides hold misses at the top.

source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/$level/settings.tcl

set view [string tolower $::env(VIEW)]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set source_db [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "$build_dir/6_final.odb"}]
file mkdir $view_dir

proc write_through_temporary {path command} {
    {*}$command $path.tmp
    file rename -force $path.tmp $path
}

# ---------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------

# Every layer that the block uses is blocked whole, so the top routes
# over it only on the layers above its grid.
if {$view eq "lef"} {
    read_db $source_db
    write_through_temporary $view_dir/$design_name.lef \
        {write_abstract_lef -bloat_occupied_layers}
    exit
}

# ---------------------------------------------------------------
# Timing model of one corner
# ---------------------------------------------------------------

if {$view ni $corners} {
    utl::error FLW 60 "VIEW is $view, expected lef or one of $corners"
}

foreach lib [cell_libs $view] {
    read_liberty $lib
}
foreach macro $macro_names {
    read_liberty [macro_lib $macro]
}
foreach block [hardened_blocks] {
    read_liberty [block_view_dir $block]/${block}_$view.lib
}
read_db $source_db

# A routed block takes the final stage's parasitics when they are there,
# and is extracted otherwise; the extractor needs its process corner.
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set spef [file rootname $source_db].spef
if {[$block designIsRouted 0] && ![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $view_dir/${design_name}_$view.spef
    write_spef $spef
}
if {[$block designIsRouted 0]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# The constraints skip their port drivers with ::rsmp_timing_views set,
# because the clock port's driver would be counted into every arc. The
# tree stands from the clock tree stage (4_cts) on.
set ::rsmp_corner [string toupper $view]
set ::rsmp_timing_views 1
set stage 0
regexp {^(\d+)_} [file tail $source_db] -> stage
set ::clock_tree_built [expr {$stage >= 4}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) :
    [file join $flow_dir .. constraints $design_name.sdc]}]
read_sdc $sdc_file

# Loads set by the constraints are timed right only once the parasitics
# are read after them
if {[$block designIsRouted 0]} {
    read_spef $spef
}

write_through_temporary $view_dir/${design_name}_$view.lib \
    [list write_timing_model -library_name ${design_name}_$view -cell_name $design_name]

# Mean clock arrival at the block's registers, which the top's tree adds
# to the arrival at the block's clock pin when it balances the pin against
# its own registers
set arrival_sum 0.0
set arrival_count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        set arrival_sum [expr {$arrival_sum + $arrival}]
        incr arrival_count
    }
}
if {!$arrival_count} {
    utl::error FLW 61 "no register clock pin has an arrival"
}
set stream [open $view_dir/${design_name}_$view.latency.tmp w]
puts $stream "# Written by write_views.tcl from [file tail $source_db]: mean clock arrival"
puts $stream "# at $arrival_count register clock pins, corner $view, in ps"
puts $stream [format "clock_latency_mean_ps %.1f" [expr {$arrival_sum / $arrival_count}]]
close $stream
file rename -force $view_dir/${design_name}_$view.latency.tmp $view_dir/${design_name}_$view.latency
