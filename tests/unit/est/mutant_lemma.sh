#!/usr/bin/env bash
# Mutant lemma proof
set -euo pipefail

usage="usage: tests/unit/est/mutant_lemma.sh LEMMA [OUT]"
name=${1:?$usage}
root=$(cd "$(dirname "$0")/../../.." && pwd)
lemma_file=$root/tests/unit/est/lemmas/$name.sv
[ -f "$lemma_file" ] || { echo "no lemma $lemma_file"; exit 2; }
mkdir -p "${2:-$root/build/mutant_lemma/$name}"
out=$(realpath "${2:-$root/build/mutant_lemma/$name}")
budget=${LEMMA_BUDGET_S:-1800}
engine=${LEMMA_ENGINE:-abc pdr}
depth=${LEMMA_DEPTH:-20}

# read the module from the lemma header
top=$(sed -n 's/^ *\/\/ module: *//p' "$lemma_file" | head -1)
[ -n "$top" ] || { echo "$lemma_file names no module"; exit 2; }
cuts=$(sed -n 's/^ *\/\/ cut: *//p' "$lemma_file" | tr '\n' ' ')
sources=$(python3 -c "import json; print(' '.join(json.load(open('$root/designs/griffin_ec.json'))['files']))")
target=$(for file in $sources; do case $file in */$top.sv) echo "$file";; esac; done)
[ -n "$target" ] || { echo "no source file for $top"; exit 2; }

# Copy the RTL and put the lemma's ghost registers and assertions at the end of the module.
echo "lemma $name: $top, in $out"
rm -rf "$out"
mkdir -p "$out"
cp -r "$root/rtl" "$out/"
python3 - "$out/$target" "$lemma_file" <<'PY'
import sys
path, lemma = sys.argv[1:]
text = open(path).read()
end = text.rstrip().rfind("endmodule")
if end < 0:
    sys.exit("no endmodule in " + path)
open(path, "w").write(text[:end] + open(lemma).read() + "\n" + text[end:])
PY

# Start from any register values. The lemma holds the reset low until it has acted once, and
# every input, the reset included, is free after that. A register that the lemma cuts takes any
# value in every cycle, which can only add behaviour, so a proof still holds for the module.
cat > "$out/prove.sby" <<SBY
[options]
mode prove
depth $depth

[engines]
$engine

[script]
read_slang --top $top $(for file in $sources; do printf '%s ' "$file"; done)
prep -top $top
$(for wire in $cuts; do echo "cutpoint w:$wire"; done)

[files]
$(for file in $sources; do echo "$file $out/$file"; done)
SBY

echo "proving with $engine, at most $budget s"
set +e
(cd "$out" && timeout "$budget" sby -f prove.sby > sby.txt 2>&1)
code=$?
set -e
grep -E "failed assertion|DONE" "$out/sby.txt" | tail -3
if [ $code -eq 0 ]; then
  echo "PROVED: lemma $name holds in $top"
else
  echo "NOT PROVED: lemma $name (exit $code, see $out/sby.txt)"
fi
exit $code
