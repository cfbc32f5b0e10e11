#!/bin/sh
# Lane unit test: vectors, lint, build and run
set -e
cd "$(dirname "$0")/../../.."
correlators=${1:-$(sed -n 's/.*NUM_CORRELATORS = \([0-9]*\);.*/\1/p' rtl/pkg/ec_pkg.sv)}
[ $# -gt 0 ] && shift
out=${UNIT_DIR:-build}/lane/unit/n$correlators
mkdir -p "$out"

# Build other correlator counts against a copy of the package.
sed "s/NUM_CORRELATORS = [0-9]*;/NUM_CORRELATORS = $correlators;/" rtl/pkg/ec_pkg.sv > "$out/ec_pkg.sv"
sed "s#rtl/pkg/ec_pkg.sv#$out/ec_pkg.sv#" tests/unit/lane/files.f > "$out/files.f"

echo "generating vectors for $correlators correlators"
python3 tests/unit/lane/gen_vectors.py "$out/vectors" --correlators "$correlators"

echo "linting the lane"
verilator --lint-only -Wall tests/unit/lane/lint.vlt --top-module ec_lane -f "$out/files.f" \
  sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_256x32.sv sim/fakeram_256x64.sv sim/fakeram_256x128.sv

echo "building the testbench"
verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_ec_lane \
  -f "$out/files.f" -f tests/unit/lane/sim.f -Mdir "$out/obj" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

echo "running"
"$out/obj/Vtb_ec_lane" +vectors="$out/vectors" "$@"
