#!/bin/bash
# Cell models for gate-level simulation
set -euo pipefail

# The kit ships models of its RVT cells only. The LVT and SLVT cells behave alike, so each model file is
# copied with the cell names renamed, into a folder outside the project.
out=$1
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$out"
list=$out/models.f
: > "$list"
for file in "$kit"/stdcell/asap7sc7p5t_*_RVT_TT_*.v "$kit"/stdcell/empty.v; do
    echo "$file" >> "$list"
    for vt in L SL; do
        copy=$out/$(basename "$file" .v)_$vt.v
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy"
        echo "$copy" >> "$list"
    done
done

# Correct the kit's memory models, whose write ORs the new word into the old one
for memory in fakeram7_256x256 fakeram_256x64; do
    copy=$out/${memory}_write.v
    sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' "$kit/$memory.v" > "$copy"
    if grep -q 'mem\[addr_in\]);' "$copy"; then
        echo "cell_models: FAIL, cannot correct the write of $memory"
        exit 1
    fi
    echo "$copy" >> "$list"
done
