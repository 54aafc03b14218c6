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

# The hand-off sets VIEW_DERATED and takes the derated models written
# below in place of this nominal one
set derated [expr {[info exists ::env(VIEW_DERATED)] && $::env(VIEW_DERATED)}]
if {!$derated} {
    write_through_temporary $view_dir/${design_name}_$view.lib \
        [list write_timing_model -library_name ${design_name}_$view -cell_name $design_name]
}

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

# Hand-off: the mean arrival of each clock at its registers, midway
# between early and late, to which the hand-off constraints refer the
# port budgets
if {$derated} {
    puts $stream "# by clock, midway between early and late, as the port budgets count"
    foreach clock [all_clocks] {
        set arrival_sum 0.0
        set arrival_count 0
        foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {[string is double -strict $early] && [string is double -strict $late] &&
                abs($early) < 1e6 && abs($late) < 1e6} {
                set arrival_sum [expr {$arrival_sum + ($early + $late) / 2}]
                incr arrival_count
            }
        }
        if {!$arrival_count} {
            utl::error FLW 62 "no register clock pin of [get_name $clock] has an arrival"
        }
        puts $stream [format "clock_budget_reference_ps %s %.1f" [get_name $clock] \
            [expr {$arrival_sum / $arrival_count}]]
    }
}
close $stream
file rename -force $view_dir/${design_name}_$view.latency.tmp $view_dir/${design_name}_$view.latency

if {!$derated} {
    exit
}

# ---------------------------------------------------------------
# Derated models of one corner, for the hand-off
# ---------------------------------------------------------------

# write_timing_model leaves every derate out. The session's derated
# delays are therefore written as SDF, scaled by the long-life factors
# and annotated back, so that the tool builds its model from them: once
# with early minimum and late maximum delays (setup, hold and late
# clock-to-output arcs), and once with early delays on both sides (early
# clock-to-output arcs). Timing checks are left out of the SDF, since the
# set-up does not derate them and their annotation would round them.

# Factors as the constraints set them, globally and by library cell
set derate_file $view_dir/${design_name}_$view.derates.tmp
write_sdc -digits 6 $derate_file
set stream [open $derate_file]
set derate_lines [split [read $stream] \n]
close $stream
file delete $derate_file
set derates [dict create cell {early 1.0 late 1.0} net {early 1.0 late 1.0}]
set cell_derates [dict create]
foreach line $derate_lines {
    if {![string match "set_timing_derate *" $line]} {
        continue
    }
    if {![regexp {^set_timing_derate((?: -(?:cell_delay|net_delay|early|late))+) ([-0-9.eE+]+)(?: \[get_lib_cells \{?([^\]\}]+)\}?\])?$} \
            [string trim $line] -> options value cells]} {
        utl::error FLW 63 "derate that the hand-off models cannot carry: $line"
    }
    # write_sdc leaves the type out where cells and nets share a factor
    set types [lmap type {cell net} {expr {[string match "*-${type}_delay*" $options] ? $type : [continue]}}]
    set sides [lmap side {early late} {expr {[string match "*-$side*" $options] ? $side : [continue]}}]
    if {$types eq {}} {
        set types {cell net}
    }
    if {$sides eq {}} {
        set sides {early late}
    }
    foreach type $types {
        foreach side $sides {
            if {$cells eq ""} {
                dict set derates $type $side $value
            } elseif {$type eq "cell"} {
                foreach cell $cells {
                    dict set cell_derates [lindex [split $cell /] end] $side $value
                }
            } else {
                utl::error FLW 64 "net derate on library cells: $line"
            }
        }
    }
}
proc cell_factor {cell side} {
    global derates cell_derates
    if {[dict exists $cell_derates $cell $side]} {
        return [dict get $cell_derates $cell $side]
    }
    return [dict get $derates cell $side]
}
utl::info FLW 65 "derates: cells [dict get $derates cell], nets [dict get $derates net], by cell {$cell_derates}"

# Outputs without external load, where write_timing_model anchors its
# clock-to-output tables before it adds its driver's table
set_load 0 [all_outputs]
if {[$block designIsRouted 0]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Driver of each output, whose factor scales the load part of its table
set output_drivers [dict create]
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} {
        continue
    }
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        if {[$iterm isOutputSignal]} {
            dict set output_drivers [get_full_name $port] [[[$iterm getInst] getMaster] getName]
        }
    }
}

# Scaled SDF of one side: late takes early minimum and late maximum
# delays, early takes the early minimum delay on both. Blanks are taken
# out of the COND expressions, because with them the reader matches many
# of the kit's conditions (sdf_cond) to no arc and leaves those arcs with
# the plain IOPATH's delay, which is often the slowest condition's.
proc write_derated_sdf {source target side} {
    global derates
    set input [open $source]
    set output [open $target w]
    set cell_type ""
    set depth 0
    while {[gets $input line] >= 0} {
        if {$depth > 0 || [regexp {^\s*\(TIMINGCHECK} $line]} {
            incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
            continue
        }
        if {[regexp {^(\s*\(COND )(.*)$} $line -> head condition] && ![string match "*(IOPATH *" $line]} {
            puts $output $head[string map {" " ""} $condition]
            continue
        }
        regexp {\(CELLTYPE "([^"]+)"\)} $line -> cell_type
        if {[regexp {\(INTERCONNECT } $line]} {
            set early [dict get $derates net early]
            set late [dict get $derates net late]
        } elseif {[regexp {\(IOPATH } $line]} {
            set early [cell_factor $cell_type early]
            set late [cell_factor $cell_type late]
        } else {
            puts $output $line
            continue
        }
        set scaled ""
        while {[regexp -indices {\(([-0-9.eE+]*):[-0-9.eE+]*:([-0-9.eE+]*)\)} $line triple low high]} {
            set minimum [string range $line {*}$low]
            set maximum [string range $line {*}$high]
            if {$minimum eq "" || $maximum eq ""} {
                utl::error FLW 66 "SDF delay without minimum or maximum: $line"
            }
            if {$side eq "late"} {
                set pair [format "(%.6f::%.6f)" [expr {$minimum * $early}] [expr {$maximum * $late}]]
            } else {
                set pair [format "(%.6f::%.6f)" [expr {$minimum * $early}] [expr {$minimum * $early}]]
            }
            append scaled [string range $line 0 [expr {[lindex $triple 0] - 1}]] $pair
            set line [string range $line [expr {[lindex $triple 1] + 1}] end]
        }
        puts $output $scaled$line
    }
    close $input
    close $output
}

# Every delay arc must take its own scaled value. An arc left out keeps
# its nominal delay, and a conditional IOPATH that the reader cannot
# match (STA 191) leaves its arc with the plain IOPATH's delay, which the
# count below does not see.
proc annotate {path} {
    tee -variable messages [list read_sdf $path]
    if {[regexp {STA-0191\] ([^\n]*)} $messages -> unmatched]} {
        utl::error FLW 121 "[file tail $path] holds an IOPATH that matches no arc: $unmatched"
    }
    sta::redirect_string_begin
    report_annotated_delay
    set report [sta::redirect_string_end]
    if {![regexp {\n\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $report -> total annotated missing] || $missing > 0} {
        puts $report
        report_annotated_delay -report_unannotated -max_lines 20
        utl::error FLW 67 "[file tail $path] leaves delay arcs without annotation"
    }
}

set model_base $view_dir/${design_name}_$view
write_sdf -digits 6 $model_base.sdf.tmp
write_derated_sdf $model_base.sdf.tmp $model_base.late.sdf.tmp late
write_derated_sdf $model_base.sdf.tmp $model_base.early.sdf.tmp early
file delete $model_base.sdf.tmp

annotate $model_base.late.sdf.tmp
write_timing_model -library_name ${design_name}_${view}_late -cell_name $design_name $model_base.late.lib.tmp
annotate $model_base.early.sdf.tmp
write_timing_model -library_name ${design_name}_${view}_early -cell_name $design_name $model_base.early.lib.tmp
file delete $model_base.late.sdf.tmp $model_base.early.sdf.tmp

# Lines of a Liberty file
proc read_lines {path} {
    set stream [open $path]
    set lines [split [read $stream] \n]
    close $stream
    return $lines
}

# Linear lookup in a table, extended beyond its ends
proc table_value {index values load} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The early model takes the timing checks and clock tree arcs of the late
# run and the delay arcs of the early one. In both, the load part of
# each output's delay table, which the tool takes from its driver's
# Liberty table, is scaled by that driver's cell factor.
proc derated_model {late_lines early_lines side} {
    global output_drivers
    set result {}
    set pin ""
    set capacitance 0.0
    set type ""
    set table ""
    set index {}
    foreach late_line $late_lines early_line $early_lines {
        set values_line [regexp {^(\s*values\(")([^"]*)("\).*)$} $late_line -> head numbers tail]
        if {!$values_line} {
            if {$late_line ne $early_line && ![regexp {^library \(} $late_line]} {
                utl::error FLW 68 "the early and late models differ outside their values: $late_line"
            }
            set line [expr {$side eq "late" ? $late_line : $early_line}]
            lappend result $line
            regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin
            regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)} $line -> capacitance
            if {[regexp {^\s*timing\(\)} $line]} {
                set type ""
            }
            regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
            if {[regexp {^\s*(\w+)\(} $line -> group] && $group ne "index_1"} {
                set table $group
            }
            if {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
                set index [split [string map {" " ""} $numbers] ,]
            }
            continue
        }

        # Timing checks and clock tree arcs from the late run
        if {[regexp {^(setup|hold|recovery|removal|skew|nochange|min_|max_)} $type]} {
            lappend result $late_line
            continue
        }
        if {$side eq "early"} {
            regexp {^(\s*values\(")([^"]*)("\).*)$} $early_line -> head numbers tail
        }
        set values [split [string map {" " ""} $numbers] ,]
        if {$table in {cell_rise cell_fall} && [llength $index] > 1 && [dict exists $output_drivers $pin]} {
            set factor [cell_factor [dict get $output_drivers $pin] $side]
            set anchor [table_value $index $values $capacitance]
            set values [lmap value $values {format %.5f [expr {$anchor + $factor * ($value - $anchor)}]}]
        }
        lappend result $head[join $values ,]$tail
    }
    return $result
}

set late_lines [read_lines $model_base.late.lib.tmp]
set early_lines [read_lines $model_base.early.lib.tmp]
if {[llength $late_lines] != [llength $early_lines]} {
    utl::error FLW 69 "the early and late models differ in length"
}
foreach side {late early} {
    set stream [open $model_base.$side.lib.tmp w]
    puts -nonewline $stream [join [derated_model $late_lines $early_lines $side] \n]
    close $stream
    file rename -force $model_base.$side.lib.tmp ${model_base}_$side.lib
}
