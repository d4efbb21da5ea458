#!/usr/bin/env bash
# patched_synth.sh NAME PATCH
set -euo pipefail
cd "$(dirname "$0")/../.."
name=$1
patch_file=$2
out=build/patched/$name

# PATCHED COPY
rm -rf "$out"
mkdir -p "$out/root/build/mbf_top/reports"
cp -r rtl "$out/root/"
patch -d "$out/root" -p1 -s --fuzz=0 --no-backup-if-mismatch < "$patch_file"
ln -s "$PWD/flow" "$out/root/flow"
ln -s "$PWD/constraints" "$out/root/constraints"

# SYNTHESIS
(cd "$out/root" && LEVEL=mbf_top FILES="rtl/partition/files.f rtl/top/files.f" TMPDIR=/tmp yosys -q -l build/mbf_top/synth.log -c flow/lib/synth.tcl)
cp "$out/root/build/mbf_top/synth.v" "$out/synth.v"
