#!/bin/sh
# Cell count and SLVT share of a synthesized level

report=$1
limit=${SLVT_LIMIT_PERCENT:-32}
if [ ! -s "$report" ]; then
  echo "FAIL: no cell report at $report"
  exit 1
fi

# count standard cells by flavor
awk -v limit="$limit" '
  $3 ~ /_ASAP7_75t_(R|L|SL|SRAM)$/ {
    cells += $1
    if ($3 ~ /_SL$/) slvt += $1
    if ($3 ~ /^(DFF|SDF|ASYNC)/) flops += $1
    area += $2
  }
  $3 ~ /^fakeram/ { macros += $1; count[$3] += $1 }
  END {
    if (cells == 0) { print "FAIL: no standard cells in the report"; exit 1 }
    share = 100.0 * slvt / cells
    printf "cells %d\nflops %d\nmacros %d\nstd_cell_area_um2 %.1f\nslvt_cells %d\nslvt_percent %.1f\n", cells, flops, macros, area, slvt, share
    for (name in count) printf "macro %s %d\n", name, count[name]
    if (share > limit) { printf "FAIL: SLVT share %.1f%% is over %d%%\n", share, limit; exit 1 }
  }' "$report"
