# ---------------------------------------------------------------
# check_timing_model.tcl       Liberty models against their databases
# ---------------------------------------------------------------
#
# openroad -exit -no_splash scripts/check_timing_model.tcl from the
# project's root, with LEVELS (default rsmp_plane rsmp_top) and
# optionally ODB, SPEF and MODEL_DIR for a single level, PARTITION_MODEL_DIR
# and TIMING_MODEL_CORNERS in the environment. Each corner is timed in a
# session of its own, as the views are written.
#
# The hand-off models of a corner carry the long-life derates: NAME_ss_late.lib
# (read with -max) and NAME_ss_early.lib (read with -min) at SS, and so on.
# Both hold the same setup and hold arcs. Their clock-to-output arcs hold
# the late and the early arrival. Every arc of either model is compared
# with the full timing of the database under the level's constraints,
# derates included, so a consumer must take the cell derate off the
# model's own cell.
#
# An arc agrees when it lies within 3 ps of the full timing. Both sides
# come from the same timer, so only the model's linear interpolation
# between its load points and the rounding of its values can differ,
# which is about 1 ps. 3 ps covers that and stays an order of magnitude
# below the 28 ps setup uncertainty.
#
# An arc is named by its port, clock and the edge at the port: the data
# edge of an input's setup or hold arc, the output's own edge otherwise.
# Every clock edge that the block uses is its clock's rising edge.
#
# A model holds the clock-to-output delay at the port's own net load and
# follows further load by its driver's table. Where a long wire lies
# between the driver and the port, the wire's resistance adds delay for
# the external load that the model cannot hold. Such an arc is reported
# as a wire exception with its figure, once the same arc without external
# load agrees within the tolerance.

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set tolerance_ps    3.0
set output_load_ff  4.0
set corners         [env_or TIMING_MODEL_CORNERS {SS TT FF}]
set build_dir       [env_or TIMING_MODEL_BUILD build/own_checks/timing_model]
set flow_dir        flow
set self            [info script]

# Derated models of both levels come from the hand-off. The top's full
# timing reads the partition's nominal views, as its flow and sign-off do.
set model_dirs {rsmp_plane build/handoff/rsmp_plane rsmp_top build/handoff/rsmp_top}
set partition_model_dir [env_or PARTITION_MODEL_DIR build/rsmp_plane/views]

# ---------------------------------------------------------------
# Session: full timing of one level at one corner
# ---------------------------------------------------------------

# Worst figure of one port, clock, edge and kind
proc keep {key value larger} {
    upvar #0 found found
    if {![dict exists $found $key] ||
        ($larger && $value > [dict get $found $key]) || (!$larger && $value < [dict get $found $key])} {
        dict set found $key $value
    }
}

proc run_session {level corner odb_file spef_file out_file} {
    global flow_dir partition_model_dir output_load_ff found
    uplevel #0 [list source $flow_dir/common/platform.tcl]
    uplevel #0 [list source $flow_dir/$level/settings.tcl]
    suppress_message STA 1212
    suppress_message STA 1010
    set_thread_count 1
    set corner_name [string tolower $corner]

    foreach lib [cell_libs $corner_name] {
        read_liberty $lib
    }
    foreach macro $::macro_names {
        read_liberty [macro_lib $macro]
    }
    if {[info exists ::blackbox_modules]} {
        foreach block $::blackbox_modules {
            read_liberty $partition_model_dir/${block}_$corner_name.lib
        }
    }
    read_db $odb_file
    read_spef $spef_file

    # The same constraints as the views: no port drivers, tree built
    set ::rsmp_corner $corner
    set ::rsmp_timing_views 1
    set ::clock_tree_built 1
    read_sdc constraints/$level.sdc
    set_load $output_load_ff [all_outputs]
    read_spef $spef_file

    set stream [open $out_file w]
    set found [dict create]
    set wires [dict create]
    set outputs {}
    set clock_ports [get_ports -quiet [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
    set clock_names [lmap port $clock_ports {get_full_name $port}]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_names} {
            continue
        }
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            continue
        }
        puts $stream "PORT $name $direction"
        if {$direction eq "output"} {
            lappend outputs $port
        }
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1]
            } else {
                set ends [find_timing_paths -${edge}_to $port -path_delay min_max -group_path_count 1]
            }
            foreach end $ends {
                set clock [get_name [get_property $end endpoint_clock]]
                set start_clock [get_property $end startpoint_clock]
                set points [get_property $end points]
                set arrival [expr {[$end data_arrival_time] * 1e12}]
                if {$direction ne "input"} {
                    if {[$end min_max] eq "max"} {
                        keep [list $name $clock $edge late] $arrival 1
                        set driver [lindex $points end-1]
                        set wire [expr {$arrival - [get_property $driver arrival]}]
                        dict set wires [list $name $clock $edge] [list $wire [get_full_name [get_property $driver pin]]]
                    } else {
                        keep [list $name $clock $edge early] $arrival 0
                    }
                    continue
                }
                # Asynchronous inputs bounded by set_max_delay start unclocked
                if {$start_clock eq "NULL" || [$end is_path_delay]} {
                    puts $stream "BOUNDED $name $clock $edge [$end min_max]"
                    continue
                }
                set data_delay [expr {$arrival - [get_property [lindex $points 0] arrival]}]
                set clock_delay [expr {[$end target_clk_delay] * 1e12}]
                set margin [expr {[$end margin] * 1e12}]
                if {[$end min_max] eq "max"} {
                    keep [list $name $clock $edge setup] [expr {$data_delay - $clock_delay + $margin}] 1
                } else {
                    keep [list $name $clock $edge hold] [expr {$clock_delay - $data_delay + $margin}] 1
                }
            }
        }
    }
    dict for {key value} $found {
        puts $stream [format "FULL %s %s %s %s %.3f" {*}$key $value]
    }
    dict for {key value} $wires {
        puts $stream [format "WIRE %s %s %s %.3f %s" {*}$key {*}$value]
    }

    # Outputs again without external load, where the models are anchored
    set_load 0 [all_outputs]
    read_spef $spef_file
    set found [dict create]
    foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach end [find_timing_paths -${edge}_to $port -path_delay min_max -group_path_count 1] {
                set clock [get_name [get_property $end endpoint_clock]]
                set arrival [expr {[$end data_arrival_time] * 1e12}]
                if {[$end min_max] eq "max"} {
                    keep [list $name $clock $edge unloaded] $arrival 1
                } else {
                    keep [list $name $clock $edge early_unloaded] $arrival 0
                }
            }
        }
    }
    dict for {key value} $found {
        puts $stream [format "FULL %s %s %s %s %.3f" {*}$key $value]
    }
    puts $stream "SESSION ports [llength [get_ports *]] figures [dict size $found]"
    close $stream
}

if {[info exists ::env(TIMING_MODEL_SESSION)]} {
    lassign $::env(TIMING_MODEL_SESSION) level corner odb_file spef_file out_file
    run_session $level $corner $odb_file $spef_file $out_file
    exit 0
}

# ---------------------------------------------------------------
# Model: pins, arcs and tables of the Liberty file
# ---------------------------------------------------------------

set failures 0
set exception_count 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL  $message"
}

# Returns {cell name, pin {direction capacitance}, arc {value}}, where an
# arc key is {pin clock edge kind} and an output arc (kind delay) holds
# {index values}
proc read_model {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(1,fF\)} $text]} {
        error "$path is not in ps and fF"
    }
    if {![regexp {\n\s*cell\s*\("?(\w+)"?\)} $text -> cell]} {
        error "$path holds no cell"
    }
    set pins [dict create]
    set arcs [dict create]
    set pin ""
    set related ""
    set type ""
    set table ""
    set index {}
    foreach line [split $text \n] {
        if {[regexp {^\s*bus\s*\(} $line]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            dict set pins $pin {direction "" capacitance 0.0}
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            dict set pins $pin direction $direction
        } elseif {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)} $line -> capacitance]} {
            dict set pins $pin capacitance $capacitance
        } elseif {[regexp {^\s*timing\s*\(} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"?(\w+)"?} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(} $line -> table]} {
            set index {}
        } elseif {$table ne "" && [regexp {^\s*index_1\s*\(\s*"([^"]*)"} $line -> numbers]} {
            set index [split [string map {" " ""} $numbers] ,]
        } elseif {$table ne "" && [regexp {^\s*values\s*\(\s*"([^"]*)"} $line -> numbers]} {
            set values [split [string map {" " ""} $numbers] ,]
            set edge [expr {[string match rise* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
            set kinds {setup_rising setup hold_rising hold rising_edge delay}
            set kind [expr {[dict exists $kinds $type] ? [dict get $kinds $type] : ""}]
            if {$kind eq ""} {
            } elseif {$kind eq "delay"} {
                dict set arcs [list $pin $related $edge $kind] [list $index $values]
            } else {
                dict set arcs [list $pin $related $edge $kind] [lindex $values 0]
            }
            set table ""
        }
    }
    return [list $cell $pins $arcs]
}

# Linear lookup in a one-dimensional table, held at its ends
proc lookup {table load} {
    lassign $table index values
    if {[llength $index] < 2} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# ---------------------------------------------------------------
# Comparison of one level
# ---------------------------------------------------------------

proc check_corner {level corner odb_file spef_file model_base} {
    global build_dir tolerance_ps output_load_ff self
    set label "$level $corner"

    # Both models of the corner, with the same pins and arcs
    set models [dict create]
    foreach side {late early} {
        set model_file ${model_base}_$side.lib
        if {![file exists $model_file]} {
            fail "$label cannot run: missing $model_file"
            return
        }
        if {[catch {read_model $model_file} model]} {
            fail "$label cannot run: $model"
            return
        }
        lassign $model cell pins arcs
        if {$cell ne $level} {
            fail "$label: $model_file models cell $cell"
            return
        }
        dict set models $side [list $pins $arcs]
    }
    lassign [dict get $models late] pins late_arcs
    lassign [dict get $models early] early_pins early_arcs
    if {[lsort [dict keys $pins]] ne [lsort [dict keys $early_pins]] ||
        [lsort [dict keys $late_arcs]] ne [lsort [dict keys $early_arcs]]} {
        fail "$label: the early and late models differ in their pins or arcs"
        return
    }

    set out_file $build_dir/$level.$corner.txt
    set log $build_dir/$level.$corner.log
    file delete $out_file
    set ::env(TIMING_MODEL_SESSION) [list $level $corner $odb_file $spef_file $out_file]
    set status [catch {exec openroad -no_init -no_splash -exit -threads 1 $self >& $log}]
    unset ::env(TIMING_MODEL_SESSION)
    if {![file exists $out_file]} {
        fail "$label cannot run (exit status $status), see $log"
        return
    }
    set stream [open $out_file]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    if {[lsearch -glob $lines "SESSION *"] < 0} {
        fail "$label: the session ended without its summary, see $log"
        return
    }

    set full [dict create]
    set ports [dict create]
    set bounded [dict create]
    set wires [dict create]
    foreach line $lines {
        switch -- [lindex $line 0] {
            PORT    { dict set ports [lindex $line 1] [lindex $line 2] }
            FULL    { dict set full [lrange $line 1 4] [lindex $line 5] }
            BOUNDED { dict set bounded [lindex $line 1] [lindex $line 2] }
            WIRE    { dict set wires [lrange $line 1 3] [lrange $line 4 5] }
            SESSION {}
            default { fail "$label: unparsed session line '$line'" }
        }
    }

    # Same ports on both sides
    dict for {port direction} $ports {
        if {![dict exists $pins $port]} {
            fail "$label: port $port of the database has no pin in the model"
        } elseif {[dict get $pins $port direction] ne $direction} {
            fail "$label: port $port is $direction in the database, [dict get $pins $port direction] in the model"
        }
    }
    dict for {pin attributes} $pins {
        if {![dict exists $ports $pin] && [dict get $attributes direction] ne "input"} {
            fail "$label: model pin $pin is no port of the database"
        }
    }

    # Each figure of the full timing against the model that carries it:
    # setup and hold in both models, and the clock-to-output arrival with
    # and without external load in the late and the early model
    set figures {
        setup          {late setup  0}   setup          {early setup 0}
        hold           {late hold   0}   hold           {early hold  0}
        late           {late delay  1}   unloaded       {late delay  0}
        early          {early delay 1}   early_unloaded {early delay 0}
    }
    set keys {}
    foreach key [concat [dict keys $full] [dict keys $late_arcs]] {
        lassign $key port clock edge kind
        if {$kind eq "delay"} {
            foreach output_kind {late unloaded early early_unloaded} {
                lappend keys [list $port $clock $edge $output_kind]
            }
        } else {
            lappend keys $key
        }
    }
    set compared 0
    set worst [dict create late 0.0 early 0.0]
    set worst_label [dict create late "" early ""]
    set exceptions 0
    set exception_worst 0.0
    set exception_label ""
    foreach key [lsort -unique $keys] {
        lassign $key port clock edge kind
        foreach {figure_kind model_side} $figures {
            if {$figure_kind ne $kind} {
                continue
            }
            lassign $model_side side model_kind loaded
            set arcs [lindex [dict get $models $side] 1]
            set model_key [list $port $clock $edge $model_kind]
            set side_label [expr {$kind in {setup hold} ? "$kind $side" : $kind}]
            set arc_label "$side_label $port $clock $edge"
            if {![dict exists $arcs $model_key]} {
                if {[dict exists $bounded $port]} {
                    continue
                }
                if {[dict exists $full $key]} {
                    fail "$label $arc_label: [format %.2f [dict get $full $key]] ps in the database, no arc in the model"
                }
                continue
            }
            if {$model_kind eq "delay"} {
                set external [expr {$loaded ? $output_load_ff : 0.0}]
                set load [expr {$external + [dict get $pins $port capacitance]}]
                set model_value [lookup [dict get $arcs $model_key] $load]
            } else {
                set model_value [dict get $arcs $model_key]
            }
            if {![dict exists $full $key]} {
                if {[dict exists $bounded $port]} {
                    puts [format "skip  %s %s: model %.2f ps, asynchronous input bounded by set_max_delay" \
                        $label $arc_label $model_value]
                    continue
                }
                fail [format "%s %s: model %.2f ps, no path in the database" $label $arc_label $model_value]
                continue
            }
            set full_value [dict get $full $key]
            set off [expr {$model_value - $full_value}]
            incr compared
            puts [format "arc   %s %-44s model %9.2f  full %9.2f  off %7.2f ps" \
                $label $arc_label $model_value $full_value $off]

            # A loaded arc that agrees without external load, and is slower
            # in the database with it, has a resistive wire to its port
            if {$model_kind eq "delay" && $loaded} {
                set unloaded_key [lreplace $key 3 3 [expr {$side eq "late" ? "unloaded" : "early_unloaded"}]]
                if {![dict exists $full $unloaded_key]} {
                    fail "$label $arc_label: no arrival without external load in the session"
                } elseif {abs($off) > $tolerance_ps && $off < 0} {
                    set unloaded_model [lookup [dict get $arcs $model_key] [dict get $pins $port capacitance]]
                    set unloaded_off [expr {$unloaded_model - [dict get $full $unloaded_key]}]
                    if {abs($unloaded_off) <= $tolerance_ps} {
                        set wire 0.0
                        set driver "its driver"
                        if {[dict exists $wires [lrange $key 0 2]]} {
                            lassign [dict get $wires [lrange $key 0 2]] wire driver
                        }
                        puts [format "exception %s %s: model %.2f ps, full timing %.2f ps, off by %.2f ps at %.1f fF\
                            external load, %.2f ps without it" \
                            $label $arc_label $model_value $full_value $off $output_load_ff $unloaded_off]
                        puts [format "          the wire from %s to the port takes %.2f ps late and adds its\
                            resistance to the external load, which a model held on its driver's table cannot\
                            represent" $driver $wire]
                        incr exceptions
                        incr ::exception_count
                        if {$off < $exception_worst} {
                            set exception_worst $off
                            set exception_label $arc_label
                        }
                        continue
                    }
                }
            }
            if {abs($off) > abs([dict get $worst $side])} {
                dict set worst $side $off
                dict set worst_label $side $arc_label
            }
            if {abs($off) > $tolerance_ps} {
                fail [format "%s %s: model %.2f ps, full timing %.2f ps, off by %.2f ps" \
                    $label $arc_label $model_value $full_value $off]
            }
        }
    }
    if {$compared == 0} {
        fail "$label: no arc compared"
    }
    foreach side {late early} {
        puts [format "read  %s %s model: worst off %.2f ps at %s" \
            $label $side [dict get $worst $side] [dict get $worst_label $side]]
    }
    puts [format "read  %s: %d arcs compared" $label $compared]
    if {$exceptions > 0} {
        puts [format "read  %s: %d wire exceptions, worst off %.2f ps at %s" \
            $label $exceptions $exception_worst $exception_label]
    }
}

proc check_level {level} {
    global corners model_dirs partition_model_dir
    set odb_file [env_or ODB build/$level/6_final.odb]
    set spef_file [env_or SPEF [file rootname $odb_file].spef]
    set model_dir [env_or MODEL_DIR [dict get $model_dirs $level]]
    puts "== $level: $odb_file, $spef_file, models in $model_dir"
    foreach path [list $odb_file $spef_file] {
        if {![file exists $path]} {
            fail "$level cannot run: missing $path"
            return
        }
    }
    if {$level eq "rsmp_top"} {
        foreach corner $corners {
            set path $partition_model_dir/rsmp_plane_[string tolower $corner].lib
            if {![file exists $path]} {
                fail "$level cannot run: missing $path"
                return
            }
        }
    }
    foreach corner $corners {
        check_corner $level $corner $odb_file $spef_file $model_dir/${level}_[string tolower $corner]
    }
}

file mkdir $build_dir
set levels [env_or LEVELS {rsmp_plane rsmp_top}]
puts "note  the models carry the long-life derates and are compared with the derated full timing"
puts "note  setup and hold in both models, clock-to-output late in NAME_CORNER_late.lib, early in NAME_CORNER_early.lib"
foreach level $levels {
    if {![dict exists $model_dirs $level]} {
        fail "$level: no such level"
        continue
    }
    check_level $level
}

puts ""
if {$failures > 0} {
    puts "CHECK FAIL: timing model, $failures failures on $levels (tolerance $tolerance_ps ps),\
        $exception_count wire exceptions"
    exit 1
}
set listed [expr {$exception_count > 0 ? ", $exception_count wire exceptions listed above" : ""}]
puts "CHECK PASS: timing models of $levels within $tolerance_ps ps of their databases at $corners$listed"
