#!/usr/bin/env bash
# Usage: scripts/compare_sdc.sh LEVEL HANDOFF_DIR OUT_DIR [HANDOFF_SDC]
set -uo pipefail
level=$1
views=$2
out=$3
modes=${MODES:-func shift}
corners=${CORNERS:-slow typ fast}
mkdir -p "$out"

runs=()
for mode in $modes; do
  for corner in $corners; do
    handoff=${4:-$views/${level}_${mode}_$corner.sdc}
    run=$out/${mode}_$corner
    rm -f "$run".*
    for kind in committed handoff; do
      sdc=$([ "$kind" = committed ] && echo "constraints/$level.sdc" || echo "$handoff")
      THREADS=1 LEVEL=$level MODE=$mode CORNER=$corner SDC=$sdc KIND=$kind OUT=$run.$kind \
        openroad -no_init -exit -log "$run.$kind.log" scripts/compare_sdc.tcl > /dev/null 2>&1 &
    done
    wait
    for kind in committed handoff; do
      if [ ! -s "$run.$kind.endpoints" ]; then
        echo "sdc comparison: the $kind session of $level $mode $corner did not finish (see $run.$kind.log)"
        tail -5 "$run.$kind.log"
        echo "sdc comparison: FAIL"
        exit 1
      fi
    done
    runs+=("$run")
  done
done

python3 scripts/compare_sdc.py 0.001 "${runs[@]}"
