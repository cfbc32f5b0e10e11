#!/usr/bin/env bash
# Two acquisitions in a row, the second with a much stronger echo

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Four passes take about 560,000 core cycles, which the sign-off bench list has no room for.
exec tests/bench/run.sh reacquire "${1:-build/bench/reacquire.log}"
