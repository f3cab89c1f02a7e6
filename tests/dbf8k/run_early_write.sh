#!/bin/bash
# 8K120 early write starvation test
set -euo pipefail

if [ $# -ne 1 ] && [ $# -ne 3 ]; then
    echo "usage: tests/dbf8k/run_early_write.sh OUT [SOURCE EDITS], from the top of the checkout"
    exit 2
fi

work=$(realpath -m "$1")
source=${2:-}
edits=${3:-}
mkdir -p "$work"

# Collect the cell and memory models
echo "run_early_write: cell and memory models in $work/models"
scripts/cell_models.sh "$work/models"

# Apply the edits to a copy of one source
python3 -c 'import json; print("\n".join(json.load(open("designs/dbf8k_top.json"))["files"]))' > "$work/sources.f"
if ! grep -qx "rtl/dbf8k/dbf_pkg.sv" "$work/sources.f" || ! grep -qx "rtl/dbf8k/dbf_linebuf.sv" "$work/sources.f"; then
    echo "run_early_write: FAIL, the 8K120 file list lacks its package or the line buffer"
    exit 1
fi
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
    echo tests/dbf8k/dbf8k_early_write_tb.sv
    cat "$work/models/models.f"
} > "$work/files.f"

# Run the short line case with the write order monitor
echo "run_early_write: simulating dbf8k_top"
status=0
tools/bench_sim.sh "$work/files.f" "$work/sim.log" dbf8k_early_write_tb || status=$?
grep -E "^dbf8k_early_write_tb:|^EARLY macro 6|^FAIL" "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^dbf8k_early_write_tb: done" "$work/sim.log"; then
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
