#!/usr/bin/env python3
# ============================================================================
# redrive_nets.py : routed nets that release 1.2 drives anew
# ============================================================================

"""Turns the list of redriven module pins into pairs of nets: a net of the
ECO netlist that carries the new signal, and the net of the routed slice
whose loads move to it.

Release 1.2 keeps the logic of every module of the slice and changes what
drives some of their input pins. Both the 1.2 and the 1.1 RTL are
synthesized with those modules' ports kept, and the 1.1 netlist's nets are
matched to the routed slice. Where the routed slice holds the pin's old
signal, its loads move to the pin's new net. Where synthesis folded the
pin into the gates behind it, the pin is followed into its module, in the
1.1 netlist, to the first nets that the routed slice holds, proved by the
match or, failing that, found by simulation of the routed netlist. The module is
synthesized alike in both netlists, so each such net has the same name in
the 1.2 netlist, where it carries the new signal. The loads of the routed
net move to that net.

A pair is refused when a routed pin net is also read outside the consumer
(those loads would move too), when the walk reaches a register or macro
before a routed net (that endpoint must be listed instead), and when no
net of the 1.2 netlist carries a followed net's new signal.

usage: redrive_nets.py --pins REDRIVE.txt --modules MODULES.v --flat FLAT.v
                       --old-modules MODULES.v --old-flat FLAT.v --old-match MATCH.txt
                       --routed ROUTED.v --liberty LIB.. [--new INSTANCE ..]
                       --out NETS.txt --endpoints REACHED.txt

REDRIVE.txt: CONSUMER/PIN PRODUCER/PIN then the reason, one a line.
NETS.txt:    redrive ECO_NET ROUTED_NET INVERTED LABEL, one a net.
--new names the instances of modules that the change adds, whose logic is
new and may read the old signals.
"""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import eco_match  # noqa: E402

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out", "H", "L"}


def pin_nets(body):
    pins = {}
    for pin, value in PIN.findall(body):
        value = value.strip()
        if value.startswith("{"):
            bits = [item.strip().lstrip("\\") for item in value.strip("{}").split(",")]
            for index, net in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = net
        elif value:
            pins[pin] = value.lstrip("\\")
    return pins


class Netlist:
    """A flat netlist: each cell's master and pins, and each net's loads."""

    def __init__(self, path):
        self.cells = {}
        self.loads = {}
        self.driver = {}
        for master, name, body in INSTANCE.findall(open(path).read()):
            if master in ("module", "input", "output", "wire"):
                continue
            name = name.lstrip("\\")
            pins = pin_nets(body)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in OUTPUT_PINS:
                    self.driver[net] = name
                else:
                    self.loads.setdefault(net, []).append(name)

    def is_logic(self, name):
        master = self.cells[name][0]
        return bool(re.search(r"_ASAP7_75t_", master)) and not re.match(r"(DFF|SDF|ICG|DHL|DLL)", master)

    def output(self, name):
        master, pins = self.cells[name]
        for pin, net in pins.items():
            if pin == "Y":
                return net
        return None


def escaped(net):
    """The net as the patch step reads it: escaped where Verilog needs it."""
    return net if re.fullmatch(r"[A-Za-z_]\w*", net) else "\\" + net


def bits_of(pins, pin):
    return sorted((key for key in pins if re.fullmatch(rf"{re.escape(pin)}(\[\d+\])?", key)),
                  key=lambda key: int(re.sub(r"\D", "", key) or 0))


def shared_values(designs):
    """Leaf values that all the designs share: three sets of random values,
    with half, one in eight and seven in eight of the bits set, side by side
    in one word, so that a signal that seldom changes (a free count above
    one, say) still parts from the nets that it does not equal."""
    part = eco_match.PATTERNS
    sets = [eco_match.biased_values(eco_match.leaf_keys(designs), part, bias) for bias in (0, 1, -1)]
    values = {key: sets[0][key] | sets[1][key] << part | sets[2][key] << 2 * part for key in sets[0]}
    return 3 * part, values


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--modules", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--old-modules", required=True)
    parser.add_argument("--old-flat", required=True)
    parser.add_argument("--old-match", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--new", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--endpoints", required=True)
    arguments = parser.parse_args()
    random.seed(1)
    sys.setrecursionlimit(100000)

    modules = open(arguments.modules).read()
    flat = Netlist(arguments.flat)
    old_flat = Netlist(arguments.old_flat)
    functions = eco_match.read_functions(arguments.liberty)
    new_design = eco_match.Design(arguments.flat, functions, eco_match.masters_of_kind)
    old_design = eco_match.Design(arguments.old_flat, functions, eco_match.masters_of_kind)
    routed_design = eco_match.Design(arguments.routed, functions, eco_match.masters_of_kind)
    width, values = shared_values([new_design, old_design, routed_design])
    mask = (1 << width) - 1
    new_signature = eco_match.simulate(new_design, values, width)
    old_signature = eco_match.simulate(old_design, values, width)
    routed_signature = eco_match.simulate(routed_design, values, width)
    routed_by_signature = {}
    for net, signature in routed_signature.items():
        if routed_design.driver.get(net, ("leaf",))[0] == "gate":
            routed_by_signature.setdefault(min(signature, signature ^ mask), []).append(net)
    by_signature = {}
    for net, signature in new_signature.items():
        if new_design.driver.get(net, ("leaf",))[0] == "gate":
            by_signature.setdefault(signature, []).append(net)

    def carrier_of(signature, consumer_instance, name):
        """The 1.2 net with the signature or its complement, and whether it
        is the complement. A rarely changing signal (a free count above one,
        say) shares its values with many nets, so the net of the same name
        comes first, then a net inside the consumer, where the followed net
        lies."""
        found = [(net, 0) for net in by_signature.get(signature, [])]
        found += [(net, 1) for net in by_signature.get(signature ^ mask, [])]
        same = [pair for pair in found if pair[0] == name]
        inside = [pair for pair in found if pair[0].startswith(consumer_instance + ".")]
        return (same or inside or found or [(None, 0)])[0], len(found)

    def substituted(net, pin_net, pin_signature):
        """The old net's signature with pin_net taking pin_signature."""
        memo = {pin_net: pin_signature}
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            kind, data = old_design.driver.get(top, ("leaf", None))
            if kind != "gate":
                memo[top] = old_signature.get(top, 0)
                stack.pop()
                continue
            missing = [fanin for fanin in data[2] if fanin is not None and fanin not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[top] = data[3](*[memo[fanin] if fanin is not None else 0 for fanin in data[2]]) & mask
            stack.pop()
        return memo[net]

    def is_repeater(net):
        kind, data = routed_design.driver.get(net, ("leaf", None))
        return kind == "gate" and eco_match.cell_family(data[0]) in ("BUF", "INV")

    more = {}
    routed = {}
    for line in open(arguments.old_match):
        words = line.split()
        if words and words[0] == "net":
            routed[words[1]] = (words[2], words[3])
    kept = set(re.findall(r"^[ \t]*l2p_\w+[ \t]+\\?(u_\w+)\s*\(", modules, re.M)) - set(arguments.new)

    pairs = {}
    simulated = set()
    endpoints = set()
    faults = []
    for line in open(arguments.pins):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        consumer, producer = words[0], words[1]
        consumer_instance, consumer_pin = consumer.rsplit("/", 1)
        producer_instance, producer_pin = producer.rsplit("/", 1)
        new_pins = eco_match.instance_pins(arguments.modules, consumer_instance)
        old_pins = eco_match.instance_pins(arguments.modules, producer_instance)
        before_pins = eco_match.instance_pins(arguments.old_modules, consumer_instance)
        new_bits = bits_of(new_pins, consumer_pin)
        old_bits = bits_of(old_pins, producer_pin)
        if not new_bits or len(new_bits) != len(old_bits):
            faults.append(f"{consumer} has {len(new_bits)} bits and {producer} {len(old_bits)}")
            continue
        found = 0
        for new_bit, old_bit in zip(new_bits, old_bits):
            new_net, old_net = new_pins[new_bit], old_pins[old_bit]
            if new_net == old_net:
                continue
            readers = [name for name in flat.loads.get(old_net, []) if name.split(".")[0] in kept]
            if readers:
                faults.append(f"{producer_instance}/{old_bit} is also read inside {readers[0]}")
                continue
            label = f"{consumer_instance}/{new_bit}"
            before = before_pins[new_bit]
            if before in routed:
                outside = [name for name in old_flat.loads.get(before, [])
                           if not name.startswith(consumer_instance + ".")]
                if outside:
                    faults.append(f"{label}: its 1.1 net {before} is also read by {outside[0]}")
                    continue
                pairs[before] = (new_net, *routed[before], label)
                found += 1
                continue
            pin_signature = new_signature.get(new_net)
            if pin_signature is None:
                faults.append(f"{label}: the new net {new_net} has no simulated value")
                continue
            queue, seen = [before], {before}
            while queue:
                net = queue.pop()
                for name in old_flat.loads.get(net, []):
                    if net == before and not name.startswith(consumer_instance + "."):
                        continue
                    if not old_flat.is_logic(name):
                        master, pins = old_flat.cells[name]
                        for pin, pin_net in pins.items():
                            if pin_net == net and pin not in ("CLK", "SE", "SI"):
                                key = re.sub(r"\$_[A-Z0-9_]+$", "", name)
                                bus = re.sub(r"\[\d+\]$", "", pin)
                                endpoints.add(f"{key}*/{bus}")
                        continue
                    out = old_flat.output(name)
                    if out is None or out in seen:
                        continue
                    seen.add(out)
                    carrier = None
                    if out not in routed and out in old_signature:
                        # A net of the routed slice with the same simulated
                        # values, where no proof was found
                        # values, where no proof was found. Repeaters of one
                        # are left out; where the routed slice computes the
                        # signal more than once, every copy's loads move.
                        signature = old_signature[out]
                        copies = [(candidate, str(int(routed_signature[candidate] != signature)))
                                  for candidate in routed_by_signature.get(min(signature, signature ^ mask), [])
                                  if not is_repeater(candidate)]
                        if copies:
                            routed[out] = copies[0]
                            more[out] = copies[1:]
                            simulated.add(out)
                        if len(copies) > 1:
                            print(f"redrive_nets: {label} at {out}: {len(copies)} routed nets compute its values, "
                                  f"{' '.join(copy for copy, _ in copies)}")
                    if out in routed:
                        signature = substituted(out, before, pin_signature)
                        (carrier, flip), choices = carrier_of(signature, consumer_instance, out)
                        if choices > 1:
                            print(f"redrive_nets: {label} at {out}: {choices} nets of the 1.2 netlist "
                                  f"share its values, {carrier} taken")
                    if carrier is not None:
                        frozen, inverted = routed[out]
                        previous = pairs.get(out)
                        if previous is not None and previous[0] != carrier:
                            faults.append(f"{label}: {out} gets two new signals")
                            continue
                        how = "simulated" if out in simulated else "proved"
                        pairs[out] = (carrier, frozen, str(int(inverted) ^ flip), f"{label} at {out}, routed net {how}")
                        for copy, copy_inverted in more.get(out, []):
                            pairs[f"{out} {copy}"] = (carrier, copy, str(int(copy_inverted) ^ flip),
                                                      f"{label} at {out}, routed copy {how}")
                        found += 1 + len(more.get(out, []))
                    else:
                        queue.append(out)
        print(f"redrive_nets: {consumer} from {producer}: {found} routed nets redriven")

    for fault in faults:
        print(f"redrive_nets: {fault}", file=sys.stderr)
    if faults:
        return 1
    with open(arguments.out, "w") as out:
        out.write("# redrive ECO_NET ROUTED_NET INVERTED LABEL: the loads of the routed net move to the ECO net\n")
        for old, (new, frozen, inverted, label) in sorted(pairs.items()):
            out.write(f"redrive {escaped(new)} {frozen} {inverted} {label}\n")
    with open(arguments.endpoints, "w") as out:
        out.write("# endpoints that a redriven pin reaches before a net of the routed slice\n")
        for endpoint in sorted(endpoints):
            out.write(f"{endpoint}  reached from a redriven pin\n")
    print(f"redrive_nets: {len(pairs)} routed nets, {len(endpoints)} endpoints reached")
    return 0


if __name__ == "__main__":
    sys.exit(main())
