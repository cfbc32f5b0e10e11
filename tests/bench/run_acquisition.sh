#!/usr/bin/env bash
# Worst-case acquisition run

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
log=${1:-build/bench/acquisition.log}
limit=2300000

# run the bench's acquisition test
if ! tests/bench/run.sh acquisition "$log"; then
  echo "acquisition: the bench run failed"
  exit 1
fi

# hold the measured count to the limit
cycles=$(sed -n -E 's/^FIGURE acquisition_cycles ([0-9]+)$/\1/p' "$log" | tail -n 1)
if [[ -z $cycles ]]; then
  echo "acquisition: no FIGURE acquisition_cycles line in $log"
  exit 1
fi
echo "FIGURE acquisition_cycles $cycles"
if (( cycles > limit )); then
  echo "acquisition: $cycles cycles exceed the limit of $limit"
  exit 1
fi
echo "acquisition: $cycles cycles, within $limit"
