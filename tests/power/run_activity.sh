#!/bin/bash
# Workload activity counts
set -euo pipefail

work=$(realpath -m "${1:-build/activity}")
mkdir -p "$work"

# Collect the design, testbench, monitor and cell models
echo "run_activity: cell and memory models in $work/models"
scripts/cell_models.sh "$work/models"

# Correct the kit's memory models, whose write ORs the new word into the old one
kit=$FLOW_HOME/platforms/asap7/verilog
for memory in fakeram7_256x256 fakeram_256x64; do
    sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' "$kit/$memory.v" > "$work/models/${memory}_write.v"
    if grep -q 'mem\[addr_in\]);' "$work/models/${memory}_write.v"; then
        echo "run_activity: FAIL, cannot correct the write of $memory"
        exit 1
    fi
done
{
    python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'
    echo tests/power/dbf_activity_monitor.sv
    grep -v fakeram "$work/models/models.f"
    ls "$work"/models/*_write.v
} > "$work/files.f"

# Run the workload test with the monitor bound in
echo "run_activity: simulating the workload"
status=0
tools/activity_sim.sh "$work/files.f" "$work/sim.log" || status=$?
grep -E "^dbf_tb:|BENCH" "$work/sim.log" | tail -3
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/sim.log"; then
    echo "run_activity: FAIL (see $work/sim.log)"
    exit 1
fi

# Keep the counters
grep "^ACTIVITY" "$work/sim.log" | sed 's/^ACTIVITY *//' > "$work/activity.txt"
if [ ! -s "$work/activity.txt" ]; then
    echo "run_activity: FAIL, no counters in $work/sim.log"
    exit 1
fi
echo "run_activity: $(wc -l < "$work/activity.txt") counter rows in $work/activity.txt"
