#!/bin/bash
# Directed testbench simulation
set -euo pipefail

files=$1
log=$2
top=$3
start=${4:-zero}

# Start registers and memories at zero, as the workload run does, or unknown when asked
case "$start" in
    zero) options=(--x-initial 0 -initreg 0) ;;
    unknown) options=() ;;
    *) echo "bench_sim: FAIL, start '$start' is neither zero nor unknown" > "$log"; exit 2 ;;
esac
poppy sim -f "$files" --top "$top" -nospecify --seed 1 "${options[@]}" > "$log" 2>&1
