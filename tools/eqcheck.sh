#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

work=$(realpath -m "$1")
netlist=$(realpath "$2")
synth=$(realpath "$3")
shift 3
sources=()
for source in "$@"; do
    sources+=("$(realpath "$source")")
done
registers=${EQUIV_REGISTERS:+$(realpath "$EQUIV_REGISTERS")}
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
quoted=$(printf "'%s', " "${libraries[@]}")

# Start a clean folder with the inputs one level below it
# eqcheck refuses paths through links and inputs in its working folder.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
cp -r "$synth/stages" in/stages
cp -r "$synth/hints/copies" in/copies

echo "eqcheck: writing the reference from the RTL"
lib_flags=()
for library in "${libraries[@]}"; do
    lib_flags+=(--lib "$library")
done
gatesyn ref --top dbf_top "${lib_flags[@]}" --remove-port scan_out --findings in/findings.txt -o in/reference.v "${sources[@]}" \
    > in/reference.log 2>&1

# Take the scan outputs off a netlist
strip_scan_out() {
    python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = re.search(r"\bmodule\s+dbf_top\b", text).start()
before, module = text[:start], text[start:]
head, rest = module.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"\boutput\s+\[15:0\]\s+scan_out;", "wire [15:0] scan_out;", rest, count=1)
open(sys.argv[2], "w").write(before + head + ");" + rest)
PY
}
echo "eqcheck: taking the scan outputs off both netlists"
strip_scan_out "$netlist" in/netlist.v
strip_scan_out in/copies/single.v in/single.v

# Write the hints that pair each copy in the layout netlist with its source
# The layout removes the copies that synthesis left unread and adds its own, so the hints are written
# afresh in the form of the hints of synthesis: each copy maps to its source, and each source to itself.
echo "eqcheck: pairing the copies of the layout netlist with their sources"
mkdir -p in/alike
python3 - in/netlist.v in/alike/hints.lec in/single.v "$registers" <<'PY'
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

# Pair the spare flops of a metal-only change with the registers they hold
if sys.argv[4]:
    single = open(sys.argv[3]).read()
    index = len(copies) + len(sources)
    for row in open(sys.argv[4]):
        if not row.strip():
            continue
        spare, register = row.split()
        unit, _, leaf = register.rpartition(".")
        found = re.findall(r"^\s*\w+\s+\\?(" + re.escape(leaf) + r"\$\S*)\s*\(", single, re.M)
        if len(found) != 1 or not re.search(r"^\s*SDFH\w+\s+\\?" + re.escape(spare) + r"\s*\(", netlist, re.M):
            sys.exit(f"eqcheck: cannot pair spare {spare} with register {register}")
        source = f"{unit}.{found[0]}" if unit else found[0]
        lines += [f"word c{index} = A:@q:{spare}", f"word o{index} = B:@q:{source}", f"map c{index} = o{index}"]
        index += 1
        print(f"eqcheck: spare {spare} paired with {source}")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY

# Write a job in functional mode, with scan_en held at 0
# job FILE GOLDEN CANDIDATE COARSE HINTS [MORE]
write_job() {
    cat > "$1" <<YAML
input_paths:
  - ['$2', 'in/reference.v.boxes']
  - ['$3', 'in/reference.v.boxes']
verilog_design1_top: 'dbf_top'
verilog_design2_top: 'dbf_top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: $4
clock: ['core_clk']
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']
hints: ['$5']
threads: $threads
budget_wall_s: 3600
report_json: '${1%.yaml}.json'
log_file: '${1%.yaml}.log'
YAML
    if [ -n "${6:-}" ]; then
        printf "%b" "$6" >> "$1"
    fi
}

# Prove the netlist without register copies against the RTL
# The copies pair with no register of the RTL, so a second job proves the netlist with its copies
# against the one without them.
echo "eqcheck: proving the netlist without copies against the reference"
write_job single.yaml in/reference.v in/single.v true in/stages
eqcheck --config single.yaml

# Prove the layout netlist against the netlist without copies
# The layout netlist is the golden side so that each copy is taken to power up like its source, and
# the run starts from a reset because the copies of reset registers are otherwise free.
echo "eqcheck: proving the layout netlist against the netlist without copies"
write_job copies.yaml in/netlist.v in/single.v false in/alike "reset: {core_rst_n: 0}\nreset_cycles: 4\n"
eqcheck --config copies.yaml
