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
echo "$kit/fakeram7_256x256.v" >> "$list"
echo "$kit/fakeram_256x64.v" >> "$list"
