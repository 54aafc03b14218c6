# ---------------------------------------------------------------
# check_clock_slew.tcl         Slew at every clock-tree pin
# ---------------------------------------------------------------
#
# openroad -exit -no_splash scripts/check_clock_slew.tcl from the
# project's root, with LEVELS (default rsmp_plane rsmp_top) and
# optionally ODB and SPEF_DIR for a single level, CLOCK_SLEW_MODES and
# CLOCK_SLEW_CORNERS in the environment. Each mode and corner is timed in
# a session of its own, as sign-off does.

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set limit_ps    45.0
set corners     [env_or CLOCK_SLEW_CORNERS {SS TT FF}]
set modes       [env_or CLOCK_SLEW_MODES {func shift}]
set periods     {func 943 shift 10000}
set build_dir   build/own_checks/clock_slew
set flow_dir    flow
set self        [info script]

# Hardened partition views at the top, by corner
set partition_lib_format build/rsmp_plane/views/rsmp_plane_%s.lib

# ---------------------------------------------------------------
# Session: one level, mode and corner
# ---------------------------------------------------------------

proc pin_kind {pin} {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
        return port
    }
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    switch -regexp -- $name {
        {^ICG}                  { return gate }
        {^(BUF|INV|HB|CKINV)}   { return buffer }
        {^(SDF|DFF|DHL|DLL|ASYNC)} { return register }
        default                 { return other }
    }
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

proc run_session {level mode corner odb_file spef_file out_file} {
    global flow_dir limit_ps periods partition_lib_format
    uplevel #0 [list source $flow_dir/common/platform.tcl]
    uplevel #0 [list source $flow_dir/$level/settings.tcl]
    suppress_message STA 1212
    set_thread_count 4
    set corner_name [string tolower $corner]

    foreach lib [timer_libs $corner_name] {
        read_liberty $lib
    }
    foreach macro $::macro_names {
        read_liberty [macro_lib $macro]
    }
    if {$level eq "rsmp_top"} {
        read_liberty [format $partition_lib_format $corner_name]
    }
    read_db $odb_file
    read_spef $spef_file

    set ::rsmp_corner $corner
    set ::clock_tree_built 1
    read_sdc constraints/$level.$mode.sdc

    set stream [open $out_file w]
    set clk_period [get_property [get_clocks clk] period]
    if {abs($clk_period - [dict get $periods $mode]) > 0.5} {
        puts $stream "ERROR clk period $clk_period, expected [dict get $periods $mode] ps in mode $mode"
        close $stream
        return
    }

    # The timer gives the clock nets as database nets
    set clock_nets {}
    foreach db_net [sta::find_all_clk_nets] {
        lappend clock_nets [get_nets [$db_net getName]]
    }

    # Parasitics on every clock net, judged at its drivers
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated_drivers [dict create]
    foreach line [split $annotation \n] {
        dict set unannotated_drivers [string trim $line] 1
    }
    set unannotated 0
    foreach net $clock_nets {
        set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
            [get_ports -quiet -of_objects $net -filter "direction == input"]]
        foreach driver $drivers {
            if {[dict exists $unannotated_drivers [get_full_name $driver]]} {
                incr unannotated
                puts $stream "UNANNOTATED [get_full_name $net]"
            }
        }
    }

    # Every register and macro clock pin is reached by a clock
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin clocks] eq ""} {
            incr unclocked
            if {$unclocked <= 10} {
                puts $stream "UNCLOCKED [get_full_name $pin]"
            }
        }
    }

    # Slew at each pin and port of each clock net
    set pins 0
    set over 0
    set worst 0.0
    set worst_pin ""
    array set kinds {}
    foreach net $clock_nets {
        foreach pin [concat [get_pins -of_objects $net] [get_ports -quiet -of_objects $net]] {
            set slew [get_property $pin slew_max]
            set kind [pin_kind $pin]
            incr pins
            incr kinds($kind)
            if {$slew > $worst} {
                set worst $slew
                set worst_pin "[get_full_name $pin] ($kind)"
            }
            if {$slew > $limit_ps} {
                incr over
            }
            puts $stream [format "PIN %.1f %s %s" $slew $kind [get_full_name $pin]]
        }
    }
    set counts [join [lmap kind [lsort [array names kinds]] {format "%d %s" $kinds($kind) $kind}] ", "]
    puts $stream [format "SESSION nets %d pins %d over %d unannotated %d unclocked %d worst %.1f at %s; %s" \
        [llength $clock_nets] $pins $over $unannotated $unclocked $worst $worst_pin $counts]
    close $stream
}

if {[info exists ::env(CLOCK_SLEW_SESSION)]} {
    lassign $::env(CLOCK_SLEW_SESSION) level mode corner odb_file spef_file out_file
    run_session $level $mode $corner $odb_file $spef_file $out_file
    exit 0
}

# ---------------------------------------------------------------
# Parasitics: sign-off's extraction, or the kit's rules
# ---------------------------------------------------------------

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL  $message"
}

proc extracted_spef {level odb_file} {
    global build_dir
    set spef_file $build_dir/$level.extracted.spef
    set script $build_dir/$level.extract.tcl
    set stream [open $script w]
    puts $stream "read_db $odb_file"
    puts $stream "define_process_corner -ext_model_index 0 X"
    puts $stream "extract_parasitics -ext_model_file \$::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules"
    puts $stream "write_spef $spef_file"
    close $stream
    if {[catch {exec openroad -no_init -no_splash -exit -threads 4 $script >& $build_dir/$level.extract.log}]} {
        return ""
    }
    return $spef_file
}

proc check_level {level} {
    global corners modes build_dir limit_ps
    set odb_file [env_or ODB build/$level/6_final.odb]
    set spef_dir [env_or SPEF_DIR build/signoff/$level/parasitics]
    puts "== $level: $odb_file"
    if {![file exists $odb_file]} {
        fail "$level cannot run: missing $odb_file"
        return
    }
    if {$level eq "rsmp_top"} {
        foreach corner $corners {
            set lib [format $::partition_lib_format [string tolower $corner]]
            if {![file exists $lib]} {
                fail "$level cannot run: missing $lib"
                return
            }
        }
        puts "note  the partitions are read as their timing views, so their own trees are judged at their level"
    }

    set spef_files {}
    set extracted ""
    foreach corner $corners {
        set spef_file $spef_dir/$corner.spef
        if {[file exists $spef_file]} {
            puts "read  $spef_file"
        } else {
            if {$extracted eq ""} {
                puts "note  no $spef_file, extracting with \$FLOW_HOME/platforms/asap7/rcx_patterns.rules (one set for every corner)"
                set extracted [extracted_spef $level $odb_file]
                if {$extracted eq ""} {
                    fail "$level cannot run: extraction failed, see $build_dir/$level.extract.log"
                    return
                }
            }
            set spef_file $extracted
        }
        dict set spef_files $corner $spef_file
    }

    foreach mode $modes {
        foreach corner $corners {
            set out_file $build_dir/$level.$mode.$corner.txt
            file delete $out_file
            set ::env(CLOCK_SLEW_SESSION) [list $level $mode $corner $odb_file [dict get $spef_files $corner] $out_file]
            set log $build_dir/$level.$mode.$corner.log
            set status [catch {exec openroad -no_init -no_splash -exit $::self >& $log}]
            unset ::env(CLOCK_SLEW_SESSION)
            if {![file exists $out_file]} {
                fail "$level $mode $corner cannot run (exit status $status), see $log"
                continue
            }
            set stream [open $out_file]
            set lines [split [string trim [read $stream]] \n]
            close $stream
            set summary [lsearch -inline -glob $lines "SESSION *"]
            if {$summary eq ""} {
                set error [lsearch -inline -glob $lines "ERROR *"]
                fail "$level $mode $corner: [expr {$error ne "" ? [string range $error 6 end] : "the session ended without its summary"}], see $log"
                continue
            }
            if {![regexp {^SESSION nets (\d+) pins (\d+) over (\d+) unannotated (\d+) unclocked (\d+) worst (\S+) at (.*); (.*)$} \
                    $summary -> nets pins over unannotated unclocked worst worst_pin counts]} {
                fail "$level $mode $corner: unparsed summary '$summary'"
                continue
            }
            puts [format "read  %s %s %s: %d clock nets, %d pins (%s), worst %s ps at %s" \
                $level $mode $corner $nets $pins $counts $worst $worst_pin]
            if {$nets == 0 || $pins == 0} {
                fail "$level $mode $corner: no clock-tree pin found"
            }
            if {$unannotated > 0} {
                fail "$level $mode $corner: $unannotated clock nets without parasitics, see $out_file"
            }
            if {$unclocked > 0} {
                fail "$level $mode $corner: no clock reaches $unclocked register or macro clock pins, see $out_file"
            }
            if {$over > 0} {
                set over_lines {}
                foreach line [lsearch -all -inline -glob $lines "PIN *"] {
                    if {[lindex $line 1] > $limit_ps} {
                        lappend over_lines $line
                    }
                }
                set worst_lines [lrange [lsort -decreasing -real -index 1 $over_lines] 0 4]
                fail [format "%s %s %s: %d of %d clock-tree pins over %.0f ps, worst %s ps at %s (all in %s)" \
                    $level $mode $corner $over $pins $limit_ps $worst $worst_pin $out_file]
                foreach line [lrange $worst_lines 1 end] {
                    puts "      [lrange $line 1 end]"
                }
            }
        }
    }
}

file mkdir $build_dir
set levels [env_or LEVELS {rsmp_plane rsmp_top}]
foreach level $levels {
    check_level $level
}

puts ""
if {$failures > 0} {
    puts "CHECK FAIL: clock slew, $failures failures on $levels (limit $limit_ps ps)"
    exit 1
}
puts "CHECK PASS: clock slew at most $limit_ps ps at every clock-tree pin of $levels, modes $modes, corners $corners"
