#!/usr/bin/env python3
# ============================================================================
# ir_total.py : static IR drop of the slice and the top together
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

LIMIT_PCT = 3.0
FIGURE    = "ir_drop_pct"

misses = []


def miss(text):
    print(f"MISS  {text}")
    misses.append(text)


# The level's figure is its worst rail, so the sum bounds every rail's
# total from above.
def level_drop(name, path):
    report = Path(path)
    if not report.is_file():
        miss(f"{name}: sign-off report {path} is missing")
        return None
    try:
        figures = json.loads(report.read_text()).get("figures", {})
    except (json.JSONDecodeError, AttributeError) as error:
        miss(f"{name}: {path} could not be read ({error})")
        return None
    value = figures.get(FIGURE)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        miss(f"{name}: {path} has no figure {FIGURE}")
        return None
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="the slice's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--report", help="file that gets the table too")
    arguments = parser.parse_args()

    drops = {"l2p_slice": level_drop("l2p_slice", arguments.slice),
             "l2p_top":   level_drop("l2p_top", arguments.top)}
    lines = [f"{'Level':<12} {'Drop %':>8}"]
    for name, drop in drops.items():
        lines.append(f"{name:<12} {'missing' if drop is None else f'{drop:.3f}':>8}")
    if None not in drops.values():
        total = sum(drops.values())
        lines.append(f"{'total':<12} {total:>8.3f}")
        lines.append(f"{'limit':<12} {LIMIT_PCT:>8.3f}")
        if total > LIMIT_PCT:
            miss(f"static drop of slice and top is {total:.3f} %, above {LIMIT_PCT} % per rail")
    print("\n".join(lines))
    if arguments.report:
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    if misses:
        print(f"ir total: FAIL, {len(misses)} misses")
        return 1
    print("ir total: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
