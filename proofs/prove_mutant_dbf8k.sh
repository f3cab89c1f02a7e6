#!/bin/sh
# Mutant proof, 8K120 part
set -eu

if [ $# -ne 4 ]; then
    echo "usage: proofs/prove_mutant_dbf8k.sh NAME SOURCE EDITS OUT, from the top of the checkout"
    exit 2
fi

name=$1
source=$2
edits=$3
out=$4
mutants=$out/$name.mutant
module=$(basename "$source" .sv)
mutant=$mutants/${module}_mutant.sv

# Apply the edits to a copy of the module
mkdir -p "$mutants"
sed -f "$edits" "$source" > "$mutant"
changed=$(diff "$source" "$mutant" | grep -c '^>' || true)
if [ "$changed" -ne 2 ]; then
    echo "$name: $edits changed $changed lines of $source instead of the module name and one line"
    exit 1
fi
echo "$name: $source with $edits"
diff "$source" "$mutant" | sed -n '5,$p'

# Prove every output of the copy equal to the design's
echo "$name: proving, with a limit of 30 minutes"
start=$(date +%s)
status=0
MUTANTS=$mutants sby -f -d "$out/$name" proofs/dbf8k_mutants.sby "$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(($(date +%s) - start))
grep -E "summary: +(engine_|failed)|DONE" "$out/$name.log" | sed 's/^SBY [0-9:]* \[[^]]*\] /  /'
if [ "$status" -ne 0 ]; then
    echo "$name: FAIL after $seconds s, see $out/$name.log"
    exit 1
fi
echo "$name: PASS, proved in $seconds s"
