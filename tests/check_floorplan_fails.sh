#!/usr/bin/env bash
# ---------------------------------------------------------------
# check_floorplan_fails.sh     Floorplan check must reject planted faults
# ---------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

good=build/rsmp_plane/2_floorplan.odb
bad=build/ci/floorplan_bad.odb
mkdir -p build/ci
[ -f "$good" ] || { echo "missing $good"; exit 1; }

ODB=$good BAD_ODB=$bad openroad -exit -no_splash tests/cases/floorplan_bad/damage.tcl || exit 1
output=$(LEVEL=rsmp_plane ODB=$bad STAGE=floorplan openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1)
status=$?
echo "$output"

if [ $status -eq 0 ]; then
    echo "the floorplan check passed a floorplan with planted faults"
    exit 1
fi
for expected in "u_bank0.u_macro is R0" "pin coord_valid on side 'north'"; do
    if ! grep -qF "$expected" <<<"$output"; then
        echo "the floorplan check did not report: $expected"
        exit 1
    fi
done
echo "planted faults reported"
