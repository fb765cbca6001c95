#!/usr/bin/env python3
# ============================================================================
# lane_mux.py : a multiplexer in front of each redriven lane of a wide pin
# ============================================================================

"""Turns the redrives of a wide module pin, whose new value is a 2:1
multiplexer between the old value and a value of the new logic, into a
multiplexer in front of each routed net that carries a lane.

The redrive list (redrive_nets.py) gives, for each lane, the net of the
ECO netlist that carries the lane's new signal. Its cone reads the pin's
old value, which the routed slice no longer holds as a net of its own
(the held-UPDATE buffer's eight-way read of release 1.2's held_codeword,
folded into the resolve logic), so a copy of that cone rebuilds the read.
Where the pin's new value is  sel ? new : old  and the lane is a gate of
that value, the lane's new signal is  sel ? gate(new) : gate(old),  and
gate(old) is the routed lane. This script adds to the ECO netlist, for
each lane:

  eco_lane_old_N   the lane's gate with the old value, which the match
                   names as the routed lane, so the patch copies nothing
                   behind it
  eco_lane_new_N   the producer's multiplexer with eco_lane_old_N in place
                   of the old value

and points the lane's redrive at eco_lane_new_N. It needs the lane's gate
to equal the pin's value wherever the producer selects the new value,
which the simulation below checks on random values (three sets, with
half, one in eight and seven in eight of the bits set) and the equivalence
check of the patched netlist proves.

usage: lane_mux.py --flat FLAT.v --modules MODULES.v --match MATCH.txt
                   --redrive REDRIVE.txt --pin CONSUMER/PIN --new INSTANCE
                   --liberty LIB.. --out-netlist FLAT.v --out-match MATCH.txt
                   --out-redrive REDRIVE.txt
"""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import eco_match  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from redrive_nets import Netlist, escaped, shared_values  # noqa: E402

# The producer's multiplexer: Y = A1 & A2 & A3 | B1 & B2 with A2 = A3 the
# inverse of B2, so Y = B2 ? B1 : A1.
MUX_MASTER = re.compile(r"AO32x\w+_ASAP7_75t_\w+$")


def cell_text(master, name, pins):
    lines = [f"  {master} {name} ("]
    lines.append(",\n".join(f"    .{pin}({escaped(net)} )" if not re.fullmatch(r"[A-Za-z_]\w*", net)
                            else f"    .{pin}({net})" for pin, net in pins.items()))
    lines.append("  );")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--modules", required=True)
    parser.add_argument("--match", required=True)
    parser.add_argument("--redrive", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-match", required=True)
    parser.add_argument("--out-redrive", required=True)
    arguments = parser.parse_args()
    random.seed(1)

    flat = Netlist(arguments.flat)
    consumer, pin = arguments.pin.rsplit("/", 1)
    consumer_pins = eco_match.instance_pins(arguments.modules, consumer)
    faults = []
    cells = []
    nets = []
    extra_match = []
    lanes = {}
    redrive_lines = open(arguments.redrive).read().splitlines()
    for number, line in enumerate(redrive_lines):
        words = line.split()
        if not words or words[0] != "redrive":
            continue
        label = words[4]
        bit = re.fullmatch(rf"{re.escape(consumer)}/{re.escape(pin)}\[(\d+)\]", label)
        if not bit:
            continue
        bit = int(bit.group(1))
        carrier, routed, inverted = words[1].lstrip("\\"), words[2], words[3]
        gate = flat.driver.get(carrier)
        if gate is None or not flat.is_logic(gate):
            faults.append(f"{label}: the lane {carrier} has no logic driver")
            continue
        gate_master, gate_pins = flat.cells[gate]
        pin_net = consumer_pins.get(f"{pin}[{bit}]")
        producer = flat.driver.get(pin_net)
        if producer is None or not producer.startswith(arguments.new + "."):
            faults.append(f"{label}: {pin_net} is not driven by {arguments.new}")
            continue
        mux_master, mux_pins = flat.cells[producer]
        select_inverse = flat.driver.get(mux_pins.get("B2"))
        if (not MUX_MASTER.match(mux_master) or mux_pins.get("A2") != mux_pins.get("A3")
                or select_inverse is None or not flat.cells[select_inverse][0].startswith("INV")
                or flat.cells[select_inverse][1].get("A") != mux_pins["A2"]):
            faults.append(f"{label}: {producer} is not a 2:1 multiplexer of the old value")
            continue
        reading = [gate_pin for gate_pin, net in gate_pins.items() if net == pin_net]
        if len(reading) != 1:
            faults.append(f"{label}: the lane's gate {gate} reads {pin_net} on {len(reading)} pins")
            continue
        old_gate_pins = {gate_pin: (mux_pins["A1"] if gate_pin == reading[0] else net)
                         for gate_pin, net in gate_pins.items()}
        old_net, new_net = f"eco_lane_old_{bit}", f"eco_lane_new_{bit}"
        old_gate_pins["Y"] = old_net
        new_pins = {"Y": new_net, "A1": old_net, "A2": mux_pins["A2"], "A3": mux_pins["A3"],
                    "B1": mux_pins["B1"], "B2": mux_pins["B2"]}
        cells.append(cell_text(gate_master, f"eco_lane_gate_{bit}", old_gate_pins))
        cells.append(cell_text(mux_master, f"eco_lane_mux_{bit}", new_pins))
        nets += [old_net, new_net]
        extra_match.append(f"net {old_net} {routed} {inverted}")
        redrive_lines[number] = f"redrive {new_net} {routed} {inverted} {label} (multiplexer in front)"
        lanes[bit] = (carrier, new_net)

    if not lanes:
        faults.append(f"no redrive of {arguments.pin} in {arguments.redrive}")
    for fault in faults:
        print(f"lane_mux: {fault}", file=sys.stderr)
    if faults:
        return 1

    text = open(arguments.flat).read()
    end = text.rfind("endmodule")
    addition = "".join(f"  wire {net};\n" for net in nets) + "".join(cells)
    with open(arguments.out_netlist, "w") as out:
        out.write(text[:end] + addition + text[end:])
    with open(arguments.out_match, "w") as out:
        out.write(open(arguments.match).read())
        out.write("# lanes in front of which lane_mux.py puts a multiplexer: the routed lane\n")
        out.write("\n".join(extra_match) + "\n")
    with open(arguments.out_redrive, "w") as out:
        out.write("\n".join(redrive_lines) + "\n")

    # Each new lane must give the carrier's signal on random values
    functions = eco_match.read_functions(arguments.liberty)
    design = eco_match.Design(arguments.out_netlist, functions, eco_match.masters_of_kind)
    width, values = shared_values([design])
    signature = eco_match.simulate(design, values, width)
    differ = [bit for bit, (carrier, new_net) in sorted(lanes.items()) if signature[carrier] != signature[new_net]]
    if differ:
        print(f"lane_mux: lanes {differ} differ from their carriers in simulation", file=sys.stderr)
        return 1
    print(f"lane_mux: {len(lanes)} lanes of {arguments.pin} get a multiplexer in front; "
          f"each equals its carrier on {width} random values")
    return 0


if __name__ == "__main__":
    sys.exit(main())
