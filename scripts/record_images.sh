#!/usr/bin/env bash
# Copies the routed layout pictures of both levels into runs/images/,
# shrunk to 800 pixels wide with a 32-colour palette, for the run records.
set -euo pipefail
cd "$(dirname "$0")/.."
for level in mbf_partition mbf_top; do
  source=build/$level/reports/route.png
  [ -f "$source" ] || { echo "record_images: $source not found" >&2; exit 1; }
  convert "$source" -filter point -resize 800x -colors 32 "PNG8:runs/images/${level}_route.png"
  echo "runs/images/${level}_route.png from $source"
done
