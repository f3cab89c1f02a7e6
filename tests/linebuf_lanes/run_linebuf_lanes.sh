#!/bin/bash
# Line buffer writes of dbf_top at four lanes
set -euo pipefail

if [ $# -ne 1 ] && [ $# -ne 2 ] && [ $# -ne 4 ]; then
    echo "usage: tests/linebuf_lanes/run_linebuf_lanes.sh OUT [ROOT [SOURCE EDITS]], from the top of the checkout"
    echo "  ROOT holds the RTL to test (default: the checkout), SOURCE EDITS a sed file for one of its files"
    exit 2
fi

work=$(realpath -m "$1")
root=$(realpath "${2:-.}")
source=${3:-}
edits=${4:-}
seeds=${LINEBUF_SEEDS:-3}
started=$SECONDS
rm -rf "$work"
mkdir -p "$work"
echo "run_linebuf_lanes: RTL from $root, work in $work"

# Collect the cell and memory models
echo "run_linebuf_lanes: cell and memory models in $work/models"
scripts/cell_models.sh "$work/models"

# List the 8K60 sources with the 8K120 package, which sets four lanes
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' |
    sed "s|^rtl/dbf_pkg.sv\$|rtl/dbf8k/dbf_pkg.sv|; s|^|$root/|" > "$work/sources.f"
if ! grep -qx "$root/rtl/dbf8k/dbf_pkg.sv" "$work/sources.f" || ! grep -qx "$root/rtl/dbf_linebuf.sv" "$work/sources.f"; then
    echo "run_linebuf_lanes: FAIL, the 8K60 file list lacks its package or line buffer"
    exit 1
fi
while read -r file; do
    if [ ! -f "$file" ]; then
        echo "run_linebuf_lanes: FAIL, no $file"
        exit 1
    fi
done < "$work/sources.f"
if ! grep -q "LUMA_LANES *= *4;" "$root/rtl/dbf8k/dbf_pkg.sv"; then
    echo "run_linebuf_lanes: FAIL, $root/rtl/dbf8k/dbf_pkg.sv does not set four lanes"
    exit 1
fi

# Apply the edits to a copy of one source
if [ -n "$source" ]; then
    copy=$work/edited/$(basename "$source")
    mkdir -p "$work/edited"
    sed -f "$edits" "$root/$source" > "$copy"
    changed=$(diff "$root/$source" "$copy" | grep -c '^>' || true)
    if [ "$changed" -ne 1 ]; then
        echo "run_linebuf_lanes: FAIL, $edits changed $changed lines of $source instead of one"
        exit 1
    fi
    echo "run_linebuf_lanes: $source with $edits"
    diff "$root/$source" "$copy" | sed -n '2,$p' || true
    sed -i "s|^$root/$source\$|$copy|" "$work/sources.f"
    if ! grep -qx "$copy" "$work/sources.f"; then
        echo "run_linebuf_lanes: FAIL, $source is not in the sources"
        exit 1
    fi
fi

# Generate the cases: the reported frame, the 8K120 part's short-line runs and random ones
runs=("linebuf_lanes report" "short_lines_write write" "short_line_c10 next_line")
for seed in $(seq 1 "$seeds"); do
    runs+=("short_lines_random seed_$seed")
done
echo "run_linebuf_lanes: generating ${#runs[@]} cases"
pids=()
for entry in "${runs[@]}"; do
    read -r test name <<< "$entry"
    cases=$work/cases/$name
    case $test in
        linebuf_lanes) command=(python3 tests/linebuf_lanes/gen_linebuf_lanes.py --out "$cases") ;;
        short_lines_write | short_line_c10) command=(python3 model/gen_cases_8k120.py "$test" --out "$cases") ;;
        *) command=(python3 model/gen_cases_8k120.py short_lines_random --seed "${name#seed_}" --out "$cases") ;;
    esac
    "${command[@]}" > "$work/gen_$name.log" 2>&1 &
    pids+=($!)
done
for i in "${!runs[@]}"; do
    read -r test name <<< "${runs[$i]}"
    if ! wait "${pids[$i]}"; then
        tail -5 "$work/gen_$name.log"
        echo "run_linebuf_lanes: FAIL, no case $name (see $work/gen_$name.log)"
        exit 1
    fi
    echo "    $name: $(grep -m 1 "^$test: " "$work/gen_$name.log" | sed 's/ ->.*//')"
    grep -v -E "^$test: |^    frame [0-9]+ ends|^[0-9]+ cycles in all" "$work/gen_$name.log" || true
done

# Simulate the cases, at most four at once, with the RTL assertions on
echo "run_linebuf_lanes: simulating ${#runs[@]} runs on dbf_top at four lanes"
for entry in "${runs[@]}"; do
    read -r test name <<< "$entry"
    {
        cat "$work/sources.f"
        echo tb/dbf_tb.sv
        cat "$work/models/models.f"
        echo "+test=$test"
        echo "+cases=$work/cases/$name"
        echo "+log_outputs"
        echo "+keep_going"
    } > "$work/$name.f"
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
        wait -n || true
    done
    echo "run_linebuf_lanes: $name started"
    (
        status=0
        tools/bench_sim.sh "$work/$name.f" "$work/$name.log" dbf_tb || status=$?
        echo $status > "$work/$name.status"
        echo "run_linebuf_lanes: $name simulated in $((SECONDS - started)) s (exit $status)"
    ) &
done
wait

# Judge each run by the bench, the RTL assertions and the line-by-line comparison
failed=()
for entry in "${runs[@]}"; do
    read -r test name <<< "$entry"
    run=$work/$name
    verdict=pass
    summary=$(grep -m 1 "^dbf_tb: $test: [0-9]* cycles," "$run.log" || echo "no summary")
    echo "run_linebuf_lanes: $name: ${summary#dbf_tb: $test: }"
    if [ "$(cat "$run.status" 2>/dev/null || echo none)" != 0 ] || ! grep -q "^BENCH PASS" "$run.log"; then
        verdict=FAIL
    fi
    if ! grep -q "^dbf_tb: $test: .*, 4 luma lanes$" "$run.log"; then
        echo "FAIL  the bench did not report 4 luma lanes"
        verdict=FAIL
    fi

    # Name each failing assertion by its source line
    tools/sim_assertions.sh "$run.log" > "$run.assertions"
    if [ -s "$run.assertions" ]; then
        awk '{print $3}' "$run.assertions" | sort | uniq -c |
            while read -r count place; do
                file=${place%:*}
                line=${place##*:}
                first=$(grep -m 1 " $place at " "$run.assertions" | awk '{print $5}')
                echo "FAIL  line buffer assertion failed $count times, first at $first ps (cycle $((first / 709 - 1))):" \
                    "$(basename "$file"):$line $(sed -n "${line}p" "$file" | sed 's/^ *//')"
            done
        verdict=FAIL
    fi
    grep -m 2 -A 2 "^BENCH FAIL $test cycle" "$run.log" | sed 's/^/    /' || true
    sed -n 's/^OUTPUT //p' "$run.log" > "$run.outputs"
    if ! python3 tests/frame_lines/compare_outputs.py "$work/cases/$name" "$test" \
        "$run.outputs" --latency 14 > "$run.compare" 2>&1; then
        verdict=FAIL
    fi
    sed 's/^compare_outputs: [a-z_0-9]*: /    /' "$run.compare" 2>/dev/null || true
    echo "run_linebuf_lanes: $name: $verdict"
    [ $verdict = pass ] || failed+=("$name")
done

# Sum up
if [ ${#failed[@]} -ne 0 ]; then
    echo "run_linebuf_lanes: FAIL, ${#failed[@]} of ${#runs[@]} runs failed in $((SECONDS - started)) s: ${failed[*]}"
    exit 1
fi
echo "run_linebuf_lanes: PASS, ${#runs[@]} runs in $((SECONDS - started)) s"
