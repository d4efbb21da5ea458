#!/usr/bin/env bash
# Bad inputs for scripts/flat_timing.tcl, each of which must make it fail:
# a missing SPEF, an SDC with a line that matches nothing, a partition SPEF
# in which one clock leaf is late, and an SDC without the output delays of
# coded_valid. Needs the final netlists and SPEF of both levels (make all).
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/flat_timing_selftest
mkdir -p "$out"
failed=0

if PARTITION_SPEF=$out/missing.spef MODE=func CORNER=slow REPORT=$out/missing.txt \
    sta -no_init -exit scripts/flat_timing.tcl > "$out/missing.log" 2>&1; then
  echo "flat timing self-test: a missing SPEF passed"; failed=1
elif ! grep -q "missing.spef not found" "$out/missing.log"; then
  echo "flat timing self-test: a missing SPEF failed for another reason"; cat "$out/missing.log"; failed=1
fi

{ cat constraints/mbf_top.sdc; echo 'set_false_path -from [get_pins no_such_cell/Q]'; } > "$out/broken.sdc"
if TOP_SDC=$out/broken.sdc MODE=func CORNER=slow REPORT=$out/broken.txt \
    sta -no_init -exit scripts/flat_timing.tcl > "$out/broken.log" 2>&1; then
  echo "flat timing self-test: an SDC line that matches nothing passed"; failed=1
elif ! grep -q "SDC lines that match nothing" "$out/broken.log"; then
  echo "flat timing self-test: the broken SDC failed for another reason"; tail -5 "$out/broken.log"; failed=1
fi

# One clock leaf net of the partition with a thousand times its wire
# resistance, which delays that leaf's flops by several nanoseconds.
python3 - build/mbf_partition/final_slow.spef "$out/late_leaf.spef" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:]
leaf = None
inside = False
section = ""
scaled = 0
with open(source) as read, open(target, "w") as write:
    for line in read:
        if leaf is None:
            match = re.match(r"(\*\d+) clknet_leaf_\d+_\S+$", line.strip())
            if match:
                leaf = match.group(1)
        if line.startswith("*D_NET"):
            inside = leaf is not None and line.split()[1] == leaf
        elif inside and re.match(r"\d+ \S+ \S+ [-0-9.eE]+$", line.strip()) and section == "*RES":
            fields = line.split()
            fields[3] = "%g" % (float(fields[3]) * 1000)
            line = " ".join(fields) + "\n"
            scaled += 1
        if line.startswith("*"):
            section = line.split()[0]
        write.write(line)
if leaf is None or scaled == 0:
    sys.exit("no clock leaf net with resistance found")
PYTHON
if [ ! -s "$out/late_leaf.spef" ]; then
  echo "flat timing self-test: the late-leaf SPEF could not be written"; failed=1
elif PARTITION_SPEF=$out/late_leaf.spef MODE=func CORNER=slow REPORT=$out/late_leaf.txt \
    sta -no_init -exit scripts/flat_timing.tcl > "$out/late_leaf.log" 2>&1; then
  echo "flat timing self-test: a late clock leaf passed"; failed=1
elif ! grep -q "^skew within a partition .* MISS" "$out/late_leaf.log" || ! grep -q "^skew across the block .* MISS" "$out/late_leaf.log"; then
  echo "flat timing self-test: the late clock leaf failed for another reason"; tail -12 "$out/late_leaf.log"; failed=1
fi

# coded_valid without output delays
sed 's/ coded_valid}\]/}]/' constraints/mbf_top.sdc > "$out/no_valid_delay.sdc"
if grep -q coded_valid "$out/no_valid_delay.sdc"; then
  echo "flat timing self-test: the SDC without the coded_valid delays could not be written"; failed=1
elif TOP_SDC=$out/no_valid_delay.sdc MODE=func CORNER=slow REPORT=$out/no_valid_delay.txt \
    sta -no_init -exit scripts/flat_timing.tcl > "$out/no_valid_delay.log" 2>&1; then
  echo "flat timing self-test: an unconstrained coded_valid passed"; failed=1
elif ! grep -q "^flat timing: unconstrained endpoint in func/slow: coded_valid$" "$out/no_valid_delay.log"; then
  echo "flat timing self-test: the unconstrained coded_valid failed for another reason"; tail -5 "$out/no_valid_delay.log"; failed=1
fi

[ "$failed" -eq 0 ] && echo "flat timing self-test: PASS (all four bad inputs failed)"
exit "$failed"
