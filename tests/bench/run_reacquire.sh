#!/usr/bin/env bash
# Two acquisitions in a row, the second with a much stronger echo

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Five passes take about 1.4 million core cycles at two correlators, which the sign-off bench list has no room for.
exec tests/bench/run.sh reacquire "$@"
