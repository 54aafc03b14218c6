#!/usr/bin/env bash
# ---------------------------------------------------------------
# ci_checks.sh                 Landing checks, counted and summarized
# ---------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
log=build/ci
rm -rf "$log"
mkdir -p "$log/results"

# Each check runs into its own log and leaves its result in a file
check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$log/$name.log" 2>&1; then
        echo "ok    $name ($((SECONDS - start)) s)" >"$log/results/$name"
    else
        echo "FAIL  $name ($((SECONDS - start)) s)" >"$log/results/$name"
    fi
    cat "$log/results/$name"
}

# Function group: model, generated files, lock, bench and mutants
function_checks() {
    check model_tests python3 -m pytest -q model/test_model.py
    check cases_current python3 model/gen_cases.py --check
    check error_budget python3 model/error_budget.py
    check longlife_current python3 scripts/longlife_setup.py --check
    check lock signoff lock
    check latency_check bash tests/latency_check_fails.sh build/ci/latency_check
    check function_plane signoff run signoff/rsmp_plane.toml --only lock,design,bench,coverage -j 4 --out build/ci/function_plane
    check function_top signoff run signoff/rsmp_top.toml --only lock,design,bench,mutants,coverage -j 6 --out build/ci/function_top
}

# Flow group: the partition through global placement, the top's netlist
flow_checks() {
    check flow_plane_gpl make ci-flow LEVEL=rsmp_plane
    check early_plane signoff run signoff/rsmp_plane.toml --early build/rsmp_plane/3_gpl.odb --out build/ci/early_plane
    check floorplan_plane env LEVEL=rsmp_plane ODB=build/rsmp_plane/2_floorplan.odb STAGE=floorplan \
        openroad -exit -no_splash scripts/check_floorplan.tcl
    check place_plane make place LEVEL=rsmp_plane
    check placement_plane env LEVEL=rsmp_plane ODB=build/rsmp_plane/3_place.odb \
        openroad -exit -no_splash scripts/check_floorplan.tcl
    check floorplan_check_fails bash tests/check_floorplan_fails.sh
    check synth_top make synth LEVEL=rsmp_top
    check early_top signoff run signoff/rsmp_top.toml --early build/rsmp_top/1_synth.v --out build/ci/early_top
}

function_checks &
function_pid=$!
flow_checks &
flow_pid=$!
wait $function_pid $flow_pid

# Failed logs, then the count
passed=0
failed=0
for result in "$log"/results/*; do
    name=$(basename "$result")
    if grep -q '^ok' "$result"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo
        echo "---- $name: last lines of $log/$name.log"
        tail -n 30 "$log/$name.log"
    fi
done
echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
