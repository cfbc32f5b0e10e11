#!/usr/bin/env bash
# Tracking with one reference muted

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# This run takes about 9.5 million core cycles, too long for the sign-off bench list.
exec tests/bench/run.sh muted_tracking "$@"
