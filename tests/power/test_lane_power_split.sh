#!/bin/bash
# Lane power split on the top's activity, which must fail
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: tests/power/test_lane_power_split.sh LANE_SIGNOFF TOP_SIGNOFF OUT, from the top of the checkout"
    exit 2
fi
lane=$(realpath "$1")
top=$(realpath "$2")
work=$(realpath -m "$3")

# Pair the lane's layout with the top's activity, which stops at the lane's pins
for file in "$lane/report.json" "$top/activity/activity.tcl"; do
    if [ ! -f "$file" ]; then
        echo "test_lane_power_split: FAIL, cannot run: no $file"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work/activity"
ln -s "$lane/layout" "$lane/parasitics" "$lane/power" "$lane/report.json" "$work/"
ln -s "$top/activity/activity.tcl" "$work/activity/activity.tcl"
echo "test_lane_power_split: lane layout with the top's activity in $work"

# Expect the split to refuse the unannotated register clock pins
status=0
SIGNOFF_DIR=$work openroad -no_splash -no_init -threads 4 -exit scripts/lane_power_split.tcl > "$work/split.log" 2>&1 \
    || status=$?
grep "^lane_power_split:" "$work/split.log" | tail -3
if [ $status -eq 0 ]; then
    echo "test_lane_power_split: FAIL, the split passed on the top's activity"
    exit 1
fi
if ! grep -q "^lane_power_split: FAIL, .* register clock pins .* have no workload activity" "$work/split.log"; then
    echo "test_lane_power_split: FAIL, the split failed for another reason (see $work/split.log)"
    exit 1
fi
echo "test_lane_power_split: PASS, the split fails on the top's activity"
