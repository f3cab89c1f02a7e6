#!/bin/bash
# Workload simulation of a layout netlist
set -euo pipefail

netlist=$1
work=$2
vcd=$3
mkdir -p "$work"
if [ ! -f "$netlist" ]; then
    echo "workload_sim: FAIL, cannot run: no netlist $netlist"
    exit 1
fi

echo "workload_sim: cell and memory models in $work/models"
scripts/cell_models.sh "$work/models"

# Correct the kit's memory models, whose write ORs the new word into the old one
kit=$FLOW_HOME/platforms/asap7/verilog
for memory in fakeram7_256x256 fakeram_256x64; do
    sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' "$kit/$memory.v" > "$work/models/${memory}_write.v"
    if grep -q 'mem\[addr_in\]);' "$work/models/${memory}_write.v"; then
        echo "workload_sim: FAIL, cannot correct the write of $memory"
        exit 1
    fi
done

# Compile the bench and dump module beside the netlist, which needs only the cell and memory models
{
    echo rtl/dbf_pkg.sv
    echo tb/dbf_tb.sv
    echo tests/power/dbf_workload_dump.sv
    echo "$netlist"
    grep -v fakeram "$work/models/models.f"
    ls "$work"/models/*_write.v
} > "$work/files.f"

# Start registers and memories at zero, so that unwritten memory words read as numbers and not as unknowns
echo "workload_sim: simulating the workload on $netlist"
rm -f "$vcd"
status=0
poppy sim -f "$work/files.f" --top dbf_tb --top dbf_workload_dump --threads "${THREADS:-4}" -nospecify --seed 1 --x-initial 0 -initreg 0 \
    +test=workload +vcd="$vcd" > "$work/sim.log" 2>&1 || status=$?
grep -E "^dbf_tb:|^dbf_workload_dump:|BENCH" "$work/sim.log" | tail -4
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/sim.log"; then
    echo "workload_sim: FAIL (see $work/sim.log)"
    exit 1
fi
if [ ! -s "$vcd" ]; then
    echo "workload_sim: FAIL, no dump in $vcd"
    exit 1
fi
echo "workload_sim: PASS, $(du -h "$vcd" | cut -f1) of activity in $vcd"
