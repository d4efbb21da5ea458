#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 GDS TOPCELL OUTDIR"
    exit 2
fi
fail() {
    echo "antenna_strict: FAIL $*"
    exit 1
}

[ -f "$1" ] || fail "no layout $1"
gds=$(realpath "$1")
topcell=$2
mkdir -p "$3" || fail "cannot make $3"
out=$(realpath "$3")
decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no antenna deck in $decks"

# STRICT DECK
# The kit's deck asks whether a gate's whole net reaches a diffusion, so a
# driver joined on TopMetal1 alone protects every lower layer. Here each
# layer's ratio is taken on the net as it stands at that layer, and drops
# to 0 only where a diffusion is already joined. The JSON rule values are
# still read from the kit's folder.
deck=$out/antenna_strict.drc
rm -f "$deck" "$out/antenna.lyrdb" "$out/klayout.log"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck" || fail "cannot write $deck"

edits=(
    "put('has_diode', 0)"
    '{ "d" => diode, var => eval(layer.to_s) }'
    "area(d) > 0.16 ? 0 : area(#{var}) / area"
    "script_dir = '$decks'"
)
for edit in "${edits[@]}"; do
    [ "$(grep -cF "$edit" "$deck")" -eq 1 ] || fail "the deck edit \"$edit\" did not take effect in $deck"
done

# KLAYOUT
# KLayout exits with 0 when it cannot write the report, so its output is
# searched for errors as well.
threads=${THREADS:-2}
start=$SECONDS
timeout "${ANTENNA_TIMEOUT:-14400}" klayout -b -r "$deck" \
    -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" -rd log="$out/klayout.log" > "$out/klayout.stdout" 2>&1
status=$?
echo "antenna_strict: $gds ($topcell), $threads threads, $((SECONDS - start)) s"
[ "$status" -eq 124 ] && fail "KLayout timed out, see $out/klayout.stdout"
[ "$status" -eq 0 ] || fail "KLayout exited with $status, see $out/klayout.stdout"
if grep -q "^ERROR" "$out/klayout.stdout"; then
    grep -m 5 "^ERROR" "$out/klayout.stdout"
    fail "KLayout reported an error, see $out/klayout.stdout"
fi
[ -s "$out/antenna.lyrdb" ] || fail "no report $out/antenna.lyrdb"

# REPORT
python3 - "$out/antenna.lyrdb" "$topcell" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ElementTree

report, topcell = sys.argv[1:]
try:
    root = ElementTree.parse(report).getroot()
except (ElementTree.ParseError, OSError) as error:
    print(f"antenna_strict: FAIL the report cannot be read: {error}")
    sys.exit(1)

# Rule name and the property that holds its cumulative ratio
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
metal_sums = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
via_sums = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
ratio_of = {"Ant.a": None, "Ant.c": None, "Ant.g": None, "Ant.h": None, "Ant.i": None}
for metal, ratio in zip(metals, metal_sums):
    ratio_of[f"Ant.b_{metal}"] = ratio
    ratio_of[f"Ant.e_{metal}"] = ratio
for via, ratio in zip(vias, via_sums):
    ratio_of[f"Ant.d_{via}"] = ratio
    ratio_of[f"Ant.f_{via}"] = ratio

limits = {}
for category in root.iter("category"):
    name = category.findtext("name")
    if name is not None:
        match = re.search(r"[=:] *([0-9.]+?)\.?$", category.findtext("description") or "")
        limits[name] = match.group(1) if match else None

misses = []
if root.findtext("top-cell") != topcell:
    misses.append(f"the report's top cell is {root.findtext('top-cell')}, not {topcell}")
missing = [name for name in ratio_of if name not in limits]
if missing:
    misses.append(f"rules missing from the report: {' '.join(missing)}")

counts = {name: 0 for name in limits}
worst = {}
for item in root.iter("item"):
    name = (item.findtext("category") or "").strip("'")
    counts[name] = counts.get(name, 0) + 1
    values = dict(re.findall(r"\[#(\w+)\] float: (\S+)", " ".join(value.text or "" for value in item.iter("value"))))
    ratio = ratio_of.get(name)
    if ratio in values:
        worst[name] = max(worst.get(name, 0.0), float(values[ratio]))

for name in counts:
    line = f"{name:16} {counts[name]:6} markers"
    if name in worst:
        line += f", worst ratio {worst[name]:.1f} (limit {limits.get(name)})"
    print(line)

flagged = [name for name in counts if counts[name]]
if flagged:
    misses.append(f"{sum(counts[name] for name in flagged)} markers in {len(flagged)} rules ({' '.join(flagged)})")
if misses:
    print(f"antenna_strict: FAIL {'; '.join(misses)}")
    sys.exit(1)
print(f"antenna_strict: PASS {len(counts)} rules, no marker")
EOF
