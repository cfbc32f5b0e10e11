#!/usr/bin/env bash
# Lane taps at power-up and after core resets

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
log=${1:-${BENCH_DIR:-build/bench}/bank_reset.log}
shift $(( $# >= 1 ? 1 : 0 ))

# Start every register without a reset at a random value from a fixed seed, so that the power-up check can see a
# register that only the reset clears. The sign-off list starts them at zero, where such a register reads 0 anyway.
exec tests/bench/run.sh bank_reset "$log" +verilator+rand+reset+2 +verilator+seed+7 "$@"
