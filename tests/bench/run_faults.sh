#!/usr/bin/env bash
# Bench runs on faulty copies of the RTL, each of which must fail

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${BENCH_DIR:-build/bench}/faults
selected=${*:-metal_revision support_clock lambda_factor tracking_idle core_resets_bits energy_valid}

# Copy the RTL as it is and list the copy in place of rtl/.
make_copy() {
  local copy=$out/$1
  mkdir -p "$copy/rtl" "$copy/saved"
  cp -rp rtl/. "$copy/rtl/"
  sed -E "s#^rtl/#$copy/rtl/#" tb/files.f > "$copy/files.f"
}

# Change one file of a copy by sed expressions. A change that is the same as last time keeps its file's time, so
# that a repeated run reuses the build.
change() {
  local name=$1 file=$2 copy=$out/$1 saved=$out/$1/saved/${2//\//_}
  shift 2
  sed "$@" "rtl/$file" > "$copy/changed.sv"
  if cmp -s "rtl/$file" "$copy/changed.sv"; then
    echo "faults: $name: the copy of rtl/$file is unchanged"
    return 1
  fi
  if ! cmp -s "$copy/changed.sv" "$saved"; then
    cp "$copy/changed.sv" "$saved"
  fi
  cp -p "$saved" "$copy/rtl/$file"
}

# Run one test on a copy; it must end in BENCH FAIL with a line that holds the expected words.
expect_failure() {
  local name=$1 test=$2 words=$3 copy=$out/$1
  BENCH_FILES="$copy/files.f" BENCH_DIR="$copy" tests/bench/run.sh "$test" "$copy/$test.log" > "$copy/run.txt" 2>&1
  local status=$?
  grep -E '^bench: .* took ' "$copy/run.txt" | sed "s/^bench: /faults: $name: /"
  if [[ $status -eq 0 ]]; then
    echo "faults: $name: $test PASSED on the faulty copy"
    return 1
  fi
  if ! grep -q '^BENCH FAIL' "$copy/$test.log" 2>/dev/null; then
    echo "faults: $name: $test gave no verdict (see $copy/run.txt)"
    tail -5 "$copy/run.txt"
    return 1
  fi
  if ! grep -E '^BENCH FAIL' "$copy/$test.log" | grep -q -- "$words"; then
    echo "faults: $name: $test failed, but no BENCH FAIL line holds '$words'"
    grep -m 3 '^BENCH FAIL' "$copy/$test.log"
    return 1
  fi
  echo "faults: $name: $test failed, as it must: $(grep -E '^BENCH FAIL' "$copy/$test.log" | grep -m 1 -- "$words")"
  grep -c '^BENCH FAIL' "$copy/$test.log" | sed "s/^/faults: $name: BENCH FAIL lines: /"
}

failed=0
for name in $selected; do
  echo "faults: $name"
  case $name in
    # The metal revision reads 1, as if the metal change were in the base revision.
    metal_revision)
      make_copy "$name" \
        && change "$name" top/ec_top_regs.sv -e "s/\(localparam logic \[7:0\] METAL_REVISION = \)8'h00;/\18'h01;/" \
        && expect_failure "$name" resets "register 005 reads" ;;

    # The clock gate of the first support macro is clocked from the inverted core clock, as the estimator's
    # mutant that the zero-delay bench once could not see. The wrapper takes a parameter for it in the copy.
    support_clock)
      make_copy "$name" \
        && change "$name" common/ec_sram_32x46.sv \
          -e "s/^module ec_sram_32x46 (/module ec_sram_32x46 #(parameter bit INVERT = 1'b0) (/" \
          -e "s/^\(    \.clk  *\)(clk),/\1(INVERT ? ~clk : clk),/" \
        && change "$name" est/ec_estimator.sv \
          -e "s/^    ec_sram_32x46 u_support (/    ec_sram_32x46 #(.INVERT(half == 0)) u_support (/" \
        && grep -q "(INVERT ? ~clk : clk)" "$out/$name/rtl/common/ec_sram_32x46.sv" \
        && expect_failure "$name" tracking "key reads" ;;
    # lambda^-1 is the first-order 1 + (1 - lambda), not the square of lambda^-1/2, as in release 1.3.
    lambda_factor)
      make_copy "$name" \
        && change "$name" est/ec_est_matrix.sv \
          -e "s/^\(      factor_full <= 18'h10000 + 18'({factor_half\[14:0\], 1'b0})\) + .*;/\1;/" \
        && expect_failure "$name" tone_band "a guard acted" ;;

    # The tracking bit falls only in S_IDLE, as in release 1.3, so a pass keeps it high.
    tracking_idle)
      make_copy "$name" \
        && change "$name" est/ec_est_control.sv \
          -e "s/^\(      if (track_set == '0 \&\& !updating\)) begin/\1 \&\& state == S_IDLE) begin/" \
        && expect_failure "$name" status_hold "tracking bit high in" ;;
    # CORE_RESETS reads 1 in bit 8, outside its count.
    core_resets_bits)
      make_copy "$name" \
        && change "$name" top/ec_top_regs.sv \
          -e "s/^\(        ADDR_CORE_RESETS: reg_rdata <= {\)24'd0\(, core_resets};\)/\124'd1\2/" \
        && expect_failure "$name" resets "CORE_RESETS reads" ;;

    # The regressor energy adds in the cycles between regressor words instead of at each word, so that every
    # reference but the last one judged falls below the floor and forgets nothing.
    energy_valid)
      make_copy "$name" \
        && change "$name" est/ec_est_control.sv \
          -e "s/^\(      end else if (\)energy_valid\[3\]\() begin\)/\1!(energy_valid[3])\2/" \
        && expect_failure "$name" track_change "the taps lie" ;;
    *)
      echo "faults: unknown fault $name"
      false ;;
  esac
  if [[ $? -ne 0 ]]; then
    echo "faults: $name FAILED"
    failed=$((failed + 1))
  fi
done

count=$(wc -w <<< "$selected")
echo "faults: $((count - failed)) of $count faulty copies failed as they must"
[[ $failed -eq 0 ]]
