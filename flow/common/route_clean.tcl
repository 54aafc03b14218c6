# ---------------------------------------------------------------
# route_clean.tcl              Nets that the router left in markers, again
# ---------------------------------------------------------------

# The router can end a stage with markers that it no longer clears by
# repair: run R34's repair round ended with 103 between signal nets, and
# the repair round of trial R35f with 120, one of which sign-off found
# (M6 beside u_plane1). In trial R34i the 79 nets that R34's markers
# name, unrouted and routed again in a session of their own, came out
# clean. This stage does that after the routing stage and after the
# repair stage: every net that the stage's last markers name, but for
# the supplies and the clock trunk nets, loses its wire, and the router
# runs in a new session, which reads every other wire from the database.
# With no marker it leaves the database as it is.
#
# The nets that stand within the kit's spacing of a wide wire (see
# wide_nets.tcl) lose their wires as well, and the wide nets are held as
# blockages while the router runs, as in the repair rounds. With the
# wide nets on and their rule in place, the router ended both routing
# stages of run R49 without a marker while 64 nets stood 0.064 um from
# wide wires. With them held, on R49's repaired database, the router put
# those 64 nets at the kit's spacing in three iterations (12 minutes),
# with no marker left. The check runs again after routing, and the stage
# routes once more the nets that it still names, up to wide_clean_rounds
# times.

source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/settings_route.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/common/clock_nets.tcl
source $flow_dir/common/wide_nets.tcl

set stage $::env(CLEAN_STAGE)
read_db $build_dir/$stage.odb
source $flow_dir/common/timing.tcl

set block  [ord::get_db_block]
set prefix $build_dir/reports/$stage
set clean_report $prefix.clean_drc.rpt
set clean_summary $prefix.clean_summary.txt
set trunk_layers $::rsmp_trunk_layers($level)
source $flow_dir/common/trunk_layers.tcl
set route_end_iteration $clean_end_iteration

set trunk_names [dict create]
foreach net [clock_trunk_nets] {
    dict set trunk_names [$net getName] 1
}
set markers 0
set names {}
foreach report_file [list $prefix.drc.rpt] {
    if {![file exists $report_file]} {
        continue
    }
    set stream [open $report_file]
    set report [read $stream]
    close $stream
    incr markers [regexp -all -line {^\s*violation type:} $report]
    foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
        lappend names $name
    }
}
set unrouted 0
foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} ||
        [dict exists $trunk_names $name] || [$net getWire] eq "NULL"} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr unrouted
}
utl::info FLW 102 "$stage: $markers markers name [llength [lsort -unique $names]] nets, $unrouted unrouted"

# Nets too near a wide wire lose their wires, clock trunk nets among
# them (their guides stay on the trunk layers); the wide nets keep theirs
proc unroute_wide_neighbours {} {
    global block
    set pairs [wide_neighbours $block]
    set count 0
    foreach name [lsort -unique [lmap pair $pairs {lindex $pair 0}]] {
        set net [$block findNet $name]
        if {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] in {POWER GROUND} ||
            [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    return [list [llength $pairs] $count]
}
lassign [unroute_wide_neighbours] wide_pairs_before wide_unrouted
utl::info FLW 106 "$stage: $wide_pairs_before pairs of nets within the kit's spacing of a wide wire, $wide_unrouted nets unrouted"
incr unrouted $wide_unrouted
set first_unrouted $unrouted

set clean_drc_count 0
set wide_pairs_after $wide_pairs_before
set wide_round 0
while {$unrouted} {
    set held [hold_wide_nets]
    for {set attempt 0} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $clean_report -droute_end_iter $route_end_iteration -verbose 1
        } message]
        set route_log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        # DRT-1231, a pin without an access point: the nets of the pins
        # that it names lose their wires and the router runs again, as in
        # the repair stage
        set pin_names {}
        foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) } "$route_log\n$message"] {
            lappend pin_names $pin_name
        }
        if {![llength $pin_names] || $attempt >= $clean_route_retries} {
            error $message
        }
        foreach pin_name [lsort -unique $pin_names] {
            set iterm [$block findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "DRT-1231 named pin $pin_name, which is not found: $message"
            }
            if {[[$iterm getNet] getWire] ne "NULL"} {
                odb::dbWire_destroy [[$iterm getNet] getWire]
            }
            utl::warn FLW 103 "DRT-1231 on pin $pin_name, its net unrouted and routed again"
        }
    }
    release_wide_nets $held
    if {[file exists $clean_report]} {
        set stream [open $clean_report]
        set clean_drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
        close $stream
    }
    incr wide_round
    if {$wide_round > $wide_clean_rounds} {
        set wide_pairs_after [llength [wide_neighbours $block]]
        break
    }
    lassign [unroute_wide_neighbours] wide_pairs_after unrouted
    utl::info FLW 106 "$stage: $wide_pairs_after pairs of nets within the kit's spacing of a wide wire, $unrouted nets unrouted"
}
if {$wide_pairs_after} {
    utl::warn FLW 107 "$stage: $wide_pairs_after pairs of nets still within the kit's spacing of a wide wire"
}
set trunks_off [llength [trunks_off_layer]]
utl::info FLW 104 "$stage routed again: $clean_drc_count markers, $trunks_off trunk nets off their layers"

set stream [open $clean_summary w]
puts $stream [format "%-24s %10d" markers_before $markers]
puts $stream [format "%-24s %10d" nets_unrouted $first_unrouted]
puts $stream [format "%-24s %10d" wide_pairs_before $wide_pairs_before]
puts $stream [format "%-24s %10d" markers_after $clean_drc_count]
puts $stream [format "%-24s %10d" wide_pairs_after $wide_pairs_after]
puts $stream [format "%-24s %10d" trunk_nets_off_layer $trunks_off]
close $stream

write_stage_db $build_dir/$stage.odb
