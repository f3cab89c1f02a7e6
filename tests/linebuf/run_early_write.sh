#!/bin/bash
# Early write starvation test
set -euo pipefail

if [ $# -ne 1 ] && [ $# -ne 3 ]; then
    echo "usage: tests/linebuf/run_early_write.sh OUT [SOURCE EDITS], from the top of the checkout"
    exit 2
fi

work=$(realpath -m "$1")
source=${2:-}
edits=${3:-}
mkdir -p "$work"

# Collect the cell and memory models
echo "run_early_write: cell and memory models in $work/models"
scripts/cell_models.sh "$work/models"

# Correct the kit's memory models, whose write ORs the new word into the old one
kit=$FLOW_HOME/platforms/asap7/verilog
for memory in fakeram7_256x256 fakeram_256x64; do
    sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' "$kit/$memory.v" > "$work/models/${memory}_write.v"
    if grep -q 'mem\[addr_in\]);' "$work/models/${memory}_write.v"; then
        echo "run_early_write: FAIL, cannot correct the write of $memory"
        exit 1
    fi
done

# Apply the edits to a copy of one source
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$work/sources.f"
if [ -n "$source" ]; then
    copy=$work/edited/$(basename "$source")
    mkdir -p "$work/edited"
    sed -f "$edits" "$source" > "$copy"
    changed=$(diff "$source" "$copy" | grep -c '^>' || true)
    if [ "$changed" -ne 1 ]; then
        echo "run_early_write: FAIL, $edits changed $changed lines of $source instead of one"
        exit 1
    fi
    echo "run_early_write: $source with $edits"
    diff "$source" "$copy" | sed -n '2,$p' || true
    sed -i "s|^$source\$|$copy|" "$work/sources.f"
fi

{
    cat "$work/sources.f"
    echo tests/linebuf/dbf_early_write_monitor.sv
    echo tests/linebuf/dbf_early_write_tb.sv
    grep -v fakeram "$work/models/models.f"
    ls "$work"/models/*_write.v
} > "$work/files.f"

# Run the short line case with the write order monitor
echo "run_early_write: simulating"
status=0
tools/bench_sim.sh "$work/files.f" "$work/sim.log" dbf_early_write_tb || status=$?
grep -E "^dbf_early_write_tb:|^EARLY macro 6|^FAIL" "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^dbf_early_write_tb: done" "$work/sim.log"; then
    echo "run_early_write: FAIL, the simulation did not finish (see $work/sim.log)"
    exit 1
fi

# Check the write order, and that the case dropped an early write of macro 6
if ! grep -q "^EARLY errors 0$" "$work/sim.log"; then
    echo "run_early_write: FAIL, an early write landed over its full word"
    exit 1
fi
dropped=$(awk '/^EARLY macro 6 / {print $NF}' "$work/sim.log")
if [ "${dropped:-0}" -lt 1 ]; then
    echo "run_early_write: FAIL, no early write of macro 6 was dropped, so the case missed its target"
    exit 1
fi
echo "run_early_write: PASS, $dropped early write of macro 6 dropped and none over a full word"
