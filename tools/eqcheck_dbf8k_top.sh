#!/bin/bash
# Equivalence of the 8K120 top's layout netlist with its RTL, the lane blocks as boxes
set -euo pipefail

work=$(realpath -m "$1")
top=dbf8k_top
netlist=$(realpath "$2")
synth=$(realpath "$3")
lane_lib=$(realpath "$4")
shift 4
sources=()
for source in "$@"; do
    sources+=("$(realpath "$source")")
done
platform=$FLOW_HOME/platforms/asap7
threads=${THREADS:-4}

# Collect the slow-corner libraries that the netlist was mapped to, with the memories and the lane block's
# timing view, so that both sides take the lane copies as boxes at their pins
libraries=()
for vt in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        libraries+=("$(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | head -1)")
    done
    libraries+=("$(ls $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)")
done
libraries+=("$platform/lib/NLDM/fakeram7_256x256.lib" "$platform/lib/NLDM/fakeram_256x64.lib" "$lane_lib")
quoted=$(printf "'%s', " "${libraries[@]}")

# Start a clean folder with the inputs one level below it
# eqcheck refuses paths through links and inputs in its working folder.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
cp -r "$synth/stages" in/stages
cp -r "$synth/hints/copies" in/copies

echo "eqcheck: writing the reference of $top from the RTL"
lib_flags=()
for library in "${libraries[@]}"; do
    lib_flags+=(--lib "$library")
done
if ! gatesyn ref --top "$top" "${lib_flags[@]}" --blackbox dbf_lane_block --remove-port scan_out --findings in/findings.txt -o in/reference.v \
        "${sources[@]}" > in/reference.log 2>&1; then
    tail -20 in/reference.log
    exit 1
fi

# Take the scan outputs off a netlist
strip_scan_out() {
    python3 - "$1" "$2" "$top" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
found = re.search(r"\bmodule\s+" + re.escape(sys.argv[3]) + r"\s*\(", text)
if not found:
    sys.exit(f"eqcheck: no module {sys.argv[3]} in {sys.argv[1]}")
before, module = text[:found.start()], text[found.start():]
head, rest = module.split(");", 1)
head, ports = re.subn(r",\s*scan_out\b", "", head)
rest, outputs = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out;", r"wire \1scan_out;", rest, count=1)
if ports != 1 or outputs != 1:
    sys.exit(f"eqcheck: no scan_out port in {sys.argv[1]}")
open(sys.argv[2], "w").write(before + head + ");" + rest)
PY
}
echo "eqcheck: taking the scan outputs off both netlists"
strip_scan_out "$netlist" in/netlist.v
strip_scan_out in/copies/single.v in/single.v

# Tie the lane copies' scan inputs low in both netlists, as the RTL does
# The chains are stitched after synthesis, and a box compared at its pins cannot show that the lane
# reads its scan inputs only while scan_en is high.
echo "eqcheck: tying the lane scan inputs low"
for file in in/netlist.v in/single.v; do
    python3 - "$file" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(\bdbf_lane_block\s+\\?\S+\s*\((?:(?!\);).)*?\.scan_in\()\s*\{[^{}]*\}\s*\)",
                      r"\g<1>2'b00)", text, flags=re.S)
if count != 6:
    sys.exit(f"eqcheck: {count} lane scan inputs tied in {sys.argv[1]}, 6 expected")
open(sys.argv[1], "w").write(text)
PY
done

# Pair each register copy of the layout netlist with its source
# The layout adds copies of its own beside those of synthesis, so the hints are written afresh: each copy
# maps to its source, and each source to itself.
echo "eqcheck: pairing the copies of the layout netlist with their sources"
mkdir -p in/alike
python3 - in/netlist.v in/alike/hints.lec <<'PY'
import re, sys
netlist = open(sys.argv[1]).read()
lines = []
sources = []
copies = re.findall(r"^\s*SDFH\w+\s+\\?(\S+_copy\d+\S*)\s*\(", netlist, re.M)
for index, name in enumerate(copies):
    source = re.sub(r"_copy\d+", "", name, count=1)
    lines += [f"word c{index} = A:@q:{name}", f"word o{index} = B:@q:{source}", f"map c{index} = o{index}"]
    if source not in sources:
        sources.append(source)
for offset, source in enumerate(sources):
    index = len(copies) + offset
    lines += [f"word c{index} = A:@q:{source}", f"word o{index} = B:@q:{source}", f"map c{index} = o{index}"]
print(f"eqcheck: {len(copies)} copies of {len(sources)} registers paired")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY

# Run a job, which passes only with exit status 0
run_job() {
    local status=0
    eqcheck --config "$1" || status=$?
    if [ $status -ne 0 ]; then
        echo "eqcheck: $top $2 not proved equal (exit $status)"
        exit 1
    fi
}

# Write a job in functional mode, with scan_en held at 0
# job FILE GOLDEN CANDIDATE COARSE HINTS [MORE]
write_job() {
    cat > "$1" <<YAML
input_paths:
  - ['$2', 'in/reference.v.boxes']
  - ['$3', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: $4
clock: ['core_clk']
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']
hints: ['$5']
threads: $threads
budget_wall_s: 1800
report_json: '${1%.yaml}.json'
log_file: '${1%.yaml}.log'
YAML
    if [ -n "${6:-}" ]; then
        printf "%b" "$6" >> "$1"
    fi
}

# Prove the netlist without register copies against the RTL
echo "eqcheck: proving the netlist without copies against the reference"
write_job single.yaml in/reference.v in/single.v true in/stages
run_job single.yaml "netlist without copies and RTL"

# Prove the layout netlist against the netlist without copies
# The layout netlist is the golden side so that each copy is taken to power up like its source, and
# the run starts from a reset because the copies of the reset registers are otherwise free.
echo "eqcheck: proving the layout netlist against the netlist without copies"
write_job copies.yaml in/netlist.v in/single.v false in/alike "reset: {core_rst_n: 0}\nreset_cycles: 4\n"
run_job copies.yaml "layout netlist and netlist without copies"
echo "eqcheck: $top layout netlist equal to its RTL"
