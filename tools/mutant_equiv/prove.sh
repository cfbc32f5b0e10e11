#!/usr/bin/env bash
# Mutant equivalence proof
set -euo pipefail

usage="usage: tools/mutant_equiv/prove.sh MUTANT [OUT]"
name=${1:?$usage}
root=$(cd "$(dirname "$0")/../.." && pwd)
patch_file=$root/tools/mutant_equiv/$name.patch
[ -f "$patch_file" ] || { echo "no mutant $patch_file"; exit 2; }

# The checker refuses paths through links, so the output folder is resolved first.
mkdir -p "${2:-$root/build/mutant_equiv/$name}"
out=$(realpath "${2:-$root/build/mutant_equiv/$name}")
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1800}

# read the proof's module, clock and reset from the patch header
field() { sed -n "s/^# $1: *//p" "$patch_file" | head -1; }
top=$(field module)
clock=$(field clock)
reset=$(field reset)
extra=$(field sources)
[ -n "$top" ] && [ -n "$clock" ] || { echo "$patch_file names no module or clock"; exit 2; }

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib* | sort)
libs="$libs $(for sram in fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeram_32x46; do echo "$platform/lib/NLDM/$sram.lib"; done)"
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
sources=$(python3 -c "import json; print(' '.join(json.load(open('$root/designs/griffin_ec.json'))['files']))")
sources="$sources $extra"

# copy the RTL twice and mutate one copy
echo "mutant $name: $top, sources in $out"
rm -rf "$out/original" "$out/mutant" "$out/proof_original" "$out/proof_mutated" "$out/verdicts.txt"
mkdir -p "$out/original" "$out/mutant"
for copy in original mutant; do
  cp -r "$root/rtl" "$out/$copy/"
  for file in $extra; do
    mkdir -p "$out/$copy/$(dirname "$file")"
    cp "$root/$file" "$out/$copy/$file"
  done
done
patch -s -p1 -d "$out/mutant" < "$patch_file"

# write both references and the mutant's netlist
for copy in original mutant; do
  echo "reference of the $copy $top"
  mkdir -p "$out/proof_$copy/in"
  (cd "$out/$copy" && gatesyn ref --top "$top" $lib_flags --threads "$threads" --findings "$out/proof_$copy/in/findings.txt" \
    -o "$out/proof_$copy/in/ref.v" $sources > "$out/$copy/ref.log" 2>&1) || { tail -20 "$out/$copy/ref.log"; exit 2; }
done
echo "synthesis of the mutant $top"
(cd "$out/mutant" && gatesyn --top "$top" $lib_flags --threads "$threads" --same-polarity --stages "$out/mutant/stages" \
  -o "$out/mutant/net.v" $sources > "$out/mutant/synth.log" 2>&1) || { tail -20 "$out/mutant/synth.log"; exit 2; }

# Prove the mutant's netlist equal to the original RTL, and to the mutated RTL, which shows that
# synthesis kept the mutation.
mv "$out/proof_mutant" "$out/proof_mutated"
status=0
for proof in original mutated; do
  dir=$out/proof_$proof
  cp "$out/mutant/net.v" "$dir/in/net.v"
  rm -rf "$dir/in/stages"
  cp -r "$out/mutant/stages" "$dir/in/stages"
  {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(echo $libs | sed 's/ /, /g')]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['$clock']"
    [ -n "$reset" ] && echo "reset: {$reset: 0}" && echo "reset_cycles: 2"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
  } > "$dir/job.yaml"
  echo "proof against the $proof RTL"
  set +e
  (cd "$dir" && eqcheck --config job.yaml > run.txt 2>&1)
  code=$?
  set -e
  grep -i 'verdict' "$dir/run.txt" | tail -1 || tail -3 "$dir/run.txt"
  echo "$proof: exit $code" >> "$out/verdicts.txt"
  [ $code -eq 0 ] || status=1
done

# Count only two passes as a proof.
if [ $status -eq 0 ]; then
  echo "EQUIVALENT: mutant $name changes no output of $top"
else
  echo "NOT PROVED: mutant $name (see $out/proof_*/run.txt)"
fi
exit $status
