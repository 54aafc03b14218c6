# ---------------------------------------------------------------
# synth.tcl                    Yosys synthesis of one level
# ---------------------------------------------------------------

yosys -import

set flow_dir  $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)

source $flow_dir/common/platform.tcl
source $flow_dir/common/settings_synth.tcl
source $flow_dir/$level/settings.tcl

file mkdir $build_dir/reports

# ---------------------------------------------------------------
# Read
# ---------------------------------------------------------------

# Kit cells and macros as black boxes, so the wrappers can name them
foreach lib [cell_libs ss $synth_abc_flavours] {
    read_liberty -lib -overwrite $lib
}
foreach macro [concat $macro_names $blackbox_macro_names] {
    read_liberty -lib -overwrite [macro_lib $macro]
}

set slang_args [list --top $design_name --threads $synth_slang_threads]
foreach module [concat $macro_names $blackbox_macro_names $blackbox_modules] {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

hierarchy -check -top $design_name

# Assertions are for simulation and proof only
chformal -remove
delete {t:$print}

# ---------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------

synth -flatten -top $design_name -noabc

# Latches are not allowed anywhere
select -assert-none {t:$dlatch* t:$adlatch* t:$_DLATCH*_ t:$_SR_*}

# Asynchronous set and reset have no scan twin in the kit
select -assert-none {t:$_DFF_???_ t:$_DFFE_????_ t:$_DFFSR*_ t:$_DFFSRE*_ t:$_ALDFF*_ t:$_ALDFFE*_}

# ---------------------------------------------------------------
# Register names
# ---------------------------------------------------------------

# Flops take the name of the register bit they drive, as name_reg[i]
yosys rename -wire -suffix _reg {t:$_*DFF*}
yosys cd $design_name
foreach cell [tee -q -s result.string select -list {t:$_*DFF*}] {
    set name [lindex [split $cell /] end]
    if {[regexp {^(.*?)((\[\d+\])+)_reg$} $name -> base index]} {
        yosys rename $name ${base}_reg$index
    }
}
yosys cd ..

# ---------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty [seq_lib ss $synth_flop_flavour] {*}$dont_use_args
opt -purge
setundef -zero

set abc_constraints $build_dir/synth_abc.constr
set stream [open $abc_constraints w]
puts $stream "set_driving_cell $synth_abc_driver"
puts $stream "set_load $synth_abc_load_ff"
close $stream

set liberty_args {}
foreach lib [cell_libs ss $synth_abc_flavours] {
    lappend liberty_args -liberty $lib
}
set abc_script "+[string map {{; } {;} { } ,} $synth_abc_script]"
abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
    -constr $abc_constraints -D $synth_abc_target_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L
opt_clean -purge

# Hardened blocks are instanced without parameters, as their views have none
foreach module $blackbox_modules {
    set cells [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
        setparam -unset $name t:$module
    }
}

# ---------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------

# Clock gates come only from the wrappers, so none may be lost
foreach cell $synth_keep_cells {
    if {[llength [tee -q -s result.string select -list t:$cell]] == 0} {
        error "no $cell left in the netlist"
    }
}

tee -o $build_dir/reports/synth_check.txt check -assert -mapped
set stat_args $liberty_args
foreach macro $macro_names {
    lappend stat_args -liberty [macro_lib $macro]
}
tee -q -o $build_dir/reports/synth_stat.txt stat {*}$stat_args
tee -q -o $build_dir/reports/synth_stat.json stat -json {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
file rename -force $build_dir/1_synth.v.tmp $build_dir/1_synth.v
