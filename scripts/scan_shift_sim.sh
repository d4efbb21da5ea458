#!/usr/bin/env bash
# Usage: scripts/scan_shift_sim.sh NETLIST LEVEL [NETLIST ...]
set -euo pipefail

[ $# -ge 2 ] || { echo "usage: $0 NETLIST LEVEL [NETLIST ...]" >&2; exit 1; }
netlist=$(realpath "$1")
level=$2
shift 2
more_netlists=()
for file in "$@"; do
  more_netlists+=("$(realpath "$file")")
done
cd "$(dirname "$0")/.."
case $level in
  mbf_partition) level_define="" ;;
  mbf_top) level_define="-DMBF_TOP" ;;
  *) echo "scan_shift_sim: unknown level $level" >&2; exit 1 ;;
esac

# The top's chains run through the partitions, so their netlist is read too.
if [ "$level" = mbf_top ] && [ ${#more_netlists[@]} -eq 0 ]; then
  more_netlists=(build/mbf_partition/final.v)
fi
for file in "$netlist" "${more_netlists[@]}"; do
  [ -f "$file" ] || { echo "scan_shift_sim: $file not found" >&2; exit 1; }
done

out=${SCAN_OUT:-build/scan_shift/$level}
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# CHAINS FROM THE NETLIST
python3 tests/scan/trace_chains.py "$level" "$out/chains.svh" "$netlist" "${more_netlists[@]}" | tee "$out/chains.txt"

# CELL MODELS
# Flop outputs get 10 ps. With zero delay, Icarus lets a flop behind a
# clock gate or buffer take its neighbour's new value at the same edge.
sed -E 's/^(\s*)buf \(Q, int_fwire_IQ\);/\1buf #0.01 (Q, int_fwire_IQ);/' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_delayed.v"
grep -q 'buf #0.01 (Q, int_fwire_IQ)' "$out/sg13g2_stdcell_delayed.v" || { echo "scan_shift_sim: flop models not patched" >&2; exit 1; }

# SIMULATION
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" $level_define -DFUNCTIONAL \
  tests/scan/scan_shift_tb.sv "$netlist" "${more_netlists[@]}" \
  "$out/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; exit 1; }
vvp -n "$out/scan_shift.vvp" > "$out/sim.log" 2>&1 || true
grep -E '^(chain|shifting|SCAN)' "$out/sim.log" | head -40 || true

if grep -q 'SCAN FAIL' "$out/sim.log" || ! grep -qx 'SCAN PASS' "$out/sim.log"; then
  echo "scan_shift_sim: $level FAIL (see $out/sim.log)"
  exit 1
fi
echo "scan_shift_sim: $level PASS"
