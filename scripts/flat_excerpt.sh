#!/usr/bin/env bash
# ============================================================================
# flat_excerpt.sh : short excerpt of the flat timing reports of one design
# ============================================================================

# flat_excerpt.sh DIR HEADER OUT
# DIR holds the reports of scripts/flat_timing.tcl (MODE_CORNER.rpt),
# HEADER a file with the excerpt's opening lines. For each mode and corner
# the excerpt keeps the summary of setup and hold and the skew of each
# slice's boundary paths. runs/signoff/flat_v11.txt is written by it.

set -euo pipefail

dir=$1
header=$2
out=$3

for file in "$header" "$dir"/{func,shift}_{slow,fast}.rpt; do
  if [ ! -f "$file" ]; then
    echo "flat_excerpt: $file is missing" >&2
    exit 1
  fi
done

{
  cat "$header"
  for mode in func shift; do
    for corner in slow fast; do
      report=$dir/${mode}_${corner}.rpt
      echo
      echo "== ${mode}_${corner}"
      sed -n '1,4p' "$report"
      echo
      awk '/^slice +paths/ { on = 1 } on && /^$/ { exit } on' "$report"
    done
  done
} > "$out.part"

if [ "$(grep -c '^u_slice[0-3] ' "$out.part")" -ne 16 ]; then
  echo "flat_excerpt: the skew tables of $dir are not complete" >&2
  rm -f "$out.part"
  exit 1
fi
mv "$out.part" "$out"
