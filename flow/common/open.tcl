# ---------------------------------------------------------------
# open.tcl                     OpenROAD session set-up for a stage
# ---------------------------------------------------------------

set flow_dir  $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)

source $flow_dir/common/platform.tcl

set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

# The kit's Liberty repeats timing groups on output pins
suppress_message STA 1212

# Hardened blocks of the level, by the views that their own flow writes
proc block_view_dir {block} {
    global build_dir
    return [file join [file dirname $build_dir] $block views]
}

proc hardened_blocks {} {
    global blackbox_modules
    return [expr {[info exists blackbox_modules] ? $blackbox_modules : {}}]
}

# Liberty of every corner, macros by their typical view, hardened blocks
# by their view of that corner
proc read_views {} {
    global corners macro_names
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [cell_libs $corner] {
            read_liberty -corner $corner $lib
        }
        foreach macro $macro_names {
            read_liberty -corner $corner [macro_lib $macro]
        }
        foreach block [hardened_blocks] {
            read_liberty -corner $corner [block_view_dir $block]/${block}_$corner.lib
        }
    }
}

proc read_physical_views {} {
    global tech_lef macro_names
    read_lef $tech_lef
    foreach lef [cell_lefs] {
        read_lef $lef
    }
    foreach macro $macro_names {
        read_lef [macro_lef $macro]
    }
    foreach block [hardened_blocks] {
        read_lef [block_view_dir $block]/$block.lef
    }
}

proc block_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc write_stage_db {path} {
    write_db $path.tmp
    file rename -force $path.tmp $path
}
