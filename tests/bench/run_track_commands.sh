#!/usr/bin/env bash
# Tracking beside a load, a pass and a sixteen-tap acquisition

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${BENCH_DIR:-build/bench}
log=$out/track_commands.log

# Sixteen passes take about 4.4 million core cycles at two correlators, which the sign-off bench list has no room for.
# Remove the last log first, so that a build that fails leaves no old figures to pass on.
rm -f "$log"
status=0
tests/bench/run.sh track_commands "$log" || status=$?

# The check reads the log whatever the run's exit code, and fails on a run without BENCH PASS.
echo "track commands: checking $log"
"${PYTHON:-python3}" scripts/check_intervals.py "$log" || status=1
exit $status
