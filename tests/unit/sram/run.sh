#!/bin/bash
# SRAM wrapper clock test, on the RTL and on two faulty copies of the clock gate wrapper

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
work=${SRAM_UNIT_DIR:-build/checks/sram_unit}
seed=${SRAM_UNIT_SEED:-1}
timeout=${SRAM_UNIT_TIMEOUT:-300}
rm -rf "$work"
mkdir -p "$work"

wrappers="rtl/common/ec_sram_256x32.sv rtl/common/ec_sram_256x64.sv rtl/common/ec_sram_256x128.sv rtl/common/ec_sram_32x46.sv"
models="sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_256x32.sv sim/fakeram_256x64.sv sim/fakeram_256x128.sv sim/fakeram_32x46.sv"
for file in $wrappers $models rtl/common/ec_clock_gate.sv; do
  if [ ! -f "$file" ]; then
    echo "sram: FAIL, $file is missing"
    exit 2
  fi
done

# Each faulty copy must fail: one clocks the gate from the inverted core clock (the change of a mutant that the
# zero-delay bench cannot see), one drops the gate's test enable.
mkdir -p "$work/inverted_clock" "$work/no_test_enable"
sed 's/\.CLK  *(clk)/.CLK  (~clk)/' rtl/common/ec_clock_gate.sv > "$work/inverted_clock/ec_clock_gate.sv"
sed "s/\.SE  *(scan_en)/.SE   (1'b0)/" rtl/common/ec_clock_gate.sv > "$work/no_test_enable/ec_clock_gate.sv"
for case in inverted_clock no_test_enable; do
  if cmp -s rtl/common/ec_clock_gate.sv "$work/$case/ec_clock_gate.sv"; then
    echo "sram: FAIL, the $case copy of the clock gate wrapper is unchanged"
    exit 2
  fi
done

# run one case and print its verdict as the test sees it: 0 passed, 1 failed, 2 could not judge
run_case() {
  local case=$1 gate=$2 list=$work/$1.f status
  { for file in $models $gate $wrappers; do echo "$file"; done; echo tests/unit/sram/tb_sram_clock.sv; } > "$list"
  timeout "$timeout" tools/run_sram_unit.sh "$list" "$seed" > "$work/$case.log" 2>&1
  status=$?
  grep -E '^sram: wrapper' "$work/$case.log" | sed "s/^sram: /sram: $case: /"
  if [ "$status" -eq 0 ] && grep -q '^sram: BENCH PASS' "$work/$case.log" \
     && [ "$(grep -c '^sram: wrapper [0-9]: [0-9]* macro clock edges' "$work/$case.log")" -eq 4 ]; then
    return 0
  fi
  if [ "$status" -ne 0 ] && grep -q 'BENCH FAIL' "$work/$case.log"; then
    return 1
  fi
  echo "sram: $case: the simulator exited $status without a verdict (see $work/$case.log)"
  tail -5 "$work/$case.log"
  return 2
}

failed=0
run_case rtl rtl/common/ec_clock_gate.sv
status=$?
if [ "$status" -eq 0 ]; then
  echo "sram: rtl passed"
else
  echo "sram: rtl FAILED"
  failed=$((failed + 1))
fi
for case in inverted_clock no_test_enable; do
  run_case "$case" "$work/$case/ec_clock_gate.sv"
  status=$?
  if [ "$status" -eq 1 ]; then
    echo "sram: $case failed, as it must"
  else
    echo "sram: $case FAILED to fail (verdict $status)"
    failed=$((failed + 1))
  fi
done
echo "$((3 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
