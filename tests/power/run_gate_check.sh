#!/bin/bash
# Clock gate check on the workload
set -euo pipefail

if [ $# -ne 1 ] && [ $# -ne 3 ]; then
    echo "usage: tests/power/run_gate_check.sh OUT [SOURCE EDITS], from the top of the checkout"
    exit 2
fi

work=$(realpath -m "$1")
source=${2:-}
edits=${3:-}
mkdir -p "$work"

# Collect the cell and memory models
echo "run_gate_check: cell and memory models in $work/models"
scripts/cell_models.sh "$work/models"

# Correct the kit's memory models, whose write ORs the new word into the old one
kit=$FLOW_HOME/platforms/asap7/verilog
for memory in fakeram7_256x256 fakeram_256x64; do
    sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' "$kit/$memory.v" > "$work/models/${memory}_write.v"
    if grep -q 'mem\[addr_in\]);' "$work/models/${memory}_write.v"; then
        echo "run_gate_check: FAIL, cannot correct the write of $memory"
        exit 1
    fi
done

# Apply the edits to a copy of one source
python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
    > "$work/sources.f"
if [ -n "$source" ]; then
    copy=$work/edited/$(basename "$source")
    mkdir -p "$work/edited"
    sed -f "$edits" "$source" > "$copy"
    changed=$(diff "$source" "$copy" | grep -c '^>' || true)
    if [ "$changed" -ne 1 ]; then
        echo "run_gate_check: FAIL, $edits changed $changed lines of $source instead of one"
        exit 1
    fi
    echo "run_gate_check: $source with $edits"
    diff "$source" "$copy" | sed -n '2,$p' || true
    sed -i "s|^$source\$|$copy|" "$work/sources.f"
fi

{
    cat "$work/sources.f"
    echo tests/power/dbf_gate_monitor.sv
    grep -v fakeram "$work/models/models.f"
    ls "$work"/models/*_write.v
} > "$work/files.f"

# Run the workload test with a monitor on every clock gate
echo "run_gate_check: simulating the workload"
status=0
tools/activity_sim.sh "$work/files.f" "$work/sim.log" || status=$?
grep -E "^dbf_tb:|BENCH" "$work/sim.log" | tail -2
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/sim.log"; then
    echo "run_gate_check: FAIL, the workload test failed (see $work/sim.log)"
    exit 1
fi

# Check every gate's row
grep "^GATE " "$work/sim.log" | sed 's/dbf_tb\.dut\.//; s/\.u_gate_monitor//' \
    | awk '{printf "%-42s %s %7d %s %7d %s %7d %s %d\n", $2, $3, $4, $5, $6, $7, $8, $9, $10}' > "$work/gates.txt"
cat "$work/gates.txt"
grep -m 6 "^FAIL  clock gate" "$work/sim.log" || true
expected=21
gates=$(wc -l < "$work/gates.txt")
failed=$(awk '$NF != 0 || $3 == 0' "$work/gates.txt" | wc -l)
if [ "$gates" -ne "$expected" ]; then
    echo "run_gate_check: FAIL, $gates gates reported instead of $expected"
    exit 1
fi
if [ "$failed" -ne 0 ]; then
    echo "run_gate_check: FAIL, the clock edges differ from the enable at $failed of $gates gates"
    exit 1
fi
echo "run_gate_check: PASS, $gates gates follow their enables"
