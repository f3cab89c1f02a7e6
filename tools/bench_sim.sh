#!/bin/bash
# Directed testbench simulation
set -euo pipefail

files=$1
log=$2
top=$3

# Start registers and memories at zero, as the workload run does
poppy sim -f "$files" --top "$top" -nospecify --seed 1 --x-initial 0 -initreg 0 > "$log" 2>&1
