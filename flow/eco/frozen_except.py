#!/usr/bin/env python3
# ============================================================================
# frozen_except.py : sign-off frozen table of an ECO with its moved cells
# ============================================================================

import argparse
import re
import sys

PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(?:R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(?:DECAP|FILLER|TAPCELL)")


def components(path):
    cells = {}
    inside = False
    units = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                match = PLACED.match(line)
                if not match:
                    sys.exit(f"frozen_except: {path}: unplaced or unread component: {line.strip()}")
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
    if units is None or not cells:
        sys.exit(f"frozen_except: {path}: no units or no components")
    return cells, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--keep", required=True)
    parser.add_argument("--except-patterns", default="")
    parser.add_argument("--reason", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start, units = components(args.start)
    final, _ = components(args.final)

    # Standard cells that the ECO removed or moved, fill and taps left out
    # as sign-off leaves them out. A macro never joins the list, so a moved
    # macro fails the check. Names keep their escapes, in literal strings.
    removed = []
    moved = []
    largest = 0.0
    for name, (master, x, y, orient) in start.items():
        if not STANDARD_CELL.search(master) or PHYSICAL_ONLY.match(master):
            continue
        if name not in final:
            removed.append(name)
        elif final[name][1:] != (x, y, orient):
            moved.append(name)
            distance = (abs(final[name][1] - x) + abs(final[name][2] - y)) / units
            largest = max(largest, distance)

    patterns = [pattern for pattern in args.except_patterns.split(",") if pattern]
    names = patterns + sorted(removed) + sorted(moved)
    keep = ", ".join(f'"{item}"' for item in args.keep.split(","))
    reason = args.reason.format(removed=len(removed), moved=len(moved), largest=f"{largest:.2f}")

    with open(args.out, "w") as out:
        out.write("# " + "=" * 76 + "\n")
        out.write(f"# {args.out.split('/')[-1]} : frozen layout of the ECO, generated\n")
        out.write("# " + "=" * 76 + "\n\n")
        out.write("# Written by flow/eco/frozen_except.py from the start and routed DEF,\n")
        out.write("# not edited by hand (make frozen-except-eco).\n")
        out.write("[frozen]\n")
        out.write(f'start  = "{args.start}"\n')
        out.write(f"keep   = [{keep}]\n")
        out.write("except = [\n")
        for name in names:
            out.write(f"  '{name}',\n")
        out.write("]\n")
        out.write(f'reason = "{reason}"\n')
    print(f"frozen_except: {len(removed)} removed and {len(moved)} moved standard cells, "
          f"largest move {largest:.2f} um, written to {args.out}")


if __name__ == "__main__":
    main()
