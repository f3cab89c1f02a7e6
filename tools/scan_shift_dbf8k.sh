#!/bin/bash
# Scan shift simulation through every chain of the 8K120 levels
set -euo pipefail

top_netlist=$1
lane_netlist=$2
work=$3
mkdir -p "$work"
for netlist in "$top_netlist" "$lane_netlist"; do
    if [ ! -f "$netlist" ]; then
        echo "scan_shift: FAIL, cannot run: no netlist $netlist"
        exit 1
    fi
done

echo "scan_shift: tracing the chains of $top_netlist through the lane netlist $lane_netlist"
python3 scripts/scan_chains_dbf8k.py "$top_netlist" "$lane_netlist" "$work/chains.txt"

echo "scan_shift: cell and memory models in $work/models"
scripts/cell_models.sh "$work/models"
{
    echo tb/dbf8k_scan_tb.sv
    echo "$top_netlist"
    echo "$lane_netlist"
    cat "$work/models/models.f"
} > "$work/files.f"

# Shift with every register starting unknown, as four-state simulation does by default
echo "scan_shift: simulating"
status=0
poppy sim -f "$work/files.f" --top dbf8k_scan_tb -nospecify --seed 1 +chains="$work/chains.txt" \
    > "$work/sim.log" 2>&1 || status=$?
grep -iE "^dbf8k_scan_tb: (chain|PASS|FAIL)|error" "$work/sim.log" | head -40
if [ $status -ne 0 ] || ! grep -q "^dbf8k_scan_tb: PASS" "$work/sim.log"; then
    echo "scan_shift: FAIL (see $work/sim.log)"
    exit 1
fi
echo "scan_shift: PASS"
