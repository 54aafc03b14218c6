#!/usr/bin/env bash
# ---------------------------------------------------------------
# latency_check_fails.sh        Issue-to-beat check on RTL and a mutant
# ---------------------------------------------------------------
#
# Passes when the bench's issue-to-beat check passes every run on a copy
# of the RTL and fails the workload run on the same copy with one more
# register stage on the pixel returns to the merge.
#
# Usage: tests/latency_check_fails.sh [work folder, default build/latency_check]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${1:-build/latency_check}
jobs=${JOBS:-2}

fail() {
  echo "latency_check_fails: FAIL, $*"
  exit 1
}

# ---------------------------------------------------------------
# Snapshot of the design files
# ---------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work/clean" "$work/mutant"

mapfile -t design_files < <(python3 -c '
import json
design = json.load(open("designs/rsmp_top.json"))
print("\n".join(design["files"]))
')
mapfile -t runs < <(python3 -c '
import json
design = json.load(open("designs/rsmp_top.json"))
print("\n".join(design["bench"]["plusargs"]))
')
period=$(python3 -c '
import json
print(json.load(open("designs/rsmp_top.json"))["clocks"][0]["period_ns"])
')
[ ${#design_files[@]} -gt 0 ] || fail "no design files in designs/rsmp_top.json"
[ ${#runs[@]} -gt 0 ] || fail "no bench runs in designs/rsmp_top.json"

for file in "${design_files[@]}"; do
  mkdir -p "$work/clean/$(dirname "$file")"
  cp "$file" "$work/clean/$file"
done
cp -r "$work/clean/." "$work/mutant/"

# ---------------------------------------------------------------
# Mutant: the pixel returns reach the merge one cycle late
# ---------------------------------------------------------------

top="$work/mutant/rtl/rsmp_top.sv"
for pattern in '^  rsmp_merge u_merge ($' \
               '^ *\.pix_valid *(pix_valid),$' \
               '^ *\.pix_data *(pix_data),$' \
               '^ *\.pix_tag *(pix_tag),$'; do
  count=$(grep -c -e "$pattern" "$top" || true)
  [ "$count" = 1 ] || fail "rtl/rsmp_top.sv has $count lines matching '$pattern', expected 1"
done

sed -i \
  -e '/^  rsmp_merge u_merge ($/i\
  var type(pix_valid) late_pix_valid_q;\
  var type(pix_data)  late_pix_data_q;\
  var type(pix_tag)   late_pix_tag_q;\
\
  always_ff @(posedge clk) begin\
    late_pix_valid_q <= pix_valid;\
    late_pix_data_q <= pix_data;\
    late_pix_tag_q <= pix_tag;\
  end\
' \
  -e 's/^\( *\.pix_valid *\)(pix_valid),$/\1(late_pix_valid_q),/' \
  -e 's/^\( *\.pix_data *\)(pix_data),$/\1(late_pix_data_q),/' \
  -e 's/^\( *\.pix_tag *\)(pix_tag),$/\1(late_pix_tag_q),/' \
  "$top"
[ "$(grep -c 'late_pix_' "$top")" = 9 ] || fail "the extra stage was not inserted into the copy of rtl/rsmp_top.sv"

# ---------------------------------------------------------------
# Builds, with the issue probe
# ---------------------------------------------------------------

# The kit's Verilog clock gate takes its delayed pins from a specify
# block, which Verilator drops, so its Liberty function is used instead.
cat > "$work/clock_gate.sv" <<'MODEL'
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

build() {
  local copy=$1
  local sources=("$work/clock_gate.sv")
  for file in "${design_files[@]}"; do
    sources+=("$copy/$file")
  done
  verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= -DRSMP_ISSUE_PROBE \
    --x-initial unique --x-assign unique \
    --top-module rsmp_tb -o bench --Mdir "$copy/obj" --build-jobs "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "${sources[@]}" tb/rsmp_tb.sv > "$copy/build.log" 2>&1 \
    || fail "the bench does not build on $copy, see $copy/build.log"
}

build "$work/clean"
build "$work/mutant"

# ---------------------------------------------------------------
# Every run passes on the RTL
# ---------------------------------------------------------------

# A run whose groups all meet back-pressure judges none, and says so.
judged=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',_')
  log="$work/clean/run.$name.log"
  # shellcheck disable=SC2086
  timeout 600 "$work/clean/obj/bench" +verilator+seed+1 $run "+period_ns=$period" > "$log" 2>&1 || true
  [ "$(grep -v '^- \|^$' "$log" | tail -n 1)" = "BENCH PASS" ] \
    || fail "run $run fails on the RTL, see $log"
  result=$(grep -E '^(ok    )?latency: ([0-9]+ groups issue|all [0-9]+ groups met)' "$log" | sed 's/^ok    //') \
    || fail "run $run printed no issue-to-beat result, see $log"
  if [[ $result == *"issue to beat"* ]]; then
    judged=$((judged + 1))
  fi
  echo "latency_check_fails: RTL $run: $result"
done
[ "$judged" -gt 0 ] || fail "no run judged the issue-to-beat latency"

# ---------------------------------------------------------------
# The mutant fails the workload run on latency
# ---------------------------------------------------------------

log="$work/mutant/run.test_workload.log"
timeout 600 "$work/mutant/obj/bench" +verilator+seed+1 +test=workload "+period_ns=$period" > "$log" 2>&1 || true
grep -q '^BENCH FAIL' "$log" || fail "the workload run passes with the extra stage, see $log"
grep -q '^ERROR .* latency: issue to beat 13 cycles' "$log" \
  || fail "the workload run fails with the extra stage, but not on issue-to-beat latency, see $log"
echo "latency_check_fails: mutant: $(grep -m 1 'latency: issue to beat' "$log" | sed 's/^ERROR \[cycle [0-9]*\] //')"
echo "latency_check_fails: PASS"
