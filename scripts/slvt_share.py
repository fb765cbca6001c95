#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of cells per level and flat
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 28.0
PHYSICAL  = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL      = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
MACRO     = re.compile(r"^(fakeram\w*|l2p_slice)$")
INSTANCE  = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
STATEMENT = re.compile(r"^\s*(module|endmodule|input|output|inout|wire|assign)\b")

misses = []


def miss(text):
    print(f"MISS  {text}")
    misses.append(text)


# Every statement of the netlist is a declaration, an assignment or an
# instance, so anything else is taken as a netlist that was not understood.
def count_cells(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    slices = 0
    netlist = Path(path)
    if not netlist.is_file():
        miss(f"netlist {path} is missing")
        return None
    text = re.sub(r"(?m)//.*$", "", netlist.read_text())
    text = re.sub(r"\bendmodule\b", ";", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or STATEMENT.match(statement):
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            miss(f"{path}: unparsed statement: {' '.join(statement.split())[:80]}")
            return None
        master = instance.group(1)
        cell = CELL.match(master)
        if PHYSICAL.match(master):
            continue
        if cell:
            counts[cell.group(1)] += 1
        elif master == "l2p_slice":
            slices += 1
        elif not MACRO.match(master):
            miss(f"{path}: {master} is neither a kit cell nor a known macro")
            return None
    return counts, slices


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="slice netlist")
    parser.add_argument("--top", required=True, help="top netlist, with the slices as instances")
    parser.add_argument("--report", help="file that gets the table too")
    arguments = parser.parse_args()

    slice_result = count_cells(arguments.slice)
    top_result = count_cells(arguments.top)
    if slice_result is None or top_result is None:
        print("slvt share: FAIL, a netlist could not be read")
        return 1
    slice_counts, _ = slice_result
    top_counts, slices = top_result
    if slices == 0:
        miss(f"{arguments.top} holds no l2p_slice instance")
    flat_counts = {vt: top_counts[vt] + slices * slice_counts[vt] for vt in top_counts}

    rows = [("l2p_slice", slice_counts), ("l2p_top", top_counts), (f"flat ({slices} slices)", flat_counts)]
    lines = [f"{'Level':<18} {'Cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>8} {'Limit %':>8}"]
    for name, counts in rows:
        cells = sum(counts.values())
        if cells == 0:
            miss(f"{name} has no cells")
            continue
        share = 100.0 * counts["SL"] / cells
        lines.append(f"{name:<18} {cells:>8} {counts['L']:>8} {counts['R']:>8} {counts['SL']:>8} {share:>8.2f} {LIMIT_PCT:>8.1f}")
        if share > LIMIT_PCT:
            miss(f"{name}: SLVT is {share:.2f} % of {cells} cells, above {LIMIT_PCT} %")
    print("\n".join(lines))
    if arguments.report:
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    if misses:
        print(f"slvt share: FAIL, {len(misses)} misses")
        return 1
    print("slvt share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
