#!/usr/bin/env bash
# Mutant miter proof
set -euo pipefail

usage="usage: tests/unit/est/mutant_miter.sh MUTANT [OUT]"
name=${1:?$usage}
root=$(cd "$(dirname "$0")/../../.." && pwd)
patch_file=$root/tools/mutant_equiv/$name.patch
[ -f "$patch_file" ] || { echo "no mutant $patch_file"; exit 2; }
out=${2:-$root/build/mutant_miter/$name}
budget=${MITER_BUDGET_S:-3000}

# read the module, clock and reset from the patch header
field() { sed -n "s/^# $1: *//p" "$patch_file" | head -1; }
top=$(field module)
clock=$(field clock)
reset=$(field reset)
extra=$(field sources)
sources="$(python3 -c "import json; print(' '.join(json.load(open('$root/designs/griffin_ec.json'))['files']))") $extra"

# copy the RTL twice and mutate one copy
echo "mutant $name: $top, in $out"
rm -rf "$out"
for copy in original mutant; do
  mkdir -p "$out/$copy"
  cp -r "$root/rtl" "$out/$copy/"
  for file in $extra; do
    mkdir -p "$out/$copy/$(dirname "$file")"
    cp "$root/$file" "$out/$copy/$file"
  done
done
patch -s -p1 -d "$out/mutant" < "$patch_file"

# Join both copies in a miter. Every register starts at zero in both, as in sign-off's own proofs.
{
  for copy in original mutant; do
    echo "read_slang --top $top $(for file in $sources; do printf '%s ' "$out/$copy/$file"; done)"
    echo "hierarchy -top $top"
    echo "proc; flatten; memory -nomap; opt_clean"
    echo "rename $top $copy"
    echo "design -stash $copy"
  done
  echo "design -copy-from original -as original original"
  echo "design -copy-from mutant -as mutant mutant"
  echo "miter -equiv -flatten -make_outputs -ignore_gold_x original mutant miter"
  echo "hierarchy -top miter"
  echo "setundef -zero -init"
  echo "opt_clean"
  echo "write_rtlil $out/miter.il"
} > "$out/miter.ys"
echo "building the miter"
yosys -q -l "$out/miter.log" "$out/miter.ys"

# Hold the reset for two cycles, then require equal outputs in every cycle.
python3 - "$out" "$clock" "$reset" <<'EOF'
import re
import sys

out, clock, reset = sys.argv[1:]
ports = []
for line in open(out + "/miter.il"):
    found = re.match(r"\s*wire (?:width (\d+) )?input \d+ \\in_(\S+)", line)
    if found:
        ports.append((found.group(2), int(found.group(1) or 1)))
lines = ["module wrapper ("]
lines.append(",\n".join("  input [%d:0] %s" % (width - 1, port) for port, width in ports))
lines.append(");")
lines.append("  reg [1:0] age = 2'd0;")
lines.append("  wire trigger;")
lines.append("  miter u_miter (%s, .trigger(trigger));" % ", ".join(".in_%s(%s)" % (port, port) for port, _ in ports))
lines.append("  always @(posedge %s) if (age != 2'd3) age <= age + 2'd1;" % clock)
lines.append("  always @(*) begin")
if reset:
    lines.append("    if (age < 2'd2) assume(!%s);" % reset)
lines.append("    if (age >= 2'd2) assert(!trigger);")
lines.append("  end")
lines.append("endmodule")
open(out + "/wrapper.sv", "w").write("\n".join(lines) + "\n")
EOF
cat > "$out/prove.sby" <<EOF
[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil miter.il
read -formal wrapper.sv
prep -top wrapper

[files]
$out/miter.il
$out/wrapper.sv
EOF

# prove with property-directed reachability
echo "proving, at most $budget s"
set +e
(cd "$out" && timeout "$budget" sby -f prove.sby > sby.txt 2>&1)
code=$?
set -e
tail -1 "$out/sby.txt"
if [ $code -eq 0 ]; then
  echo "EQUIVALENT: mutant $name changes no output of $top"
else
  echo "NOT PROVED: mutant $name (exit $code, see $out/sby.txt)"
fi
exit $code
