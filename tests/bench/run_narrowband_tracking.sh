#!/usr/bin/env bash
# Tracking through a narrowband reference

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# This run takes about 2.4 million core cycles, too long for the sign-off bench list.
exec tests/bench/run.sh narrowband_tracking "$@"
