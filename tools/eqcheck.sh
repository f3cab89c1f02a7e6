#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
shift 3
sources=()
for source in "$@"; do
    sources+=("$(realpath "$source")")
done
platform=$FLOW_HOME/platforms/asap7
threads=${THREADS:-8}

# Collect the slow-corner libraries that the netlist was mapped to
libraries=()
for vt in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        libraries+=("$(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | head -1)")
    done
    libraries+=("$(ls $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)")
done
libraries+=("$platform/lib/NLDM/fakeram7_256x256.lib" "$platform/lib/NLDM/fakeram_256x64.lib")

# Start a clean folder with the inputs one level below it
# eqcheck refuses paths through links and inputs in its working folder.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
cp -r "$stages" in/stages

echo "eqcheck: writing the reference from the RTL"
lib_flags=()
for library in "${libraries[@]}"; do
    lib_flags+=(--lib "$library")
done
gatesyn ref --top dbf_top "${lib_flags[@]}" --remove-port scan_out --findings in/findings.txt -o in/reference.v "${sources[@]}" \
    > in/reference.log 2>&1

echo "eqcheck: taking the scan outputs off the netlist"
python3 - "$netlist" in/netlist.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"\boutput\s+\[15:0\]\s+scan_out;", "wire [15:0] scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ");" + rest)
PY

# Prove the netlist in functional mode, with scan_en held at 0
echo "eqcheck: proving the netlist against the reference"
quoted=$(printf "'%s', " "${libraries[@]}")
cat > job.yaml <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'dbf_top'
verilog_design2_top: 'dbf_top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML
eqcheck --config job.yaml
