#!/usr/bin/env bash
# Bad inputs for the hand-off checks, each of which must make its check
# fail: a hand-off SDC with the sum_valid output budget cut from 4.0 to
# 3.9 ns, and a layout with an abstract-only and an empty cell. Needs the
# partition's hand-off SDC (make views).
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/views/selftest
mkdir -p "$out"
failed=0

# ONE BUDGET CHANGED
handoff=build/views/mbf_partition/mbf_partition_func_slow.sdc
sed -E 's/^(set_output_delay) 4\.0000 (.* -max .*\[get_ports \{sum_valid\}\])$/\1 3.9000 \2/' "$handoff" > "$out/budget_changed.sdc"
if cmp -s "$handoff" "$out/budget_changed.sdc"; then
  echo "views self-test: the sum_valid budget was not found in $handoff"; failed=1
elif MODES=func CORNERS=slow scripts/compare_sdc.sh mbf_partition build/views/mbf_partition "$out/compare" \
    "$out/budget_changed.sdc" > "$out/budget_changed.log" 2>&1; then
  cat "$out/budget_changed.log"; echo "views self-test: the changed budget passed the SDC comparison"; failed=1
elif ! grep -q "endpoint slack .* at sum_valid .*DIFFERS" "$out/budget_changed.log"; then
  cat "$out/budget_changed.log"; echo "views self-test: the changed budget failed for another reason"; failed=1
else
  grep "DIFFERS\|FAIL" "$out/budget_changed.log"
fi

# ABSTRACT AND EMPTY CELLS
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
"$PYTHON_EXE" tests/cases/gds_abstract_cell.py "$out/abstract_cell.gds"
if "$PYTHON_EXE" scripts/check_gds.py "$out/abstract_cell.gds" mbf_partition "$kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds" \
    > "$out/abstract_cell.log" 2>&1; then
  cat "$out/abstract_cell.log"; echo "views self-test: a layout with abstract and empty cells passed"; failed=1
elif ! grep -q "RM_IHPSG13_2P_256x32_c2_bm_bist has no active area" "$out/abstract_cell.log" || \
     ! grep -q "sg13g2_inv_1 is empty" "$out/abstract_cell.log"; then
  cat "$out/abstract_cell.log"; echo "views self-test: the GDS check missed a planted cell"; failed=1
else
  cat "$out/abstract_cell.log"
fi

[ "$failed" -eq 0 ] && echo "views self-test: PASS (both bad inputs failed)"
exit "$failed"
