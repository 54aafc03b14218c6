#!/usr/bin/env bash
# ---------------------------------------------------------------
# own_checks_fail.sh           Own checks must reject planted faults
# ---------------------------------------------------------------
#
# Each case plants one fault in a copy of a real input and expects the
# check to fail with a line that names it. The inputs default to the
# flow's and sign-off's final files and can be pointed elsewhere:
# PLANE_ODB, PLANE_SPEF_DIR, PLANE_NETLIST, PLANE_CHAINS, TOP_NETLIST,
# PARTITION_NETLIST, TOP_SPEF_DIR, PARTITION_SPEF_DIR, TOP_FLOORPLAN,
# PLANE_SPEF, PLANE_MODELS, PLANE_SIGNOFF.
set -u
cd "$(dirname "$0")/.."

cases=tests/cases
out=build/own_checks/cases
rm -rf "$out"
mkdir -p "$out"

plane_odb=${PLANE_ODB:-build/rsmp_plane/6_final.odb}
plane_spef_dir=${PLANE_SPEF_DIR:-build/signoff/rsmp_plane/parasitics}
plane_netlist=${PLANE_NETLIST:-build/rsmp_plane/6_final.v}
plane_chains=${PLANE_CHAINS:-build/rsmp_plane/reports/scan_chains.txt}
top_netlist=${TOP_NETLIST:-build/signoff/rsmp_top/layout/final.v}
partition_netlist=${PARTITION_NETLIST:-build/signoff/rsmp_plane/layout/final.v}
top_spef_dir=${TOP_SPEF_DIR:-build/signoff/rsmp_top/parasitics}
partition_spef_dir=${PARTITION_SPEF_DIR:-build/signoff/rsmp_plane/parasitics}
top_floorplan=${TOP_FLOORPLAN:-build/rsmp_top/2_floorplan.odb}
plane_spef=${PLANE_SPEF:-build/rsmp_plane/6_final.spef}
plane_models=${PLANE_MODELS:-build/handoff/rsmp_plane}
plane_signoff=${PLANE_SIGNOFF:-build/signoff/rsmp_plane}

passed=0
failed=0

# Inputs that a case starts from
need() {
    local path
    for path in "$@"; do
        if [ ! -e "$path" ]; then
            echo "FAIL  $name: cannot run, missing $path"
            failed=$((failed + 1))
            return 1
        fi
    done
}

# The check's log must show a failure and every expected line
expect() {
    local status=$1 log=$2
    shift 2
    if [ "$status" -eq 0 ]; then
        echo "FAIL  $name: the check passed the planted fault, see $log"
        failed=$((failed + 1))
        return
    fi
    local pattern
    for pattern in "$@"; do
        if ! grep -qE -- "$pattern" "$log"; then
            echo "FAIL  $name: no line matches '$pattern', see $log"
            failed=$((failed + 1))
            return
        fi
    done
    echo "ok    $name: $(grep -m1 -E -- "$1" "$log")"
    passed=$((passed + 1))
}

# ---------------------------------------------------------------
# Clock slew: a leaf net driven by the kit's weakest buffer
# ---------------------------------------------------------------

name=clock_slew_weak_buffer
if need "$plane_odb"; then
    ODB=$plane_odb BAD_ODB=$out/$name.odb openroad -no_init -no_splash -exit $cases/$name/damage.tcl \
        > $out/$name.damage.log 2>&1
    damaged=$(sed -n 's/^DAMAGED \([^ ]*\) .*/\1/p' $out/$name.damage.log)
    LEVELS=rsmp_plane ODB=$out/$name.odb SPEF_DIR=$plane_spef_dir CLOCK_SLEW_MODES=func CLOCK_SLEW_CORNERS=SS \
        openroad -no_init -no_splash -exit scripts/check_clock_slew.tcl > $out/$name.log 2>&1
    status=$?
    awk -v pin="${damaged:-none}/Y" '$1 == "PIN" && $4 == pin && $2 > 45 {print "planted driver over: " $0}' \
        build/own_checks/clock_slew/rsmp_plane.func.SS.txt >> $out/$name.log 2>/dev/null
    expect $status $out/$name.log "clock-tree pins over 45 ps" "planted driver over: PIN"
fi

# ---------------------------------------------------------------
# Trunk layers: the clock root net rerouted on M3
# ---------------------------------------------------------------

name=trunk_layers_low_wire
if need "$plane_odb"; then
    ODB=$plane_odb BAD_ODB=$out/$name.odb openroad -python -no_init -no_splash -exit $cases/$name/damage.py \
        > $out/$name.damage.log 2>&1
    openroad -python -no_init -no_splash scripts/check_trunk_layers.py rsmp_plane=$out/$name.odb > $out/$name.log 2>&1
    expect $? $out/$name.log "trunk net clk: [0-9.]+ um in [0-9]+ segments on M3"
fi

# ---------------------------------------------------------------
# Scan shift: one scan input tied high
# ---------------------------------------------------------------

name=scan_shift_broken_chain
if need "$plane_netlist" "$plane_chains"; then
    sed -f $cases/$name/damage.sed "$plane_netlist" > $out/$name.v
    if cmp -s "$plane_netlist" $out/$name.v; then
        echo "FAIL  $name: the damage changed nothing in $plane_netlist"
        failed=$((failed + 1))
    else
        python3 scripts/check_scan_shift.py --level rsmp_plane --netlist $out/$name.v --chains "$plane_chains" \
            --build $out/$name > $out/$name.log 2>&1
        expect $? $out/$name.log "FAIL  chain [0-9]+: [0-9]+ of [0-9]+ bits wrong"
    fi
fi

# ---------------------------------------------------------------
# Four-state run: skid occupancy left out of reset
# ---------------------------------------------------------------

name=xprop_unreset_skid
sed -f $cases/$name/damage.sed rtl/rsmp_skid_buffer.sv > $out/rsmp_skid_buffer.sv
if cmp -s rtl/rsmp_skid_buffer.sv $out/rsmp_skid_buffer.sv; then
    echo "FAIL  $name: the damage changed nothing in rtl/rsmp_skid_buffer.sv"
    failed=$((failed + 1))
else
    python3 scripts/check_xprop.py --replace $out/rsmp_skid_buffer.sv --build $out/$name > $out/$name.log 2>&1
    expect $? $out/$name.log "FAIL  swath_ready unknown" "FAIL  coef_ready unknown"
fi

# ---------------------------------------------------------------
# Flat timing: partition capacitance ten times over
# ---------------------------------------------------------------

name=flat_timing_heavy_partition
if need "$top_netlist" "$partition_netlist" "$partition_spef_dir/SS.spef"; then
    mkdir -p $out/$name
    sed -f $cases/$name/damage.sed "$partition_spef_dir/SS.spef" > $out/$name/SS.spef
    TOP_NETLIST=$top_netlist PARTITION_NETLIST=$partition_netlist TOP_SPEF_DIR=$top_spef_dir \
        PARTITION_SPEF_DIR=$out/$name FLAT_TIMING_MODES=func FLAT_TIMING_CORNERS=SS \
        sta -no_init -no_splash -exit scripts/check_flat_timing.tcl > $out/$name.log 2>&1
    expect $? $out/$name.log "func SS: clk insertion delay [0-9.]+ ps at u_plane[0-3]/"
fi

# ---------------------------------------------------------------
# Targets: the bus channel without rows is a plain channel
# ---------------------------------------------------------------

name=targets_bus_channel_rows
if need "$top_floorplan"; then
    ODB=$top_floorplan BAD_ODB=$out/$name.odb openroad -no_init -no_splash -exit $cases/$name/damage.tcl \
        > $out/$name.damage.log 2>&1
    python3 scripts/check_targets.py --only channels --top-floorplan $out/$name.odb > $out/$name.log 2>&1
    expect $? $out/$name.log "FAIL  u_plane[0-3] (south|north): plain channel [0-9.]+ um to the partition"
fi

# ---------------------------------------------------------------
# Timing model: setup arcs of another run, fast outputs, early arcs
# with the late values, no model
# ---------------------------------------------------------------

name=timing_model_shifted_arcs
if need "$plane_odb" "$plane_spef" "$plane_models/rsmp_plane_ss_late.lib" "$plane_models/rsmp_plane_ss_early.lib"; then
    mkdir -p $out/$name
    awk -f $cases/$name/damage.awk "$plane_models/rsmp_plane_ss_late.lib" > $out/$name/rsmp_plane_ss_late.lib
    cp "$plane_models/rsmp_plane_ss_early.lib" $out/$name/
    LEVELS=rsmp_plane ODB=$plane_odb SPEF=$plane_spef MODEL_DIR=$out/$name TIMING_MODEL_CORNERS=SS \
        TIMING_MODEL_BUILD=$out/$name/check openroad -no_init -no_splash -exit scripts/check_timing_model.tcl \
        > $out/$name.log 2>&1
    expect $? $out/$name.log \
        "FAIL  rsmp_plane SS setup late coord_data\[0\] clk rise: model -?[0-9.]+ ps, full timing -?[0-9.]+ ps, off by -(199|200)\." \
        "CHECK FAIL: timing model"
fi

# Outputs too fast at every load must fail, not pass as wire exceptions
name=timing_model_fast_outputs
if need "$plane_odb" "$plane_spef" "$plane_models/rsmp_plane_ss_late.lib" "$plane_models/rsmp_plane_ss_early.lib"; then
    mkdir -p $out/$name
    awk -f $cases/$name/damage.awk "$plane_models/rsmp_plane_ss_late.lib" > $out/$name/rsmp_plane_ss_late.lib
    cp "$plane_models/rsmp_plane_ss_early.lib" $out/$name/
    LEVELS=rsmp_plane ODB=$plane_odb SPEF=$plane_spef MODEL_DIR=$out/$name TIMING_MODEL_CORNERS=SS \
        TIMING_MODEL_BUILD=$out/$name/check openroad -no_init -no_splash -exit scripts/check_timing_model.tcl \
        > $out/$name.log 2>&1
    expect $? $out/$name.log \
        "FAIL  rsmp_plane SS late pix_valid clk rise: model [0-9.]+ ps, full timing [0-9.]+ ps, off by -(19|20)\." \
        "FAIL  rsmp_plane SS unloaded pix_valid clk rise: model [0-9.]+ ps, full timing [0-9.]+ ps, off by -(19|20)\." \
        "CHECK FAIL: timing model, [0-9]+ failures on rsmp_plane \(tolerance 3.0 ps\), 0 wire exceptions"
fi

# An early model that holds the late arrivals is optimistic for hold
name=timing_model_early_gap
if need "$plane_odb" "$plane_spef" "$plane_models/rsmp_plane_ss_late.lib" "$plane_models/rsmp_plane_ss_early.lib"; then
    mkdir -p $out/$name
    cp "$plane_models/rsmp_plane_ss_late.lib" $out/$name/
    awk -f $cases/$name/damage.awk "$plane_models/rsmp_plane_ss_late.lib" "$plane_models/rsmp_plane_ss_early.lib" \
        > $out/$name/rsmp_plane_ss_early.lib
    LEVELS=rsmp_plane ODB=$plane_odb SPEF=$plane_spef MODEL_DIR=$out/$name TIMING_MODEL_CORNERS=SS \
        TIMING_MODEL_BUILD=$out/$name/check openroad -no_init -no_splash -exit scripts/check_timing_model.tcl \
        > $out/$name.log 2>&1
    expect $? $out/$name.log \
        "FAIL  rsmp_plane SS early pix_valid clk rise: model [0-9.]+ ps, full timing [0-9.]+ ps, off by [1-9][0-9]+\.[0-9]+ ps" \
        "FAIL  rsmp_plane SS early_unloaded pix_valid clk rise: model [0-9.]+ ps, full timing [0-9.]+ ps, off by [1-9][0-9]+\.[0-9]+ ps" \
        "CHECK FAIL: timing model, [0-9]+ failures on rsmp_plane \(tolerance 3.0 ps\)"
fi

name=timing_model_missing
if need "$plane_odb" "$plane_spef"; then
    mkdir -p $out/$name
    LEVELS=rsmp_plane ODB=$plane_odb SPEF=$plane_spef MODEL_DIR=$out/$name TIMING_MODEL_CORNERS=SS \
        TIMING_MODEL_BUILD=$out/$name/check openroad -no_init -no_splash -exit scripts/check_timing_model.tcl \
        > $out/$name.log 2>&1
    expect $? $out/$name.log "FAIL  rsmp_plane SS cannot run: missing .*rsmp_plane_ss_late\.lib" "CHECK FAIL: timing model"
fi

# ---------------------------------------------------------------
# IR drop at specified power: VDD fed at one corner point
# ---------------------------------------------------------------

name=ir_spec_corner_feed
if need "$plane_signoff/report.json" "$plane_signoff/power/instances.tsv" "$plane_signoff/layout/final.odb"; then
    sed -f $cases/$name/damage.sed signoff/rsmp_plane.toml > $out/$name.toml
    if cmp -s signoff/rsmp_plane.toml $out/$name.toml; then
        echo "FAIL  $name: the damage changed nothing in signoff/rsmp_plane.toml"
        failed=$((failed + 1))
    else
        LEVELS=rsmp_plane PLANE_SIGNOFF=$plane_signoff PLANE_CONFIG=$out/$name.toml IR_SPEC_BUILD=$out/$name \
            openroad -no_init -no_splash -exit scripts/check_ir_spec.tcl > $out/$name.log 2>&1
        expect $? $out/$name.log \
            "FAIL  rsmp_plane VDD [0-9.]+% \([0-9.]+ mV\) at .*, [0-9.]+ mW from 1 feed points, over 0\.6%" \
            "CHECK FAIL: IR drop at specified memory power"
    fi
fi

echo
echo "$passed planted faults reported, $failed not"
[ "$failed" -eq 0 ]
