#!/bin/bash
# Workload activity simulation
set -euo pipefail

files=$1
log=$2

# Start registers and memories at zero, as a two-state run would, so that unwritten words read as numbers
poppy sim -f "$files" --top dbf_tb -nospecify --seed 1 --x-initial 0 -initreg 0 +test=workload > "$log" 2>&1
