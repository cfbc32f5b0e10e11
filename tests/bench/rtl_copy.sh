#!/usr/bin/env bash
# Copy of the RTL at another correlator count

set -euo pipefail

usage="usage: tests/bench/rtl_copy.sh COUNT FOLDER"
count=${1:?$usage}
copy=${2:?$usage}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p "$copy/rtl"

# Copy with the original times and touch the package only when it changes, so that a repeated run reuses
# the build.
cp -rp rtl/. "$copy/rtl/"
sed -E "s/(localparam int NUM_CORRELATORS = )[0-9]+;/\1$count;/" rtl/pkg/ec_pkg.sv > "$copy/ec_pkg.sv"
if ! grep -q "NUM_CORRELATORS = $count;" "$copy/ec_pkg.sv"; then
  echo "rtl copy: could not set NUM_CORRELATORS in the copy"
  exit 1
fi
if [[ -f $copy/package.sv ]] && cmp -s "$copy/ec_pkg.sv" "$copy/package.sv"; then
  cp -p "$copy/package.sv" "$copy/rtl/pkg/ec_pkg.sv"
else
  cp "$copy/ec_pkg.sv" "$copy/package.sv"
  cp -p "$copy/package.sv" "$copy/rtl/pkg/ec_pkg.sv"
fi

# list the copy in place of rtl/
sed -E "s#^rtl/#$copy/rtl/#" tb/files.f > "$copy/files.f"
echo "rtl copy: NUM_CORRELATORS = $count in $copy"
