#!/bin/bash
# Open-ended frame test on both parts
set -euo pipefail

if [ $# -ne 1 ] && [ $# -ne 2 ] && [ $# -ne 4 ]; then
    echo "usage: tests/frame_lines/run_frame_lines.sh OUT [ROOT [SOURCE EDITS]], from the top of the checkout"
    echo "  ROOT holds the RTL to test (default: the checkout), SOURCE EDITS a sed file for one of its files"
    exit 2
fi

work=$(realpath -m "$1")
root=$(realpath "${2:-.}")
source=${3:-}
edits=${4:-}
started=$SECONDS
rm -rf "$work"
mkdir -p "$work"
echo "run_frame_lines: RTL from $root, work in $work"

# Collect the cell and memory models
echo "run_frame_lines: cell and memory models in $work/models"
scripts/cell_models.sh "$work/models"

# List each part's sources from the root
for part in dbf_top dbf8k_top; do
    design=design.json
    [ $part = dbf8k_top ] && design=designs/dbf8k_top.json
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" |
        sed "s|^|$root/|" > "$work/$part.f"
    while read -r file; do
        if [ ! -f "$file" ]; then
            echo "run_frame_lines: FAIL, no $file"
            exit 1
        fi
    done < "$work/$part.f"
done

# Apply the edits to a copy of one source
if [ -n "$source" ]; then
    copy=$work/edited/$(basename "$source")
    mkdir -p "$work/edited"
    sed -f "$edits" "$root/$source" > "$copy"
    changed=$(diff "$root/$source" "$copy" | grep -c '^>' || true)
    if [ "$changed" -ne 1 ]; then
        echo "run_frame_lines: FAIL, $edits changed $changed lines of $source instead of one"
        exit 1
    fi
    echo "run_frame_lines: $source with $edits"
    diff "$root/$source" "$copy" | sed -n '2,$p' || true
    sed -i "s|^$root/$source\$|$copy|" "$work/dbf_top.f" "$work/dbf8k_top.f"
    if ! grep -qx "$copy" "$work/dbf_top.f" "$work/dbf8k_top.f"; then
        echo "run_frame_lines: FAIL, $source is in neither part's sources"
        exit 1
    fi
fi

# Generate the cases at each part's rate, one process a case
echo "run_frame_lines: generating the cases at two and four lanes"
tests=(frame_lines_a frame_lines_b frame_lines_c)
cases=()
for lanes in 2 4; do
    for test in "${tests[@]}"; do
        cases+=("$lanes $test")
    done
done
pids=()
for entry in "${cases[@]}"; do
    read -r lanes test <<< "$entry"
    python3 tests/frame_lines/gen_frame_lines.py --lanes "$lanes" --out "$work/cases_$lanes" "$test" \
        > "$work/gen_${lanes}_$test.log" 2>&1 &
    pids+=($!)
done
for i in "${!cases[@]}"; do
    read -r lanes test <<< "${cases[$i]}"
    if ! wait "${pids[$i]}"; then
        tail -5 "$work/gen_${lanes}_$test.log"
        echo "run_frame_lines: FAIL, no case $test at $lanes lanes (see $work/gen_${lanes}_$test.log)"
        exit 1
    fi
    sed 's/^/    /' "$work/gen_${lanes}_$test.log"
done

# Simulate every case on both parts, at most four runs at once
runs=()
for part in dbf_top dbf8k_top; do
    for test in "${tests[@]}"; do
        run=$work/${part}_$test
        lanes=2
        [ $part = dbf8k_top ] && lanes=4
        {
            [ $part = dbf8k_top ] && echo "+define+DBF_TB_8K120"
            cat "$work/$part.f"
            echo tb/dbf_tb.sv
            cat "$work/models/models.f"
            echo "+test=$test"
            echo "+cases=$work/cases_$lanes"
            echo "+log_outputs"
            echo "+keep_going"
        } > "$run.f"
        runs+=("$part $test $lanes")
    done
done
echo "run_frame_lines: simulating ${#runs[@]} runs"
for entry in "${runs[@]}"; do
    read -r part test lanes <<< "$entry"
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
        wait -n || true
    done
    echo "run_frame_lines: $part $test started"
    (
        status=0
        tools/bench_sim.sh "$work/${part}_$test.f" "$work/${part}_$test.log" dbf_tb || status=$?
        echo $status > "$work/${part}_$test.status"
        echo "run_frame_lines: $part $test simulated in $((SECONDS - started)) s (exit $status)"
    ) &
done
wait

# Judge each run by the bench, the RTL assertions and the line-by-line comparison
failed=()
for entry in "${runs[@]}"; do
    read -r part test lanes <<< "$entry"
    run=$work/${part}_$test
    latency=15
    [ $lanes = 4 ] && latency=14
    verdict=pass
    summary=$(grep -m 1 "^dbf_tb: $test: [0-9]* cycles," "$run.log" || echo "no summary")
    echo "run_frame_lines: $part $test: ${summary#dbf_tb: $test: }"
    if [ "$(cat "$run.status" 2>/dev/null || echo none)" != 0 ] || ! grep -q "^BENCH PASS" "$run.log"; then
        grep -m 2 -A 2 "^BENCH FAIL $test cycle" "$run.log" | sed 's/^/    /' || true
        verdict=FAIL
    fi
    if ! grep -q "^dbf_tb: $test: .*, $lanes luma lanes$" "$run.log"; then
        echo "FAIL  the bench did not report $lanes luma lanes"
        verdict=FAIL
    fi
    tools/sim_assertions.sh "$run.log" > "$run.assertions"
    assertions=$(wc -l < "$run.assertions")
    if [ "$assertions" -ne 0 ]; then
        head -1 "$run.assertions" | sed 's/^/    /'
        echo "FAIL  $assertions RTL assertions failed"
        verdict=FAIL
    fi
    sed -n 's/^OUTPUT //p' "$run.log" > "$run.outputs"
    if ! python3 tests/frame_lines/compare_outputs.py "$work/cases_$lanes" "$test" \
        "$run.outputs" --latency $latency > "$run.compare" 2>&1; then
        verdict=FAIL
    fi
    sed 's/^compare_outputs: [a-z_]*: /    /' "$run.compare" 2>/dev/null || true
    echo "run_frame_lines: $part $test: $verdict"
    [ $verdict = pass ] || failed+=("$part $test")
done

# Sum up
if [ ${#failed[@]} -ne 0 ]; then
    echo "run_frame_lines: FAIL, ${#failed[@]} of ${#runs[@]} runs failed in $((SECONDS - started)) s"
    exit 1
fi
echo "run_frame_lines: PASS, ${#runs[@]} runs in $((SECONDS - started)) s"
