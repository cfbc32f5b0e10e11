#!/usr/bin/env bash
# Run one test of the top-level testbench

set -euo pipefail

usage="usage: tests/bench/run.sh TEST [LOG] [PLUSARG...]"
test_name=${1:?$usage}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Take the file list and the output folder from the caller, so that copies of the RTL can be built too.
files=${BENCH_FILES:-tb/files.f}
out=${BENCH_DIR:-build/bench}
log=${2:-$out/$test_name.log}
shift $(( $# >= 2 ? 2 : 1 ))
binary=$out/obj/griffin_ec_tb
period_ns=${PERIOD_NS:-1.01725}
mkdir -p "$out" "$(dirname "$log")"

# Rebuild when a source is newer than the binary, holding a lock so that runs started together build once.
exec 9> "$out/build.lock"
flock 9
stale=0
if [[ ! -x $binary ]]; then
  stale=1
else
  while read -r source; do
    [[ -z $source ]] && continue
    if [[ $source -nt $binary ]]; then
      stale=1
      break
    fi
  done < "$files"
fi

if (( stale )); then
  echo "bench: building $binary from $files"
  touch "$out/build.stamp"
  # Split the output and compile at -O1, as the sign-off build does, because a whole-file -Os build takes minutes.
  verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --output-split-cfuncs 1000 --output-groups "${BENCH_THREADS:-2}" \
    -f "$files" --top-module griffin_ec_tb -Mdir "$out/obj" -o griffin_ec_tb \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "bench: build failed"; exit 1; }

  # The testbench's tests become one coroutine that cannot be split, and at -O1 its file of about 20 MB alone
  # takes over twenty minutes. Compile every fast-path file above 8 MB without optimization, as slow-path code.
  classes=$out/obj/Vgriffin_ec_tb_classes.mk
  for class in $(sed -n '/^VM_CLASSES_FAST += /,/^$/s/^  \(Vgriffin_ec_tb[A-Za-z0-9_]*\) \\$/\1/p' "$classes"); do
    if (( $(stat -c %s "$out/obj/$class.cpp") > 8000000 )); then
      echo "bench: compiling $class without optimization"
      sed -i -e "/^VM_CLASSES_FAST += /,/^$/{/^  $class \\\\$/d}" -e "s/^VM_CLASSES_SLOW += .*/&\n  $class \\\\/" "$classes"
    fi
  done
  make -C "$out/obj" -f Vgriffin_ec_tb.mk -j "${BENCH_THREADS:-2}" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
    >> "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "bench: build failed"; exit 1; }

  # Date the binary from the start of the build, so that a source edited meanwhile makes it stale.
  touch -r "$out/build.stamp" "$binary"
fi
flock -u 9

# run and keep the log
echo "bench: running +test=$test_name into $log"
start=$(date +%s.%N)
set +e
"$binary" "+test=$test_name" "$@" "+period_ns=$period_ns" 2>&1 | tee "$log" | grep --line-buffered -E '^(bench|FIGURE|BENCH)'
status=${PIPESTATUS[0]}
set -e
end=$(date +%s.%N)
printf 'bench: %s took %.1f s\n' "$test_name" "$(echo "$end - $start" | bc)"

# Pass only on a clean exit whose last line, before the simulator's closing report, is BENCH PASS.
last=$(grep -v -E '^- ' "$log" | tail -n 1 | tr -d '\r')
if (( status != 0 )) || [[ $last != "BENCH PASS" ]] || grep -q 'BENCH FAIL' "$log"; then
  echo "bench: $test_name FAILED"
  exit 1
fi
echo "bench: $test_name passed"
