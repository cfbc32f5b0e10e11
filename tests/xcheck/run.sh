#!/bin/bash
# Four-state reset check of the top RTL

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${XCHECK_DIR:-build/checks/xcheck}
seed=${XCHECK_SEED:-1}
timeout=${XCHECK_TIMEOUT:-900}
mkdir -p "$work"

# Take the design files of the testbench's list, or one replacement design given as the argument.
list=$work/files.f
if [ $# -ge 1 ]; then
  if [ ! -f "$1" ]; then
    echo "xcheck: FAIL, no design file $1"
    echo "0 passed, 1 failed"
    exit 2
  fi
  echo "$1" > "$list"
else
  if [ ! -f tb/files.f ]; then
    echo "xcheck: FAIL, tb/files.f is missing"
    echo "0 passed, 1 failed"
    exit 2
  fi
  grep -E '^(rtl|sim)/' tb/files.f > "$list"
fi
echo tests/xcheck/xcheck_tb.sv >> "$list"
echo "xcheck: simulating $(($(wc -l < "$list") - 1)) design files, seed $seed, log in $work/run.log"

# run the simulator
start=$(date +%s)
timeout "$timeout" tools/run_xcheck.sh "$list" "$seed" > "$work/run.log" 2>&1
status=$?
grep -E '^xcheck:|^[0-9]+ passed, [0-9]+ failed' "$work/run.log"
echo "xcheck: simulator exit $status after $(( $(date +%s) - start )) s"

# judge the run by its exit code, its four check lines and its summary
checks=$(grep -cE '^xcheck: (fe_res_valid|cfg_in_ready|cfg_out_valid|configuration read) (passed|FAILED)' "$work/run.log")
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -1)
if [ "$status" -eq 0 ] && [ "$checks" -eq 4 ] && [ "$summary" = "4 passed, 0 failed" ]; then
  exit 0
fi
if [ "$status" -eq 124 ]; then
  echo "xcheck: FAIL, the simulation timed out after $timeout s"
elif [ "$checks" -ne 4 ] || [ -z "$summary" ]; then
  echo "xcheck: FAIL, the run printed $checks of 4 check lines (see $work/run.log)"
  tail -5 "$work/run.log"
fi
[ -n "$summary" ] || echo "0 passed, 1 failed"
exit 1
