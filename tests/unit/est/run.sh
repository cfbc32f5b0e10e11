#!/bin/sh
# Estimator unit tests
set -e
cd "$(dirname "$0")/../../.."
correlators=${1:-$(sed -n 's/.*NUM_CORRELATORS = \([0-9]*\);.*/\1/p' rtl/pkg/ec_pkg.sv)}
build=${UNIT_DIR:-build}/est/unit/n$correlators
mkdir -p "$build"

# Build other correlator counts against a copy of the package.
sed "s/NUM_CORRELATORS = [0-9]*;/NUM_CORRELATORS = $correlators;/" rtl/pkg/ec_pkg.sv > "$build/ec_pkg.sv"

common="sim/fakeram_256x64.sv sim/fakeram_32x46.sv sim/ICGx1_ASAP7_75t_R.sv $build/ec_pkg.sv rtl/common/ec_sram_256x64.sv rtl/common/ec_sram_32x46.sv rtl/common/ec_clock_gate.sv"
datapath="rtl/est/ec_est_cmul.sv rtl/est/ec_est_shift.sv rtl/est/ec_est_recip.sv rtl/est/ec_est_matrix.sv"
partition="rtl/est/ec_est_square.sv rtl/est/ec_est_link_rx.sv rtl/est/ec_est_peak.sv rtl/est/ec_est_regs.sv rtl/est/ec_est_control.sv rtl/est/ec_estimator.sv"

# check the forgetting rule in the model
echo "running test_forgetting"
python3 tests/unit/est/test_forgetting.py || { echo "test_forgetting failed"; exit 1; }

# build and run each bench
for bench in tb_est_matrix tb_est_partition; do
  echo "building $bench for $correlators correlators"
  files="$common $datapath"
  if [ "$bench" = tb_est_partition ]; then
    files="$files $partition"
  fi
  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module $bench \
    -Itests/unit/est --Mdir "$build/$bench" -j 3 $files tests/unit/est/$bench.sv > "$build/$bench.build.log" 2>&1 \
    || { tail -20 "$build/$bench.build.log"; echo "$bench did not build"; exit 1; }
  echo "running $bench"
  "$build/$bench/V$bench" > "$build/$bench.log" 2>&1 || true
  cat "$build/$bench.log"
  if grep -q -e "BENCH FAIL" -e "%Error" "$build/$bench.log" || ! grep -q "BENCH PASS" "$build/$bench.log"; then
    echo "$bench failed"
    exit 1
  fi
done
echo "all estimator unit tests passed"
