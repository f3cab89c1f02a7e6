#!/bin/bash
# Pattern write at a reset edge
set -euo pipefail

if [ $# -ne 1 ] && [ $# -ne 3 ]; then
    echo "usage: tests/reset_write/run_reset_write.sh OUT [SOURCE EDITS], from the top of the checkout"
    exit 2
fi

work=$(realpath -m "$1")
source=${2:-}
edits=${3:-}
mkdir -p "$work"

# Collect the cell models and the corrected memory models
echo "run_reset_write: cell and memory models in $work/models"
scripts/cell_models.sh "$work/models"

# Apply the edits to a copy of one source
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$work/sources.f"
if [ -n "$source" ]; then
    copy=$work/edited/$(basename "$source")
    mkdir -p "$work/edited"
    sed -f "$edits" "$source" > "$copy"
    changed=$(diff "$source" "$copy" | grep -c '^>' || true)
    if [ "$changed" -ne 1 ]; then
        echo "run_reset_write: FAIL, $edits changed $changed lines of $source instead of one"
        exit 1
    fi
    echo "run_reset_write: $source with $edits"
    diff "$source" "$copy" | sed -n '2,$p' || true
    sed -i "s|^$source\$|$copy|" "$work/sources.f"
fi

{
    cat "$work/sources.f"
    echo tests/reset_write/dbf_reset_write_tb.sv
    cat "$work/models/models.f"
} > "$work/files.f"

# Run the two reset cases and check the pattern memory after each
echo "run_reset_write: simulating"
status=0
tools/bench_sim.sh "$work/files.f" "$work/sim.log" dbf_reset_write_tb || status=$?
grep -E "^dbf_reset_write_tb:|^FAIL" "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^dbf_reset_write_tb: \(PASS\|FAIL\)" "$work/sim.log"; then
    echo "run_reset_write: FAIL, the simulation did not finish (see $work/sim.log)"
    exit 1
fi
if ! grep -q "^dbf_reset_write_tb: PASS" "$work/sim.log"; then
    echo "run_reset_write: FAIL, the pattern memory holds a wrong word"
    exit 1
fi
echo "run_reset_write: PASS, the write of cycle F-1 landed and the write of cycle F left the old word"
