#!/usr/bin/env bash
# Correlation pass at other correlator counts

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
counts=${*:-4 6}
out=${BENCH_DIR:-build/bench}
failed=0

for count in $counts; do
  copy=$out/correlators_$count
  echo "pass sizes: building a copy of the RTL with NUM_CORRELATORS = $count in $copy"
  tests/bench/rtl_copy.sh "$count" "$copy"

  # run the correlation test on the copy
  if BENCH_FILES="$copy/files.f" BENCH_DIR="$copy" tests/bench/run.sh correlation "$copy/correlation.log"; then
    grep -E '^FIGURE' "$copy/correlation.log" | sed "s/^/N = $count: /"
  else
    echo "pass sizes: the correlation run failed at N = $count"
    failed=1
  fi
done

exit $failed
