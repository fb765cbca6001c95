#!/usr/bin/env bash
# ============================================================================
# signoff_excerpt.sh : short excerpt of a whole sign-off run
# ============================================================================

# signoff_excerpt.sh LEVEL LOG HEADER OUT
# LOG is the run's console output, HEADER a file with the excerpt's opening
# lines. The excerpts in runs/signoff/ are written by this script.

set -euo pipefail

level=$1
log=$2
header=$3
out=$4
dir=build/signoff/$level

for file in "$log" "$header" "$dir/report.json"; do
  if [ ! -f "$file" ]; then
    echo "signoff_excerpt: $file is missing" >&2
    exit 1
  fi
done

{
  cat "$header"
  echo
  awk -v level="$level" '/^signoff [0-9.a-z]+: /{on=($3==level)} on' "$log" \
    | grep -E "^(PASS|FAIL|ERROR|N/A|SIGNOFF|figures:)|^        (note|error)"
  echo
  echo "Worst setup and hold path of each mode at SS and FF (timing/MODE/CORNER/setup.rpt and hold.rpt of this run, the least slack of each; slack, start -> end):"
  for mode in func shift; do
    for corner in SS FF; do
      for kind in setup hold; do
        awk -v tag="$mode $corner $kind" '
          /^Startpoint:/ { start = $2 }
          /^Endpoint:/   { end = $2 }
          /slack \(/     { if (least == "" || $1 < least) { least = $1; worst_start = start; worst_end = end } }
          END { if (least == "") print tag " NO PATH"; else printf "%s %.1f ps %s -> %s\n", tag, least * 1000, worst_start, worst_end }
        ' "$dir/timing/$mode/$corner/$kind.rpt"
      done
    done
  done
  echo
  echo "Worst drop of each rail, read from ir/VDD.voltage.csv and ir/VSS.voltage.csv of the run:"
  python3 - "$dir" <<'PYTHON'
import csv
import sys

folder = sys.argv[1]
for rail, reference in (("VDD", 0.7), ("VSS", 0.0)):
    rows = list(csv.DictReader(open(f"{folder}/ir/{rail}.voltage.csv")))
    worst = max(rows, key=lambda row: abs(float(row["Voltage"]) - reference))
    drop = abs(float(worst["Voltage"]) - reference)
    print(f"{rail}  {drop * 1000:.2f} mV ({drop / 0.7 * 100:.3f} %) at {worst['Instance']} "
          f"({float(worst['X location']):.3f}, {float(worst['Y location']):.3f})")
PYTHON
} > "$out"
