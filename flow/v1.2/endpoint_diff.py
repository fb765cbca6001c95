#!/usr/bin/env python3
# ============================================================================
# endpoint_diff.py : the patched slice's endpoints against the ECO netlist
# ============================================================================

"""Compares, by simulation, every register data pin and macro input pin of
the patched netlist with the same pin of the ECO netlist (the 1.2 RTL
synthesized with the slice's module ports kept), from shared random values
of registers, macro outputs and input ports (three sets, with half, one in
eight and seven in eight of the bits set). Registers are paired by name.

It is a quick screen before the equivalence check, which is the proof: a
pin that differs here is a fault of the patch (a load moved that should
have kept the old signal, or one left behind), and the check fails with
the pins listed. Equal values here prove nothing.

usage: endpoint_diff.py --eco ECO.v --patched PATCHED.v --liberty LIB.. --out REPORT.txt
"""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import eco_match  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from redrive_nets import shared_values  # noqa: E402


def endpoints(design):
    """{INSTANCE/PIN: net} of register data pins and macro inputs."""
    found = {}
    for name, (master, kind, pins) in design.instances.items():
        if kind == "register" and "D" in pins:
            found[re.sub(r"\$_[A-Z0-9_]+$", "", name) + "/D"] = pins["D"]
        elif kind == "macro":
            for pin, net in pins.items():
                if pin != "clk" and not pin.startswith("rd_out") and not eco_match.is_macro_output(master, pin):
                    found[f"{name}/{pin}"] = net
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    random.seed(1)

    functions = eco_match.read_functions(arguments.liberty)
    eco = eco_match.Design(arguments.eco, functions, eco_match.masters_of_kind)
    patched = eco_match.Design(arguments.patched, functions, eco_match.masters_of_kind)
    width, values = shared_values([eco, patched])
    eco_values = eco_match.simulate(eco, values, width)
    patched_values = eco_match.simulate(patched, values, width)
    eco_pins, patched_pins = endpoints(eco), endpoints(patched)

    compared, differ, missing = 0, [], []
    for pin in sorted(eco_pins):
        if pin not in patched_pins:
            missing.append(pin)
            continue
        left, right = eco_values.get(eco_pins[pin]), patched_values.get(patched_pins[pin])
        if left is None or right is None:
            missing.append(pin)
            continue
        compared += 1
        if left != right:
            differ.append(pin)
    with open(arguments.out, "w") as out:
        out.write(f"# endpoint_diff.py: {compared} endpoints compared on {width} random values, "
                  f"{len(differ)} differ, {len(missing)} without a value on one side\n")
        for pin in differ:
            out.write(f"differ  {pin}\n")
        for pin in missing:
            out.write(f"missing {pin}\n")
    print(f"endpoint_diff: {compared} endpoints compared on {width} random values, {len(differ)} differ, "
          f"{len(missing)} without a value on one side")
    for pin in differ[:20]:
        print(f"endpoint_diff: differs: {pin}")
    if differ or compared == 0:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
