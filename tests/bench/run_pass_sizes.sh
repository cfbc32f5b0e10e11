#!/usr/bin/env bash
# Correlation pass at two correlator counts

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
counts=${*:-2 6}
failed=0

for count in $counts; do
  copy=build/bench/correlators_$count
  echo "pass sizes: building a copy of the RTL with NUM_CORRELATORS = $count in $copy"
  mkdir -p "$copy/rtl"

  # Copy with the original times and touch the package only when it changes, so that a repeated run reuses
  # the build.
  cp -rp rtl/. "$copy/rtl/"
  sed -E "s/(localparam int NUM_CORRELATORS = )[0-9]+;/\1$count;/" rtl/pkg/ec_pkg.sv > "$copy/ec_pkg.sv"
  if ! grep -q "NUM_CORRELATORS = $count;" "$copy/ec_pkg.sv"; then
    echo "pass sizes: could not set NUM_CORRELATORS in the copy"
    exit 1
  fi
  if [[ -f $copy/package.sv ]] && cmp -s "$copy/ec_pkg.sv" "$copy/package.sv"; then
    cp -p "$copy/package.sv" "$copy/rtl/pkg/ec_pkg.sv"
  else
    cp "$copy/ec_pkg.sv" "$copy/package.sv"
    cp -p "$copy/package.sv" "$copy/rtl/pkg/ec_pkg.sv"
  fi
  sed -E "s#^rtl/#$copy/rtl/#" tb/files.f > "$copy/files.f"

  # run the correlation test on the copy
  if BENCH_FILES="$copy/files.f" BENCH_DIR="$copy" tests/bench/run.sh correlation "$copy/correlation.log"; then
    grep -E '^FIGURE' "$copy/correlation.log" | sed "s/^/N = $count: /"
  else
    echo "pass sizes: the correlation run failed at N = $count"
    failed=1
  fi
done

exit $failed
