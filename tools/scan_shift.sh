#!/bin/bash
# Scan shift simulation through every chain
set -euo pipefail

netlist=$1
work=$2
# An optional third argument names a VCD file for the block's nets once the chains are full
vcd=${3:-}
mkdir -p "$work"
if [ ! -f "$netlist" ]; then
    echo "scan_shift: FAIL, cannot run: no netlist $netlist"
    exit 1
fi

echo "scan_shift: tracing the chains of $netlist"
python3 scripts/scan_chains.py "$netlist" "$work/chains.txt"

echo "scan_shift: cell and memory models in $work/models"
scripts/cell_models.sh "$work/models"
{
    echo tb/dbf_scan_tb.sv
    echo "$netlist"
    cat "$work/models/models.f"
} > "$work/files.f"

# Shift with every register starting unknown, as four-state simulation does by default
echo "scan_shift: simulating"
status=0
poppy sim -f "$work/files.f" --top dbf_scan_tb -nospecify --seed 1 +chains="$work/chains.txt" ${vcd:+"+vcd=$vcd"} \
    > "$work/sim.log" 2>&1 || status=$?
grep -iE "^dbf_scan_tb: (chain|dumping|PASS|FAIL)|error" "$work/sim.log" | head -40
if [ $status -ne 0 ] || ! grep -q "^dbf_scan_tb: PASS" "$work/sim.log"; then
    echo "scan_shift: FAIL (see $work/sim.log)"
    exit 1
fi
echo "scan_shift: PASS"
