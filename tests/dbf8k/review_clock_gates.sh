#!/bin/bash
# 8K120 clock gates against the committed design
set -euo pipefail

if [ $# -ne 1 ] && [ $# -ne 3 ]; then
    echo "usage: tests/dbf8k/review_clock_gates.sh OUT [SOURCE EDITS], from the top of the checkout"
    exit 2
fi

work=$(realpath -m "$1")
source=${2:-}
edits=${3:-}
mkdir -p "$work/committed"

# Collect the cell and memory models
echo "review_clock_gates: cell and memory models in $work/models"
scripts/cell_models.sh "$work/models"

# Take the committed top, line buffer and window under their own module names
reference=${REFERENCE:-57ac481}
echo "review_clock_gates: design of the freeze at $reference"
for file in dbf8k_top dbf_linebuf dbf_window; do
    git show "$reference:rtl/dbf8k/$file.sv" | sed -E \
        -e 's/^module (dbf8k_top|dbf_linebuf|dbf_window)$/module \1_ref/' \
        -e 's/^( *)(dbf_linebuf|dbf_window) (u_linebuf|u_window) \(/\1\2_ref \3 (/' \
        > "$work/committed/$file.sv"
done
if [ "$(grep -c '_ref' "$work"/committed/*.sv | awk -F: '{s += $2} END {print s}')" -ne 5 ]; then
    echo "review_clock_gates: FAIL, the committed modules were not all renamed"
    exit 1
fi

# List the working design, with one source edited when asked
python3 -c 'import json; print("\n".join(json.load(open("designs/dbf8k_top.json"))["files"]))' > "$work/sources.f"
if [ -n "$source" ]; then
    copy=$work/edited/$(basename "$source")
    mkdir -p "$work/edited"
    sed -f "$edits" "$source" > "$copy"
    changed=$(diff "$source" "$copy" | grep -c '^>' || true)
    if [ "$changed" -ne 1 ]; then
        echo "review_clock_gates: FAIL, $edits changed $changed lines of $source instead of one"
        exit 1
    fi
    echo "review_clock_gates: $source with $edits"
    diff "$source" "$copy" | sed -n '2,$p' || true
    sed -i "s|^$source\$|$copy|" "$work/sources.f"
fi

{
    cat "$work/sources.f"
    ls "$work"/committed/*.sv
    echo tests/dbf8k/review_clock_gates_tb.sv
    cat "$work/models/models.f"
} > "$work/files.f"

# Run from zero and from an unknown state
status=0
for start in zero unknown; do
    echo "review_clock_gates: simulating both designs side by side from a $start state"
    run=0
    tools/bench_sim.sh "$work/files.f" "$work/sim_$start.log" review_clock_gates_tb "$start" || run=$?
    grep -E "^review_clock_gates_tb:" "$work/sim_$start.log" || true
    if [ $run -ne 0 ] || ! grep -q "^review_clock_gates_tb: PASS" "$work/sim_$start.log"; then
        echo "review_clock_gates: $start start FAIL (exit $run, see $work/sim_$start.log)"
        status=1
    fi
done

if [ $status -ne 0 ]; then
    echo "review_clock_gates: FAIL"
    exit 1
fi
echo "review_clock_gates: PASS"
