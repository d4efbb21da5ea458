#!/usr/bin/env bash
# Bad input of scripts/congestion_map.py: a congestion report with one
# entry that has no overflow figure must stop the script, and a good
# report must be summed. Written for this project.
set -euo pipefail
cd "$(dirname "$0")/../.."
dir=$(mktemp -d)
trap 'rm -rf "$dir"' EXIT
cat > "$dir/good.rpt" <<'REPORT'
violation type: Horizontal congestion
	srcs: net:a net:b
	comment: capacity:20 usage:23 overflow:3
	bbox = (705.6000, 820.8000) - (712.8000, 828.0000) on Layer -
violation type: Vertical congestion
	srcs: net:c
	comment: capacity:0 usage:1 overflow:1
	bbox = (412.0000, 1020.0000) - (419.2000, 1027.2000) on Layer -
REPORT
{ cat "$dir/good.rpt"; printf 'violation type: Horizontal congestion\n\tsrcs: net:d\n\tcomment: capacity:20\n'; } > "$dir/broken.rpt"
python3 scripts/congestion_map.py "$dir/good.rpt" > "$dir/good.txt"
grep -q "^total 4 in 2 reports$" "$dir/good.txt" || { cat "$dir/good.txt"; echo "congestion_map_broken: the good report was not summed"; exit 1; }
if python3 scripts/congestion_map.py "$dir/broken.rpt" > "$dir/broken.txt" 2>&1; then
    cat "$dir/broken.txt"
    echo "congestion_map_broken: FAIL (the broken report passed)"
    exit 1
fi
grep -q "not parsed" "$dir/broken.txt" || { cat "$dir/broken.txt"; echo "congestion_map_broken: FAIL (wrong reason)"; exit 1; }
echo "congestion_map_broken: PASS (the broken report stopped the script)"
