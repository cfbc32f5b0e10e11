#!/usr/bin/env bash
# Estimator status bits that must hold through tracking updates and a pass

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# The STATUS reads and two passes take about 2.2 million core cycles at two correlators, too long for the sign-off
# bench list.
exec tests/bench/run.sh status_hold "$@"
