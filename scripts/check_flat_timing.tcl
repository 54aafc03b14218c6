# ---------------------------------------------------------------
# check_flat_timing.tcl        Timing across the hierarchy in sta
# ---------------------------------------------------------------
#
# sta -no_init -no_splash -exit scripts/check_flat_timing.tcl from the
# project's root, with optional TOP_NETLIST, PARTITION_NETLIST, TOP_SPEF_DIR,
# PARTITION_SPEF_DIR, FLAT_TIMING_MODES and FLAT_TIMING_CORNERS in the
# environment. Each mode and corner is timed in a session of its own.

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corners        [env_or FLAT_TIMING_CORNERS {SS TT FF}]
set modes          [env_or FLAT_TIMING_MODES {func shift}]
set skew_limit     100.0
set latency_limit  595.0
set partitions     {u_plane0 u_plane1 u_plane2 u_plane3}
set macro_names    {fakeregfile_64x64 fakeram_256x64 fakeregfile_32x46}
set build_dir      build/own_checks/flat_timing
set self           [info script]

set top_netlist        [env_or TOP_NETLIST build/signoff/rsmp_top/layout/final.v]
set partition_netlist  [env_or PARTITION_NETLIST build/signoff/rsmp_plane/layout/final.v]
set top_spef_dir       [env_or TOP_SPEF_DIR build/signoff/rsmp_top/parasitics]
set partition_spef_dir [env_or PARTITION_SPEF_DIR build/signoff/rsmp_plane/parasitics]

# ---------------------------------------------------------------
# Session: one mode and corner
# ---------------------------------------------------------------

# Latest rising arrival at each clock pin of a register, by clock.
# Macro clock pins are gathered apart, as sign-off does.
proc clock_arrivals {} {
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            continue
        }
        set clock [get_name $clocks]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set group [expr {[string match fake* $cell] ? "macro" : "register"}]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
            set group unclocked
            set arrival 0.0
        }
        dict lappend arrivals "$clock $group" [list $arrival [get_full_name $pin]]
    }
    return $arrivals
}

# The kit's clock gate gives its falling arc a condition that, with the
# enable or scan_en held at 1, disables the default arc and with it every
# rising edge. A copy of the sequential Liberty without that condition is
# read instead.
proc timer_libs {corner} {
    set libs {}
    foreach lib [cell_libs $corner] {
        if {![string match *_SEQ_* [file tail $lib]]} {
            lappend libs $lib
            continue
        }
        set copy build/own_checks/liberty/[file tail $lib]
        if {![file exists $copy] || [file mtime $copy] < [file mtime $lib]} {
            file mkdir build/own_checks/liberty
            set stream [open $lib]
            set text [read $stream]
            close $stream
            set mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
            if {$mended == 0 && [string match "*cell (ICG*" $text]} {
                error "no clock gate arc to mend in $lib"
            }
            set stream [open $copy.tmp w]
            puts -nonewline $stream $text
            close $stream
            file rename -force $copy.tmp $copy
        }
        lappend libs $copy
    }
    return $libs
}

proc run_session {mode corner spef_files out_file} {
    global macro_names partitions top_netlist partition_netlist
    uplevel #0 {source flow/common/platform.tcl}
    sta::set_thread_count 4
    catch {suppress_msg 1212}
    set corner_name [string tolower $corner]

    foreach lib [timer_libs $corner_name] {
        read_liberty $lib
    }
    foreach macro $macro_names {
        read_liberty [macro_lib $macro]
    }
    read_verilog $partition_netlist
    read_verilog $top_netlist
    link_design rsmp_top

    lassign $spef_files top_spef partition_spef
    if {$top_spef ne ""} {
        read_spef $top_spef
    }
    if {$partition_spef ne ""} {
        foreach instance $partitions {
            read_spef -path $instance $partition_spef
        }
    }

    set ::rsmp_corner $corner
    set ::clock_tree_built 1
    read_sdc constraints/rsmp_top.$mode.sdc

    set stream [open $out_file w]

    # Drivers of loaded nets without parasitics, counted only once every
    # level's parasitics are read. Unloaded outputs, such as the tree
    # builder's dummy loads, need none.
    set unannotated -1
    if {$top_spef ne "" && $partition_spef ne ""} {
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        set unannotated 0
        foreach name [split $annotation \n] {
            set name [string trim $name]
            if {$name eq "" || [string match Found* $name]} {
                continue
            }
            set driver [get_pins -quiet $name]
            if {$driver ne ""} {
                set net [get_nets -quiet -of_objects $driver]
            } else {
                set net [get_nets -quiet $name]
            }
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
                incr unannotated
            }
        }
    }
    set partition_cells [llength [get_cells -quiet [lindex $partitions 0]/*]]
    puts $stream "DESIGN partition_cells $partition_cells unannotated $unannotated"
    puts $stream [format "SLACK setup %.1f %.1f hold %.1f %.1f" \
        [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [sta::worst_slack -min] [sta::total_negative_slack -min]]
    dict for {key entries} [clock_arrivals] {
        set sorted [lsort -real -index 0 $entries]
        lassign [lindex $sorted 0] early early_pin
        lassign [lindex $sorted end] late late_pin
        set partition_pins [llength [lsearch -all -glob -index 1 $entries u_plane*]]
        puts $stream [format "ARRIVAL %s %d %d %.1f %.1f %s %s" $key [llength $entries] $partition_pins \
            $early $late $early_pin $late_pin]
    }
    close $stream

    # Worst setup paths, for diagnosis
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} \
        -digits 1 > [file rootname $out_file].paths.txt
}

if {[info exists ::env(FLAT_TIMING_SESSION)]} {
    lassign $::env(FLAT_TIMING_SESSION) mode corner spef_files out_file
    run_session $mode $corner $spef_files $out_file
    exit 0
}

# ---------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL  $message"
}

file mkdir $build_dir
foreach path [list $top_netlist $partition_netlist] {
    if {![file exists $path]} {
        fail "flat timing cannot run: missing $path"
    }
}
if {$failures > 0} {
    puts "\nCHECK FAIL: flat timing, netlists missing"
    exit 1
}
puts "read  $top_netlist (linked as rsmp_top) and $partition_netlist (rsmp_plane, [llength $partitions] copies)"

# A missing SPEF fails the check, and the session still runs without it
# so that the other figures show.
set spef_by_corner [dict create]
foreach corner $corners {
    set files {}
    foreach {what dir} [list top $top_spef_dir partition $partition_spef_dir] {
        set path $dir/$corner.spef
        if {[file exists $path]} {
            lappend files $path
        } else {
            fail "$corner: missing $what parasitics $path, timed without them"
            lappend files ""
        }
    }
    dict set spef_by_corner $corner $files
}

# ---------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------

foreach mode $modes {
    foreach corner $corners {
        set out_file $build_dir/$mode.$corner.txt
        set log $build_dir/$mode.$corner.log
        file delete $out_file
        set ::env(FLAT_TIMING_SESSION) [list $mode $corner [dict get $spef_by_corner $corner] $out_file]
        set status [catch {exec sta -no_init -no_splash -exit $self >& $log}]
        unset ::env(FLAT_TIMING_SESSION)
        set lines {}
        if {[file exists $out_file]} {
            set stream [open $out_file]
            set lines [split [string trim [read $stream]] \n]
            close $stream
        }
        set slack [lsearch -inline -glob $lines "SLACK *"]
        if {![regexp {^SLACK setup (\S+) (\S+) hold (\S+) (\S+)$} $slack -> setup setup_tns hold hold_tns]} {
            fail "$mode $corner cannot run (exit status $status), see $log"
            continue
        }
        set design [lsearch -inline -glob $lines "DESIGN *"]
        if {[regexp {^DESIGN partition_cells (\d+) unannotated (-?\d+)$} $design -> cells unannotated]} {
            if {$cells == 0} {
                fail "$mode $corner: [lindex $partitions 0] is empty, so rsmp_plane was not linked from $partition_netlist"
            }
            if {$unannotated > 0} {
                fail "$mode $corner: $unannotated drivers of loaded nets without parasitics"
            }
        }
        puts [format "read  %-5s %s: setup WNS %8.1f ps (TNS %.0f), hold WNS %8.1f ps (TNS %.0f)" \
            $mode $corner $setup $setup_tns $hold $hold_tns]
        if {$setup < 0} {
            fail "$mode $corner: setup WNS $setup ps across the hierarchy"
        }
        if {$hold < 0} {
            fail "$mode $corner: hold WNS $hold ps across the hierarchy"
        }

        set arrivals [lsearch -all -inline -glob $lines "ARRIVAL *"]
        if {[lsearch -glob $arrivals "ARRIVAL clk register *"] < 0} {
            fail "$mode $corner: no register clock pin of clk has an arrival"
        }
        foreach line $arrivals {
            lassign $line -> clock group count in_partitions early late early_pin late_pin
            set skew [expr {$late - $early}]
            puts [format "read  %-5s %s: %-8s %-8s %5d pins (%d in partitions), insertion %.1f to %.1f ps, skew %.1f ps" \
                $mode $corner $clock $group $count $in_partitions $early $late $skew]
            if {$group eq "unclocked"} {
                fail "$mode $corner: $count $clock register clock pins get no rising edge, e.g. $early_pin"
                continue
            }
            if {$group ne "register"} {
                continue
            }
            if {$late > $latency_limit} {
                fail [format "%s %s: %s insertion delay %.1f ps at %s, limit %.0f" $mode $corner $clock $late $late_pin $latency_limit]
            }
            if {$skew > $skew_limit} {
                fail [format "%s %s: %s skew %.1f ps between %s and %s, limit %.0f" \
                    $mode $corner $clock $skew $early_pin $late_pin $skew_limit]
            }
        }
    }
}

puts "note  skew and insertion are taken from the latest rising arrival at each register clock pin; macro clock pins are shown, not judged"
puts ""
if {$failures > 0} {
    puts "CHECK FAIL: flat timing, $failures failures"
    exit 1
}
puts "CHECK PASS: flat timing in modes $modes at corners $corners, setup and hold met, skew at most $skew_limit ps and insertion at most $latency_limit ps"
