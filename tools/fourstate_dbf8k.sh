#!/bin/bash
# Four-state reset simulation of the 8K120 levels
set -euo pipefail

top_netlist=$1
lane_netlist=$2
work=$3
mkdir -p "$work"
for netlist in "$top_netlist" "$lane_netlist"; do
    if [ ! -f "$netlist" ]; then
        echo "fourstate: FAIL, cannot run: no netlist $netlist"
        exit 1
    fi
done

echo "fourstate: cell and memory models in $work/models"
scripts/cell_models.sh "$work/models"
{
    echo tb/dbf8k_fourstate_tb.sv
    echo "$top_netlist"
    echo "$lane_netlist"
    cat "$work/models/models.f"
} > "$work/files.f"

# Start every register and memory word unknown, as four-state simulation does by default
echo "fourstate: simulating $top_netlist with the lane netlist $lane_netlist"
status=0
poppy sim -f "$work/files.f" --top dbf8k_fourstate_tb -nospecify --seed 1 > "$work/sim.log" 2>&1 || status=$?
grep -iE "^dbf8k_fourstate_tb:|error" "$work/sim.log" | head -20
if [ $status -ne 0 ] || ! grep -q "^dbf8k_fourstate_tb: PASS" "$work/sim.log"; then
    echo "fourstate: FAIL (see $work/sim.log)"
    exit 1
fi
echo "fourstate: PASS"
