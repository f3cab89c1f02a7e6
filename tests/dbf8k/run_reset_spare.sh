#!/bin/bash
# 8K120 reset with a full spare word
set -euo pipefail

if [ $# -ne 1 ] && [ $# -ne 3 ]; then
    echo "usage: tests/dbf8k/run_reset_spare.sh OUT [SOURCE EDITS], from the top of the checkout"
    exit 2
fi

work=$(realpath -m "$1")
source=${2:-}
edits=${3:-}
mkdir -p "$work"

# Collect the cell and memory models
echo "run_reset_spare: cell and memory models in $work/models"
scripts/cell_models.sh "$work/models"

# Apply the edits to a copy of one source
python3 -c 'import json; print("\n".join(json.load(open("designs/dbf8k_top.json"))["files"]))' > "$work/sources.f"
if ! grep -qx "rtl/dbf8k/dbf_pkg.sv" "$work/sources.f" || ! grep -qx "rtl/dbf8k/dbf_linebuf.sv" "$work/sources.f"; then
    echo "run_reset_spare: FAIL, the 8K120 file list lacks its package or the line buffer"
    exit 1
fi
if [ -n "$source" ]; then
    copy=$work/edited/$(basename "$source")
    mkdir -p "$work/edited"
    sed -f "$edits" "$source" > "$copy"
    changed=$(diff "$source" "$copy" | grep -c '^>' || true)
    if [ "$changed" -ne 1 ]; then
        echo "run_reset_spare: FAIL, $edits changed $changed lines of $source instead of one"
        exit 1
    fi
    echo "run_reset_spare: $source with $edits"
    diff "$source" "$copy" | sed -n '2,$p' || true
    sed -i "s|^$source\$|$copy|" "$work/sources.f"
fi

{
    cat "$work/sources.f"
    echo tests/dbf8k/dbf8k_reset_write_monitor.sv
    echo tests/dbf8k/dbf8k_reset_spare_tb.sv
    cat "$work/models/models.f"
} > "$work/files.f"

# Run the resets with the write monitor
echo "run_reset_spare: simulating dbf8k_top"
status=0
tools/bench_sim.sh "$work/files.f" "$work/sim.log" dbf8k_reset_spare_tb || status=$?
grep -E "^dbf8k_reset_spare_tb:|^RESET|^FAIL" "$work/sim.log" | head -40 || true
if [ $status -ne 0 ] || ! grep -q "^dbf8k_reset_spare_tb: done" "$work/sim.log"; then
    echo "run_reset_spare: FAIL, the simulation did not finish or an assertion failed (see $work/sim.log)"
    exit 1
fi

# Check that every reset found a word in the spare, the first one with the buffer clock stopped
resets=$(sed -n 's/^RESET resets \([0-9]*\) with the spare full \([0-9]*\)$/\1 \2/p' "$work/sim.log")
if [ "$resets" != "7 7" ]; then
    echo "run_reset_spare: FAIL, expected 7 resets with a full spare, found '${resets:-none}', so the case missed its target"
    exit 1
fi
if ! grep -q "^RESET 1 at .*: spare holds .*, buffer clock stopped$" "$work/sim.log"; then
    echo "run_reset_spare: FAIL, the power-up reset did not find the buffer clock stopped"
    exit 1
fi

# Check for memory writes and output beats after reset
if ! grep -q "^RESET writes after reset 0 of the held word 0$" "$work/sim.log"; then
    echo "run_reset_spare: FAIL, a line buffer memory was written after reset"
    exit 1
fi
if ! grep -q "^dbf8k_reset_spare_tb: output beats after reset 0$" "$work/sim.log"; then
    echo "run_reset_spare: FAIL, an output beat left after reset"
    exit 1
fi
echo "run_reset_spare: PASS, 7 resets with a full spare word and no memory write or output beat after them"
