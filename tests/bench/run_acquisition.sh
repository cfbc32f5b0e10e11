#!/usr/bin/env bash
# Worst-case acquisition at four correlators and at the design's own count

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${BENCH_DIR:-build/bench}
copy=$out/correlators_4
correlators=$(sed -n -E 's/.*localparam int NUM_CORRELATORS = ([0-9]+);.*/\1/p' rtl/pkg/ec_pkg.sv)
if [[ -z $correlators ]]; then
  echo "acquisition: no NUM_CORRELATORS in rtl/pkg/ec_pkg.sv"
  exit 1
fi

# Remove the last logs first, so that a build that fails leaves no old figures to pass on.
rm -f "$copy/acquisition.log" "$out/acquisition.log"

# The requirement's bound is stated for four correlators, so a copy of the RTL at four is always run.
tests/bench/rtl_copy.sh 4 "$copy"
logs=("$copy/acquisition.log")
echo "acquisition: N = 4 on the copy, log $copy/acquisition.log"
BENCH_FILES="$copy/files.f" BENCH_DIR="$copy" tests/bench/run.sh acquisition "$copy/acquisition.log" 2>&1 \
  | sed -u 's/^/N = 4: /' &
jobs_started=1

# Run the design's own count beside it.
if (( correlators != 4 )); then
  logs+=("$out/acquisition.log")
  echo "acquisition: N = $correlators on rtl/, log $out/acquisition.log"
  BENCH_DIR="$out" tests/bench/run.sh acquisition "$out/acquisition.log" 2>&1 | sed -u "s/^/N = $correlators: /" &
  jobs_started=2
fi
wait

# The check reads both logs whatever the runs' exit codes, and fails on a run without BENCH PASS.
echo "acquisition: checking $jobs_started runs"
exec "${PYTHON:-python3}" scripts/check_acquisition.py "${logs[@]}"
