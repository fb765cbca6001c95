#!/usr/bin/env python3
# ============================================================================
# pin_order.py : signal pin order of a routed level
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

UNITS    = re.compile(r"^UNITS DISTANCE MICRONS (\d+)\s*;")
DIE      = re.compile(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LAYER    = re.compile(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LOCATION = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
EDGES    = ("W", "N", "E", "S")

misses = []


def miss(text):
    print(f"MISS  {text}")
    misses.append(text)


# A pin shape is given relative to its location, in the pin's orientation.
def place(box, x, y, orientation):
    xl, yl, xh, yh = box
    turned = {
        "N":  (xl, yl, xh, yh),
        "S":  (-xh, -yh, -xl, -yl),
        "W":  (-yh, xl, -yl, xh),
        "E":  (yl, -xh, yh, -xl),
        "FN": (-xh, yl, -xl, yh),
        "FS": (xl, -yh, xh, -yl),
        "FW": (yl, xl, yh, xh),
        "FE": (-yh, -xh, -yl, -xl),
    }[orientation]
    return (turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y)


def read_pins(path):
    units = None
    die = None
    pins = []
    pin = None
    in_pins = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not in_pins:
                if match := UNITS.match(text):
                    units = int(match.group(1))
                elif match := DIE.match(text):
                    die = tuple(int(value) for value in match.groups())
                elif text.startswith("PINS "):
                    in_pins = True
                continue
            if text.startswith("END PINS"):
                break
            if text.startswith("- "):
                fields = text.split()
                pin = {"name": fields[1], "direction": "", "use": "SIGNAL", "shapes": [], "location": None}
                pins.append(pin)
            if pin is None:
                continue
            if match := re.search(r"\+\s*DIRECTION\s+(\w+)", text):
                pin["direction"] = match.group(1).lower()
            if match := re.search(r"\+\s*USE\s+(\w+)", text):
                pin["use"] = match.group(1)
            if match := LAYER.search(text):
                pin["shapes"].append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
            if match := LOCATION.search(text):
                pin["location"] = (int(match.group(1)), int(match.group(2)), match.group(3))
    if units is None or die is None or not in_pins:
        sys.exit(f"MISS  {path} has no UNITS, DIEAREA or PINS section")
    return units, die, pins


# The edge that the shape touches, and its centre along that edge
def edge_of(box, die):
    xl, yl, xh, yh = box
    die_xl, die_yl, die_xh, die_yh = die
    centre_x = (xl + xh) / 2 - die_xl
    centre_y = (yl + yh) / 2 - die_yl
    if xl <= die_xl:
        return "W", centre_y
    if xh >= die_xh:
        return "E", centre_y
    if yh >= die_yh:
        return "N", centre_x
    if yl <= die_yl:
        return "S", centre_x
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Signal pin order of a routed level, from its DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--out", required=True, help="CSV file to write")
    arguments = parser.parse_args()

    def_file = Path(arguments.def_file)
    if not def_file.is_file():
        sys.exit(f"MISS  {def_file} is missing")
    units, die, pins = read_pins(def_file)

    # Supply pins are straps over the whole level and belong to no edge.
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None or not pin["shapes"]:
            miss(f"pin {pin['name']} is not placed")
            continue
        x, y, orientation = pin["location"]
        for layer, box in pin["shapes"]:
            edge, offset = edge_of(place(box, x, y, orientation), die)
            if edge is None:
                miss(f"pin {pin['name']} on {layer} touches no edge")
                continue
            rows.append({"name": pin["name"], "direction": pin["direction"], "edge": edge,
                         "layer": layer, "offset": offset / units})

    # Along an edge, west to east on the north and south edges and south to
    # north on the west and east edges. Pins that share an offset on two
    # layers keep the lower layer first.
    order = []
    for edge in EDGES:
        on_edge = sorted((row for row in rows if row["edge"] == edge),
                         key=lambda row: (row["offset"], row["layer"], row["name"]))
        for number, row in enumerate(on_edge, start=1):
            row["order"] = number
            order.append(row)

    output = Path(arguments.out)
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(output, "w") as stream:
        stream.write(f"# Generated by scripts/pin_order.py from {def_file}. Offsets in um from the "
                     "south-west corner; order runs south to north on W and E, west to east on N and S.\n")
        stream.write("pin,direction,edge,order,layer,offset_um\n")
        for row in order:
            stream.write(f"{row['name']},{row['direction']},{row['edge']},{row['order']},"
                         f"{row['layer']},{row['offset']:.3f}\n")

    counts = ", ".join(f"{edge} {sum(1 for row in order if row['edge'] == edge)}" for edge in EDGES)
    print(f"pin order: {len(order)} signal pins of {def_file} ({counts}) written to {output}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
