#!/bin/bash
# 8K120 random short-line stress
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ] || ! [[ $2 =~ ^[1-9][0-9]*$ ]]; then
    echo "usage: tests/dbf8k/run_stress.sh OUT SEEDS [LINE_BUFFER], from the top of the checkout"
    exit 2
fi

work=$(realpath -m "$1")
seeds=$2
line_buffer=${3:-}
mkdir -p "$work"

# Collect the cell and memory models
echo "run_stress: cell and memory models in $work/models"
scripts/cell_models.sh "$work/models"

# List the design's sources, the testbench and the models
python3 -c 'import json; print("\n".join(json.load(open("designs/dbf8k_top.json"))["files"]))' > "$work/files.f"
if ! grep -qx "rtl/dbf8k/dbf8k_top.sv" "$work/files.f" || [ "$(grep -c "dbf_linebuf.sv$" "$work/files.f")" -ne 1 ]; then
    echo "run_stress: FAIL, the 8K120 file list lacks its top or one line buffer"
    exit 1
fi

# Take another line buffer when given, to compare two versions
if [ -n "$line_buffer" ]; then
    if [ ! -f "$line_buffer" ]; then
        echo "run_stress: FAIL, no $line_buffer"
        exit 1
    fi
    sed -i "s|^.*dbf_linebuf.sv\$|$line_buffer|" "$work/files.f"
fi
echo "run_stress: line buffer $(grep "dbf_linebuf.sv$" "$work/files.f"), md5 $(md5sum < "$(grep "dbf_linebuf.sv$" "$work/files.f")" | cut -c1-12)"
echo tb/dbf8k_tb.sv >> "$work/files.f"
cat "$work/models/models.f" >> "$work/files.f"

# Generate and simulate each seed
failed=()
for seed in $(seq 1 "$seeds"); do
    cases=$work/seed_$seed
    if ! python3 model/gen_cases_8k120.py short_lines_random --seed "$seed" --out "$cases" > "$cases.gen.log" 2>&1; then
        echo "run_stress: seed $seed: FAIL, no case (see $cases.gen.log)"
        failed+=("$seed")
        continue
    fi
    { cat "$work/files.f"; echo "+test=short_lines_random"; echo "+cases=$cases"; } > "$cases.f"
    status=0
    tools/bench_sim.sh "$cases.f" "$cases.log" dbf8k_tb || status=$?
    summary=$(grep -m 1 "^dbf8k_tb: short_lines_random: [0-9]* cycles," "$cases.log" || true)
    defined=$(grep -o "[0-9]* video beats checked" "$cases.gen.log" | cut -d" " -f1 || true)
    summary="${summary#dbf8k_tb: short_lines_random: }, ${defined:-no} video beats with defined data"
    if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$cases.log"; then
        echo "run_stress: seed $seed: pass, $summary"
    else
        echo "run_stress: seed $seed: FAIL (exit $status), $summary"
        grep -m 1 -A 1 "^ERROR" "$cases.log" | sed 's/^/    /' || true
        grep -m 1 -A 2 "^BENCH FAIL short_lines_random cycle" "$cases.log" | sed 's/^/    /' || true
        failed+=("$seed")
    fi
done

# Sum up
if [ ${#failed[@]} -ne 0 ]; then
    echo "run_stress: FAIL, ${#failed[@]} of $seeds seeds failed: ${failed[*]}"
    exit 1
fi
echo "run_stress: PASS, $seeds seeds"
