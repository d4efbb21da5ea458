#!/usr/bin/env bash
# Usage: scripts/window_check.sh [SOURCE_ROOT]
set -uo pipefail

root=$(realpath "${1:-$(dirname "$0")/..}")
cd "$(dirname "$0")/.."
out=$(realpath -m "${WINDOW_OUT:-build/window_check}")
threads=${THREADS:-2}
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# SOURCES
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/mbf_top.json'))['files']))")
runs=${WINDOW_RUNS:-$(python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('designs/mbf_top.json'))['bench']['plusargs']))")}
sources=()
for file in $files; do
  [ -f "$root/$file" ] || { echo "window_check: $root/$file not found" >&2; exit 1; }
  sources+=("$root/$file")
done
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v")
for file in "${models[@]}"; do
  [ -f "$file" ] || { echo "window_check: $file not found" >&2; exit 1; }
done

build() {
  local top=$1
  verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module "$top" +define+FUNCTIONAL -Itb --Mdir "$out/$top" \
    "${models[@]}" "${sources[@]}" tb/mbf_window_check.sv "tb/$top.sv" > "$out/$top.build.log" 2>&1 \
    || { tail -20 "$out/$top.build.log"; echo "window_check: FAIL (build of $top)"; exit 1; }
}

failed=0

# Verilator prints its own summary after the bench's last line.
run_pass() {
  local top=$1 test=$2
  shift 2
  local log=$out/$top.$test.log
  timeout 600 "$out/$top/V$top" "+test=$test" "$@" > "$log" 2>&1
  if grep -q '^BENCH PASS' "$log" && ! grep -q 'FAIL\|%Error\|Assertion failed' "$log"; then
    echo "PASS $top $test"
  else
    grep -m 3 'FAIL\|%Error\|Assertion failed' "$log"
    echo "FAIL $top $test (see $log)"
    failed=1
  fi
}

# THE BENCHES' OWN RUNS
build mbf_top_tb
for test in $runs; do
  run_pass mbf_top_tb "$test"
done
build mbf_scan_enable_tb
for test in table_scan history_scan; do
  run_pass mbf_scan_enable_tb "$test"
done

# WINDOW BENCH
build mbf_window_tb
for test in underrun fetch_chain reset_grant; do
  run_pass mbf_window_tb "$test"
done

# The same line without the exemption must stop at the first short slot.
log=$out/mbf_window_tb.underrun_strict.log
timeout 600 "$out/mbf_window_tb/Vmbf_window_tb" +test=underrun +window_strict > "$log" 2>&1
if grep -q '^WINDOW FAIL partition 2 element 5 slot' "$log" && ! grep -q '^BENCH PASS' "$log"; then
  grep -m 1 '^WINDOW FAIL' "$log"
  echo "PASS mbf_window_tb underrun +window_strict fails as it must"
else
  echo "FAIL mbf_window_tb underrun +window_strict was not stopped by the window checks (see $log)"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "window_check: FAIL"
  exit 1
fi
echo "window_check: PASS"
