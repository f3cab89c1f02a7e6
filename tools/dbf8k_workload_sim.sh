#!/bin/bash
# 8K120 workload simulation of a top layout netlist
set -euo pipefail

netlist=$1
work=$2
vcd=$3
from_ns=${FROM_NS:-}
to_ns=${TO_NS:-}
mkdir -p "$work"
if [ ! -f "$netlist" ]; then
    echo "dbf8k_workload_sim: FAIL, cannot run: no netlist $netlist"
    exit 1
fi
if [ -z "$from_ns" ] || [ -z "$to_ns" ]; then
    echo "dbf8k_workload_sim: FAIL, cannot run: FROM_NS and TO_NS must give the window"
    exit 1
fi

echo "dbf8k_workload_sim: cell and memory models in $work/models"
scripts/cell_models.sh "$work/models"

# Compile the lane copies from their RTL beside the top netlist
# The dump stops at the lane pins, and the lane netlist is proved equal to this RTL with scan_en low, so the
# RTL gives the same pin activity without six copies of the lane's cells. Its scan_out is tied low, as in the
# sign-off's own activity run.
{
    echo rtl/dbf8k/dbf_pkg.sv
    echo tb/dbf8k_tb.sv
    echo tests/power/dbf8k_workload_dump.sv
    echo rtl/dbf_recip.sv
    echo rtl/dbf8k/dbf_lane_block.sv
    echo "$netlist"
    cat "$work/models/models.f"
} > "$work/files.f"

# Start registers and memories at zero, so that unwritten memory words read as numbers and not as unknowns
echo "dbf8k_workload_sim: simulating workload_8k120 on $netlist, dump from $from_ns to $to_ns ns"
rm -f "$vcd"
start=$(date +%s)
status=0
poppy sim -f "$work/files.f" --top dbf8k_tb --top dbf8k_workload_dump --threads "${THREADS:-4}" -nospecify --seed 1 \
    --x-initial 0 -initreg 0 +test=workload_8k120 +vcd="$vcd" +from_ns="$from_ns" +to_ns="$to_ns" \
    > "$work/sim.log" 2>&1 || status=$?
grep -E "^dbf8k_tb:|^dbf8k_workload_dump:|BENCH" "$work/sim.log" | tail -5
echo "dbf8k_workload_sim: simulation took $(( $(date +%s) - start )) s"
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/sim.log"; then
    echo "dbf8k_workload_sim: FAIL (see $work/sim.log)"
    exit 1
fi
if ! grep -q "^dbf8k_workload_dump: window closed" "$work/sim.log" || [ ! -s "$vcd" ]; then
    echo "dbf8k_workload_sim: FAIL, no dump of the whole window in $vcd"
    exit 1
fi

# Cut the dump at its $dumpoff, whose unknown values would count as transitions
sed -i '/^\$dumpoff/,$d' "$vcd"
echo "dbf8k_workload_sim: PASS, $(du -h "$vcd" | cut -f1) of activity in $vcd, last time $(grep '^#' "$vcd" | tail -1)"
