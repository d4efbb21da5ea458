#!/usr/bin/env bash
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

cases="${CASES:-$root/tests/cases/lanes}"
build="$root/build/lanes"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
threads="${THREADS:-2}"

for file in "$cases/partition.hex" "$cases/load.hex" "$cases/sums.hex" \
            "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
    [ -f "$file" ] || { echo "missing $file"; exit 1; }
done

failed=0
for lanes in ${LANES_LIST:-7 8 9 10}; do
    work="$build/lanes$lanes"
    mkdir -p "$work"
    if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
            --timescale 1ns/1ps --top-module tb_lanes -GLANES="$lanes" \
            +define+FUNCTIONAL --Mdir "$work/obj" \
            "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
            "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
            -f rtl/partition/files.f tests/lanes/tb_lanes.sv > "$work/build.log" 2>&1; then
        echo "LANES $lanes: build failed, see $work/build.log"
        tail -20 "$work/build.log"
        failed=1
        continue
    fi
    if ! timeout 600 "$work/obj/Vtb_lanes" +cases="$cases" > "$work/run.log" 2>&1; then
        failed=1
    fi
    grep -E "^LANES|Error|error" "$work/run.log" | head -20
    grep -q "^LANES $lanes: PASS" "$work/run.log" || failed=1
done
exit "$failed"
