#!/usr/bin/env bash
# Tracking beside a load, a pass and a sixteen-tap acquisition

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${BENCH_DIR:-build/bench}
log=$out/track_commands.log

# Sixteen passes take about 4.4 million core cycles at two correlators, which the sign-off bench list has no room for.
# The check reads the log whatever the run's exit code, and fails on a run without BENCH PASS.
set +e
tests/bench/run.sh track_commands "$log"
set -e
echo "track commands: checking $log"
exec "${PYTHON:-python3}" scripts/check_intervals.py "$log"
