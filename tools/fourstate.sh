#!/bin/bash
# Four-state reset simulation
set -euo pipefail

# Simulate the netlist, or the RTL when the first argument is "rtl"
design=$1
work=$2
mkdir -p "$work"
if [ "$design" != rtl ] && [ ! -f "$design" ]; then
    echo "fourstate: FAIL, cannot run: no netlist $design"
    exit 1
fi

echo "fourstate: cell and memory models in $work/models"
scripts/cell_models.sh "$work/models"
{
    echo tb/dbf_fourstate_tb.sv
    if [ "$design" = rtl ]; then
        python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
    else
        echo "$design"
    fi
    cat "$work/models/models.f"
} > "$work/files.f"

# Start every register and memory word unknown, as four-state simulation does by default
echo "fourstate: simulating $design"
status=0
poppy sim -f "$work/files.f" --top dbf_fourstate_tb -nospecify --seed 1 > "$work/sim.log" 2>&1 || status=$?
grep -iE "^dbf_fourstate_tb:|error" "$work/sim.log" | head -20
if [ $status -ne 0 ] || ! grep -q "^dbf_fourstate_tb: PASS" "$work/sim.log"; then
    echo "fourstate: FAIL (see $work/sim.log)"
    exit 1
fi
echo "fourstate: PASS"
