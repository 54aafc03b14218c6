# ---------------------------------------------------------------
# check_ir_spec.tcl            Static IR drop at specified memory power
# ---------------------------------------------------------------
#
# openroad -no_init -no_splash -exit scripts/check_ir_spec.tcl from the
# project's root, with LEVELS (default rsmp_plane rsmp_top), PLANE_SIGNOFF
# and TOP_SIGNOFF (sign-off run folders), PLANE_ODB and TOP_ODB, PLANE_CONFIG
# and TOP_CONFIG (where the feed points are read) and IR_SPEC_BUILD in the
# environment.

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set self      [info script]
set flow_dir  flow
set python    [env_or PYTHON python3]
set build_dir [env_or IR_SPEC_BUILD build/own_checks/ir_spec]
set sum_limit_pct 2.0

# The run at sign-off's power must come this close to sign-off's figure,
# in points of the supply or as a share of it, whichever is larger. PSM
# ties a source file's points to the grid otherwise than sign-off ties its
# pins, which read up to 0.04 points low on a partition rail.
set agree_pct   0.05
set agree_ratio 0.03

# Memory power of the specification, in watts
set spec_memory_w {
    fakeregfile_64x64 1.5e-3
    fakeram_256x64    3.0e-3
    fakeregfile_32x46 1.0e-3
}

# ---------------------------------------------------------------
# Session: one level, both power sets, both rails
# ---------------------------------------------------------------

proc read_powers {tsv_file} {
    set powers [dict create]
    set stream [open $tsv_file]
    set header [split [gets $stream] \t]
    set name_column [lsearch -exact $header instance]
    set cell_column [lsearch -exact $header cell]
    set total_column [lsearch -exact $header total_w]
    if {$name_column < 0 || $cell_column < 0 || $total_column < 0} {
        close $stream
        error "$tsv_file has no columns instance, cell and total_w"
    }
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        dict set powers [lindex $fields $name_column] [list [lindex $fields $cell_column] [lindex $fields $total_column]]
    }
    close $stream
    return $powers
}

# Feed points of one rail as a PSM source file, each a square of the width
# of the net's wire under it. PSM places them on the net's top layer.
proc write_sources {net_name points volts vsrc_file} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }

    # Wires on the net's top layer
    set top_level 0
    set wires {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > $top_level} {
                set top_level $level
                set top_layer [[$box getTechLayer] getName]
                set wires {}
            }
            if {$level == $top_level} {
                lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {$top_level == 0} {
        error "$net_name has no wires"
    }

    set lines {}
    foreach point $points {
        lassign $point layer_name x y
        if {$layer_name ne $top_layer} {
            error "feed point ($layer_name $x $y) is not on $top_layer, the top layer of $net_name"
        }
        set x_dbu [ord::microns_to_dbu $x]
        set y_dbu [ord::microns_to_dbu $y]
        set width 0
        foreach wire $wires {
            lassign $wire x0 y0 x1 y1
            if {$x_dbu >= $x0 && $x_dbu <= $x1 && $y_dbu >= $y0 && $y_dbu <= $y1} {
                set width [expr {max($width, min($x1 - $x0, $y1 - $y0))}]
            }
        }
        if {$width == 0} {
            error "feed point ($layer_name $x $y) lies on no wire of $net_name"
        }
        lappend lines [format "%.4f,%.4f,%.4f,%s" $x $y [ord::dbu_to_microns $width] $volts]
    }
    set stream [open $vsrc_file w]
    puts $stream [join $lines \n]
    close $stream
    return [llength $lines]
}

# Worst instance terminal in PSM's voltage file
proc worst_terminal {voltage_file supply ground} {
    set stream [open $voltage_file]
    gets $stream
    set worst -1.0
    set place {}
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        set drop [expr {$ground ? $volts : $supply - $volts}]
        if {$drop > $worst} {
            set worst $drop
            set place [list $instance $x $y]
        }
    }
    close $stream
    return [concat $worst $place]
}

proc run_session {level odb_file tsv_file supply rails partition_w out_file} {
    global spec_memory_w build_dir
    uplevel #0 [list source $::flow_dir/common/platform.tcl]
    set_thread_count [env_or IR_SPEC_THREADS 2]
    suppress_message STA 1212

    # Command units come from the kit's Liberty
    read_liberty [seq_lib tt R]
    read_db $odb_file
    set block [ord::get_db_block]
    set stream [open $out_file w]
    if {[$block getName] ne $level} {
        puts $stream "ERROR the database holds [$block getName], not $level"
        close $stream
        return
    }

    # Wire resistance by layer
    uplevel #0 [list source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
    # The kit gives M8 and M9 no resistance, so PSM stops (PSM-0021). They
    # take sign-off's 0.01 kohm/um, about 0.4 ohm a square.
    set_layer_rc -layer M8 -resistance 0.01 -capacitance 0
    set_layer_rc -layer M9 -resistance 0.01 -capacitance 0
    set_pdnsim_net_voltage -net VDD -voltage $supply
    set_pdnsim_net_voltage -net VSS -voltage 0

    # Sign-off's figures, matched by name without escapes
    set powers [read_powers $tsv_file]
    set matched 0
    set wrong_cells 0
    set instances {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set master [[$inst getMaster] getName]
        set watts 0.0
        if {[dict exists $powers $name]} {
            lassign [dict get $powers $name] cell watts
            incr matched
            if {$cell ne $master} {
                incr wrong_cells
            }
        }
        lappend instances [list $inst $master $watts]
    }
    set unmatched [expr {[dict size $powers] - $matched}]
    puts $stream "POWERS rows [dict size $powers] matched $matched unmatched $unmatched wrong_cells $wrong_cells instances [llength $instances]"
    if {$unmatched > 0 || $wrong_cells > 0} {
        puts $stream "ERROR [dict size $powers] power rows, $unmatched name no instance and $wrong_cells another cell: not this database"
        close $stream
        return
    }

    set counts [dict create]
    foreach {net_name points} $rails {
        set volts [expr {$net_name eq "VSS" ? 0 : $supply}]
        if {[catch {write_sources $net_name $points $volts $build_dir/$level.$net_name.vsrc} count]} {
            puts $stream "ERROR $net_name: $count"
            close $stream
            return
        }
        dict set counts $net_name $count
    }

    foreach power_set {spec signoff} {
        set total 0.0
        foreach entry $instances {
            lassign $entry inst master watts
            if {$master eq "rsmp_plane"} {
                set watts [dict get $partition_w $power_set]
            } elseif {$power_set eq "spec" && [dict exists $spec_memory_w $master]} {
                set watts [dict get $spec_memory_w $master]
            }
            set total [expr {$total + $watts}]
            set_pdnsim_inst_power -inst [$inst getName] -power $watts
        }
        foreach net_name [dict keys $counts] {
            set ground [expr {$net_name eq "VSS"}]
            set voltage_file $build_dir/$level.$power_set.$net_name.voltage.csv
            file delete $voltage_file
            analyze_power_grid -net $net_name -vsrc $build_dir/$level.$net_name.vsrc -voltage_file $voltage_file
            if {![file exists $voltage_file]} {
                puts $stream "ERROR $net_name: PSM wrote no $voltage_file"
                continue
            }
            lassign [worst_terminal $voltage_file $supply $ground] drop instance x y
            puts $stream [list RAIL $power_set $net_name $drop $instance $x $y $total [dict get $counts $net_name]]
        }
    }
    close $stream
}

if {[info exists ::env(IR_SPEC_SESSION)]} {
    run_session {*}$::env(IR_SPEC_SESSION)
    exit 0
}

# ---------------------------------------------------------------
# Sign-off's configuration and reports
# ---------------------------------------------------------------

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL  $message"
}

proc python_result {program args} {
    global python
    return [exec $python -c $program {*}$args 2>@1]
}

# Limit, power corner, stated memory power and feed points of a level,
# with included files added in
set config_program {
import sys, tomllib
def load(path, merged):
    with open(path, "rb") as stream:
        data = tomllib.load(stream)
    includes = data.pop("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        load(name, merged)
    for key, value in data.items():
        if isinstance(value, dict):
            table = merged.setdefault(key, {})
            for inner, item in value.items():
                if isinstance(item, dict):
                    table.setdefault(inner, {}).update(item)
                else:
                    table[inner] = item
        else:
            merged[key] = value
merged = {}
load(sys.argv[1], merged)
power = merged.get("power", {})
print("limit", merged.get("limits", {}).get("ir_drop_pct", ""))
print("corner", power.get("corner", "TT"))
print("macro_mw {%s}" % " ".join(f"{name} {value}" for name, value in power.get("macro_mw", {}).items()))
for net, points in sorted(power.get("sources", {}).items()):
    print("sources", net, "{%s}" % " ".join("{%s %s %s}" % tuple(point) for point in points))
}

proc read_config {path} {
    global config_program
    set config [dict create sources {}]
    foreach line [split [python_result $config_program $path] \n] {
        switch -- [lindex $line 0] {
            limit - corner - macro_mw {
                dict set config [lindex $line 0] [lindex $line 1]
            }
            sources {
                dict set config sources [lindex $line 1] [lindex $line 2]
            }
            default {
                error "unparsed line from $path: $line"
            }
        }
    }
    return $config
}

# Figures, input digests, ir items and power corner of a sign-off report
set report_program {
import json, re, sys
report = json.load(open(sys.argv[1]))
figures = report.get("figures", {})
for name in ("power_mw", "macro_power_mw", "ir_drop_pct"):
    value = figures.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    print("figure", name, "" if value is None else value)
for path, digest in sorted(report.get("inputs", {}).items()):
    if path.endswith(".odb"):
        print("input", path, digest)
checks = report.get("checks", {})
for item in checks.get("ir", {}).get("items", []):
    match = re.match(r"drop/(\S+)$", item.get("name", ""))
    if match:
        print("ir", match.group(1), item.get("status", ""), "{%s}" % item.get("text", "").replace("{", "(").replace("}", ")"))
for item in checks.get("power", {}).get("items", []):
    match = re.search(r"corner (\S+)", item.get("text", "")) if item.get("name") == "total" else None
    if match:
        print("corner", match.group(1))
}

proc read_report {path} {
    global report_program
    set report [dict create figures {} inputs {} ir {} corner ""]
    foreach line [split [python_result $report_program $path] \n] {
        switch -- [lindex $line 0] {
            figure { dict set report figures [lindex $line 1] [lindex $line 2] }
            input  { dict set report inputs [lindex $line 1] [lindex $line 2] }
            ir     { dict set report ir [lindex $line 1] [lrange $line 2 3] }
            corner { dict set report corner [lindex $line 1] }
            default { error "unparsed line from $path: $line" }
        }
    }
    return $report
}

proc file_digest {path} {
    return [python_result {import hashlib, sys; print(hashlib.sha256(open(sys.argv[1], "rb").read()).hexdigest())} $path]
}

# Supply of a corner, from the kit's Liberty
proc corner_supply {corner} {
    uplevel #0 [list source $::flow_dir/common/platform.tcl]
    set lib [seq_lib [string tolower $corner] R]
    set stream [open $lib]
    set text [read $stream 20000]
    close $stream
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts]} {
        error "no nom_voltage in $lib"
    }
    return $volts
}

# Memories by cell in a run's instance table
proc memory_table {tsv_file} {
    set memories [dict create]
    set stream [open $tsv_file]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] name cell internal switching leakage total
        if {[dict exists $::spec_memory_w $cell]} {
            dict incr memories $cell
        }
    }
    close $stream
    return $memories
}

# ---------------------------------------------------------------
# Levels
# ---------------------------------------------------------------

set results [dict create]

proc check_level {level} {
    global build_dir results spec_memory_w agree_pct agree_ratio
    set prefix [expr {$level eq "rsmp_plane" ? "PLANE" : "TOP"}]
    set signoff_dir [env_or ${prefix}_SIGNOFF build/signoff/$level]
    set odb_file [env_or ${prefix}_ODB $signoff_dir/layout/final.odb]
    set config_file [env_or ${prefix}_CONFIG signoff/$level.toml]
    set tsv_file $signoff_dir/power/instances.tsv
    set report_file $signoff_dir/report.json
    puts "== $level: $odb_file"

    foreach path [list $odb_file $tsv_file $report_file $config_file] {
        if {![file exists $path]} {
            fail "$level cannot run: missing $path"
            return
        }
    }
    if {[catch {read_config $config_file} config] || [catch {read_report $report_file} report]} {
        fail "$level cannot run: [expr {[info exists report] ? $report : $config}]"
        return
    }
    set limit [dict get $config limit]
    if {![string is double -strict $limit]} {
        fail "$level cannot run: $config_file gives no limits.ir_drop_pct"
        return
    }

    # The database that sign-off judged, or sign-off's own export of it
    set judged [dict get $report inputs]
    if {[dict size $judged] != 1} {
        fail "$level cannot run: $report_file names [dict size $judged] databases"
        return
    }
    lassign [dict keys $judged] judged_file
    set judged_digest [dict get $judged $judged_file]
    set odb_digest [file_digest $odb_file]
    if {$odb_digest eq $judged_digest} {
        puts "read  $odb_file, the database that $report_file judged ($judged_file, sha256 [string range $odb_digest 0 11])"
    } elseif {[file normalize $odb_file] eq [file normalize $signoff_dir/layout/final.odb]} {
        puts "read  $odb_file, sign-off's export of $judged_file (sha256 [string range $judged_digest 0 11]), as its ir check read it"
    } else {
        fail "$level: $odb_file is neither $judged_file as $report_file judged it (sha256 [string range $judged_digest 0 11]) nor sign-off's export of it"
        return
    }

    # Supply at sign-off's power corner
    set corner [dict get $config corner]
    if {[dict get $report corner] ne "" && [dict get $report corner] ne $corner} {
        fail "$level: $report_file gives power at [dict get $report corner], $config_file at $corner"
        return
    }
    if {[catch {corner_supply $corner} supply]} {
        fail "$level cannot run: $supply"
        return
    }
    set stated [dict get $config macro_mw]
    if {[dict size $stated] > 0} {
        fail "$level: $config_file states macro_mw ($stated), which sign-off adds to each memory's Liberty power, and this check does not"
        return
    }

    # Feed points by rail
    set rails {}
    foreach net_name {VDD VSS} {
        if {![dict exists $config sources $net_name]} {
            fail "$level cannot run: $config_file gives no power.sources.$net_name"
            return
        }
        lappend rails $net_name [dict get $config sources $net_name]
    }
    puts "read  $config_file: limit $limit%, corner $corner at $supply V, [llength [lindex $rails 1]] VDD and [llength [lindex $rails 3]] VSS feed points"

    # Partition power: its own run's total, and that total with its banks at
    # the specification's power
    set partition_w {spec 0 signoff 0}
    if {$level eq "rsmp_top"} {
        set plane_dir [env_or PLANE_SIGNOFF build/signoff/rsmp_plane]
        foreach path [list $plane_dir/report.json $plane_dir/power/instances.tsv] {
            if {![file exists $path]} {
                fail "$level cannot run: missing $path"
                return
            }
        }
        set plane_report [read_report $plane_dir/report.json]
        set plane_mw [dict get $plane_report figures power_mw]
        set plane_macro_mw [dict get $plane_report figures macro_power_mw]
        if {![string is double -strict $plane_mw] || ![string is double -strict $plane_macro_mw]} {
            fail "$level cannot run: $plane_dir/report.json gives no power_mw and macro_power_mw"
            return
        }
        set spec_macro_mw 0.0
        dict for {cell count} [memory_table $plane_dir/power/instances.tsv] {
            set spec_macro_mw [expr {$spec_macro_mw + 1e3 * $count * [dict get $spec_memory_w $cell]}]
        }
        set spec_mw [expr {$plane_mw - $plane_macro_mw + $spec_macro_mw}]
        set partition_w [dict create spec [expr {1e-3 * $spec_mw}] signoff [expr {1e-3 * $plane_mw}]]
        puts [format "read  %s/report.json: rsmp_plane %.2f mW, of which memories %.2f mW; %.2f mW with its memories at %.2f mW" \
            $plane_dir $plane_mw $plane_macro_mw $spec_mw $spec_macro_mw]
    }

    # One session for both power sets and both rails
    set out_file $build_dir/$level.txt
    set log $build_dir/$level.log
    file delete $out_file
    set ::env(IR_SPEC_SESSION) [list $level $odb_file $tsv_file $supply $rails $partition_w $out_file]
    set status [catch {exec openroad -no_init -no_splash -exit $::self >& $log}]
    unset ::env(IR_SPEC_SESSION)
    if {![file exists $out_file]} {
        fail "$level cannot run (exit status $status), see $log"
        return
    }
    set stream [open $out_file]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    foreach line [lsearch -all -inline -glob $lines "ERROR *"] {
        fail "$level: [string range $line 6 end], see $log"
    }
    set powers_line [lsearch -inline -glob $lines "POWERS *"]
    if {$powers_line ne ""} {
        puts "read  sign-off's power of [lindex $powers_line 4] of [lindex $powers_line 10] instances"
    }

    set signoff_ir [dict get $report ir]
    foreach power_set {spec signoff} {
        foreach net_name {VDD VSS} {
            set line [lsearch -inline -regexp $lines "^RAIL $power_set $net_name "]
            if {$line eq ""} {
                fail "$level $net_name at $power_set power: no result, see $log"
                continue
            }
            lassign $line - - - drop instance x y total count
            set pct [expr {100.0 * $drop / $supply}]
            set text [format "%s %s %.4f%% (%.2f mV) at %s (%s, %s), %.2f mW from %d feed points" \
                $level $net_name $pct [expr {1e3 * $drop}] $instance $x $y [expr {1e3 * $total}] $count]
            if {$power_set eq "spec"} {
                dict set results $level $net_name $pct
                if {$pct <= $limit} {
                    puts "ok    $text, at most $limit%"
                } else {
                    fail "$text, over $limit%"
                }
                continue
            }

            # The same run at sign-off's power must give sign-off's figure
            if {![dict exists $signoff_ir $net_name]} {
                fail "$text at sign-off's power; $report_file has no ir item drop/$net_name to compare"
                continue
            }
            lassign [dict get $signoff_ir $net_name] item_status item_text
            if {![regexp {^\s*([0-9.eE+-]+)\s*%} $item_text -> signoff_pct]} {
                fail "$text at sign-off's power; sign-off's drop/$net_name has no figure ($item_status: $item_text)"
                continue
            }
            set tolerance [expr {max($agree_pct, $agree_ratio * $signoff_pct)}]
            set difference [expr {$pct - $signoff_pct}]
            set counted "its power unread"
            set ir_log [file dirname $report_file]/ir/$net_name.log
            if {[file exists $ir_log]} {
                set stream [open $ir_log]
                if {[regexp {Total power\s*:\s*([0-9.eE+-]+)\s*W} [read $stream] -> signoff_w]} {
                    set counted [format "%.2f mW" [expr {1e3 * $signoff_w}]]
                }
                close $stream
            }
            set comparison [format "%s at sign-off's power; sign-off's ir gives %.4f%% with %s, a difference of %+.4f points" \
                $text $signoff_pct $counted $difference]
            if {abs($difference) <= $tolerance} {
                puts [format "ok    %s, within %.3f" $comparison $tolerance]
            } else {
                fail [format "%s, over %.3f, so this run does not stand in for sign-off's here" $comparison $tolerance]
            }
        }
    }
}

file mkdir $build_dir
set levels [env_or LEVELS {rsmp_plane rsmp_top}]
foreach level $levels {
    check_level $level
}

# ---------------------------------------------------------------
# Sum of the levels
# ---------------------------------------------------------------

if {[llength $levels] == 2} {
    puts "== sum of the levels at specified memory power"
    foreach net_name {VDD VSS} {
        set parts {}
        foreach level $levels {
            if {[dict exists $results $level $net_name]} {
                lappend parts [dict get $results $level $net_name]
            }
        }
        if {[llength $parts] != 2} {
            fail "$net_name sum cannot run: a level has no figure"
            continue
        }
        set total [expr [join $parts +]]
        set text [format "%s %s = %.4f%% of the supply" $net_name [join [lmap part $parts {format %.4f $part}] " + "] $total]
        if {$total <= $sum_limit_pct} {
            puts "ok    $text, at most $sum_limit_pct%"
        } else {
            fail "$text, over $sum_limit_pct%"
        }
    }
    puts "note  the top's worst drop is added to the partition's worst, which bounds every copy"
} else {
    puts "note  sum of the levels not formed: only $levels checked"
}

puts ""
if {$failures > 0} {
    puts "CHECK FAIL: IR drop at specified memory power, $failures failures on $levels"
    exit 1
}
puts "CHECK PASS: IR drop at specified memory power within each level's share and $sum_limit_pct% in sum on $levels"
