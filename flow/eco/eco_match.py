#!/usr/bin/env python3
# ============================================================================
# eco_match.py : signals of the ECO netlist found in the frozen layout
# ============================================================================

"""Finds, for each net of the ECO netlist, a net of the frozen layout that
carries the same signal or its complement, so that the ECO copies only
logic that is really new.

Both netlists are read as combinational logic between shared points:
ports, register outputs (registers matched by name), macro and clock gate
outputs. Random simulation proposes pairs of equal signals, and each pair
is proved by evaluating both cones over every value of their support,
counted from points already proved equal. A pair whose support is too
large stays unmatched, so every match written is exact.

With --reference, the signals that a description names by module pin are
also found: the pins' nets in a netlist that kept those modules are matched,
by simulation and, where the support is small enough, by proof, to a frozen
net or else to an ECO net.

With --macro-liberty, the cells of those views (a hardened partition, say)
are macros too, and their output pins are shared points.

usage: eco_match.py --frozen ROUTED.v --eco ECO.v --liberty LIB.. --out MATCH.txt
                    [--reference FLAT.v --reference-modules MODULES.v --signals DESCRIPTION]
                    [--macro-liberty LIB..]
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

PATTERNS = 2048
MOST_SUPPORT = 16
MOST_CONE = 400
TRIES = 4


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

def read_functions(paths):
    """{cell: {output pin: (input pins, function)}} for the logic cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?(\w+)", cell).group(1)
            inputs, outputs = [], {}
            for pin in re.split(r"\n\s*pin\s*\(", cell)[1:]:
                pin_name = re.match(r"\s*\"?(\w+)", pin).group(1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin)
                if direction and direction.group(1) == "input":
                    inputs.append(pin_name)
                elif function:
                    outputs[pin_name] = function.group(1)
            compiled = {}
            for pin, function in outputs.items():
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b1\b", "-1", expression)
                used = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
                if set(used) <= set(inputs):
                    compiled[pin] = (used, eval(f"lambda {', '.join(used)}: {expression}"))
            if compiled:
                cells[name] = compiled
    return cells


def read_macro_outputs(paths):
    """{cell: output pin names, buses by their base name} of macro views."""
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?(\w+)", cell).group(1)
            pins = set()
            for group in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)[^)]*\)\s*\{([^{}]*)", cell):
                if re.search(r"direction\s*:\s*\"?output", group.group(2)):
                    pins.add(group.group(1))
            outputs[name] = pins
    return outputs


MACRO_OUTPUTS = {}


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

class Design:
    """A flat netlist: each net's driver as (kind, data), and each gate's
    inputs."""

    def __init__(self, path, functions, masters_of_kind):
        text = open(path).read()
        self.driver = {}
        self.inputs = {}
        for direction, width, names in re.findall(r"^[ \t]*(input|output)[ \t]+(\[\d+:\d+\][ \t]+)?([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if direction != "input" or not name:
                    continue
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.driver[f"{name}[{bit}]"] = ("leaf", f"port:{name}[{bit}]")
                else:
                    self.driver[name] = ("leaf", f"port:{name}")
        self.instances = {}
        for master, name, body in re.findall(r"^[ \t]*(\w+)[ \t]+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", text, re.M | re.S):
            name = name.lstrip("\\")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
                value = value.strip()
                if value.startswith("{"):
                    bits = [item.strip().lstrip("\\") for item in value.strip("{}").split(",")]
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                elif value:
                    pins[pin] = value.lstrip("\\")
            kind = masters_of_kind(master)
            self.instances[name] = (master, kind, pins)
            if master.startswith("TIEHI") and "H" in pins:
                self.driver[pins["H"]] = ("leaf", "const:1")
            elif master.startswith("TIELO") and "L" in pins:
                self.driver[pins["L"]] = ("leaf", "const:0")
            elif kind == "register":
                key = re.sub(r"\$_[A-Z0-9_]+$", "", name)
                if "QN" in pins:
                    self.driver[pins["QN"]] = ("leaf", f"register:{key}")
            elif kind == "logic" and master in functions:
                for output, (used, function) in functions[master].items():
                    if output in pins:
                        self.driver[pins[output]] = ("gate", (master, output, [pins.get(pin) for pin in used], function))
            elif kind in ("macro", "clock_gate"):
                for pin, net in pins.items():
                    if re.match(r"(rd_out|GCLK)", pin) or is_macro_output(master, pin):
                        self.driver[net] = ("leaf", f"pin:{name}/{pin}")

    def fanins(self, net):
        kind, data = self.driver.get(net, ("leaf", f"undriven:{net}"))
        return data[2] if kind == "gate" else []


def cell_family(master):
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_(L|R|SL)$", "", master)


def masters_of_kind(master):
    if master.startswith(("DFFHQN", "SDFH")):
        return "register"
    if master.startswith("ICG"):
        return "clock_gate"
    if master.startswith("fakeram") or master in MACRO_OUTPUTS:
        return "macro"
    return "logic"


def is_macro_output(master, pin):
    return re.sub(r"\[\d+\]$", "", pin) in MACRO_OUTPUTS.get(master, ())


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(design, values, width):
    """Signature of every net, leaves taking the shared random values."""
    mask = (1 << width) - 1
    signature = {}

    def value(net):
        if net in signature:
            return signature[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in signature:
                stack.pop()
                continue
            kind, data = design.driver.get(top, ("leaf", f"undriven:{top}"))
            if kind == "leaf":
                if data not in values:
                    values[data] = random.getrandbits(width)
                signature[top] = values[data]
                stack.pop()
                continue
            missing = [net for net in data[2] if net is not None and net not in signature]
            if missing:
                stack.extend(missing)
                continue
            arguments = [signature[net] if net is not None else 0 for net in data[2]]
            signature[top] = data[3](*arguments) & mask
            stack.pop()
        return signature[net]

    for net in list(design.driver):
        value(net)
    return signature


# ----------------------------------------------------------------------------
# Proof of one pair
# ----------------------------------------------------------------------------

class Prover:
    """Proves two nets equal by evaluating both cones over every value of
    their support. The support is made of proved points. A point that only
    one cone reaches is opened and replaced by the points under its frozen
    net, since points that depend on one another would make equal cones
    look different."""

    def __init__(self, frozen, eco, frozen_points, eco_points):
        self.designs = {"frozen": frozen, "eco": eco}
        self.points = {"frozen": frozen_points, "eco": eco_points}

    def _collect(self, side, net, opened):
        found = set()
        seen = set()
        stack = [(side, net, True)]
        while stack:
            side, net, top = stack.pop()
            if (side, net, top) in seen:
                continue
            seen.add((side, net, top))
            if len(seen) > MOST_CONE:
                return None
            point = self.points[side].get(net)
            if point is not None and point[0].startswith("const:"):
                continue
            if point is not None and not top:
                if point[0] in opened:
                    stack.append(("frozen", point[0][4:], True))
                else:
                    found.add(point[0])
                continue
            kind, data = self.designs[side].driver.get(net, ("leaf", None))
            if kind == "leaf":
                if point is None:
                    return None
                found.add(point[0])
                continue
            stack.extend((side, fanin, False) for fanin in data[2] if fanin is not None)
        return found

    def _support(self, frozen_net, eco_net):
        opened = set()
        for _ in range(12):
            left = self._collect("frozen", frozen_net, opened)
            right = self._collect("eco", eco_net, opened)
            if left is None or right is None:
                return None, opened
            points = left | right
            if len(points) > 2 * MOST_SUPPORT:
                return None, opened
            more = {point for point in left ^ right if point.startswith("net:")}
            for point in points - more:
                if point.startswith("net:"):
                    under = self._collect("frozen", point[4:], opened)
                    if under is None or under & (points - {point}):
                        more.add(point)
            if not more:
                return points, opened
            opened |= more
        return None, opened

    def _value(self, side, net, variables, opened, full, memo):
        stack = [(side, net, True)]
        while stack:
            side, net, top = stack[-1]
            if (side, net, top) in memo:
                stack.pop()
                continue
            point = self.points[side].get(net)
            if point is not None and point[0].startswith("const:"):
                memo[(side, net, top)] = (full if point[0] == "const:1" else 0) ^ (full if point[1] else 0)
                stack.pop()
                continue
            if point is not None and not top and point[0] in variables:
                memo[(side, net, top)] = variables[point[0]] ^ (full if point[1] else 0)
                stack.pop()
                continue
            if point is not None and not top and point[0] in opened:
                inner = ("frozen", point[0][4:], True)
                if inner not in memo:
                    stack.append(inner)
                    continue
                memo[(side, net, top)] = memo[inner] ^ (full if point[1] else 0)
                stack.pop()
                continue
            kind, data = self.designs[side].driver.get(net, ("leaf", None))
            if kind == "leaf":
                if point is None or point[0] not in variables:
                    return None
                memo[(side, net, top)] = variables[point[0]] ^ (full if point[1] else 0)
                stack.pop()
                continue
            missing = [(side, fanin, False) for fanin in data[2] if fanin is not None and (side, fanin, False) not in memo]
            if missing:
                stack.extend(missing)
                continue
            arguments = [memo[(side, fanin, False)] if fanin is not None else 0 for fanin in data[2]]
            memo[(side, net, top)] = data[3](*arguments) & full
            stack.pop()
        return memo[(side, net, True)]

    def equal(self, frozen_net, eco_net, inverted):
        points, opened = self._support(frozen_net, eco_net)
        if points is None or len(points) > MOST_SUPPORT:
            return False
        points = sorted(points)
        size = 1 << len(points)
        full = (1 << size) - 1
        variables = {}
        for index, point in enumerate(points):
            block = 1 << index
            pattern = 0
            for start in range(0, size, 2 * block):
                pattern |= ((1 << block) - 1) << (start + block)
            variables[point] = pattern
        memo = {}
        left = self._value("frozen", frozen_net, variables, opened, full, memo)
        right = self._value("eco", eco_net, variables, opened, full, memo)
        if left is None or right is None:
            return False
        return left == right ^ (full if inverted else 0)


# ----------------------------------------------------------------------------
# Named signals
# ----------------------------------------------------------------------------

def read_signals(path):
    """[(name, instance, pin)] from the signal lines of a description."""
    signals = []
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0] == "signal":
            instance, pin = words[2].split("/")
            signals.append((words[1], instance, pin))
    return signals


def instance_pins(path, instance):
    """{pin bit: net} of one instance of a hierarchical netlist."""
    text = open(path).read()
    found = re.search(rf"^[ \t]*\w+[ \t]+\\?{re.escape(instance)}\s*\((.*?)\);", text, re.M | re.S)
    if not found:
        sys.exit(f"eco_match: no instance {instance} in {path}")
    pins = {}
    for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", found.group(1)):
        value = value.strip()
        if value.startswith("{"):
            bits = [item.strip().lstrip("\\") for item in value.strip("{}").split(",")]
            for index, net in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = net
        elif value:
            pins[pin] = value.lstrip("\\")
    return pins


def leaf_keys(designs):
    keys = set()
    for design in designs:
        for net, (kind, data) in design.driver.items():
            if kind == "leaf":
                keys.add(data)
        for net in list(design.driver):
            for fanin in design.fanins(net):
                if fanin is not None and fanin not in design.driver:
                    keys.add(f"undriven:{fanin}")
    return keys


def biased_values(keys, width, bias):
    """Random leaf values with one in eight set (bias 1), half (0) or seven
    in eight (-1), so that rare signals show in some pattern set."""
    values = {"const:0": 0, "const:1": (1 << width) - 1}
    for key in sorted(keys):
        if key.startswith("const:"):
            continue
        words = [random.getrandbits(width) for _ in range(3)]
        if bias > 0:
            values[key] = words[0] & words[1] & words[2]
        elif bias < 0:
            values[key] = words[0] | words[1] | words[2]
        else:
            values[key] = words[0]
    return values


def match_signals(arguments, functions, frozen, eco, frozen_points):
    """Lines 'signal NAME DESIGN NET INVERTED HOW' for every signal bit."""
    reference = Design(arguments.reference, functions, masters_of_kind)
    designs = {"frozen": frozen, "eco": eco, "reference": reference}
    keys = leaf_keys(designs.values())
    signatures = {name: defaultdict(tuple) for name in designs}
    for bias in (0, 1, -1):
        values = biased_values(keys, PATTERNS, bias)
        for name, design in designs.items():
            for net, signature in simulate(design, values, PATTERNS).items():
                signatures[name][net] += (signature,)
    mask = (1 << PATTERNS) - 1

    def complement(signature):
        return tuple(word ^ mask for word in signature)

    # Register and gate outputs only, so that each signal is found at its
    # source rather than behind a buffer
    def index(name):
        design = designs[name]
        by_signature = defaultdict(list)
        for net, signature in signatures[name].items():
            kind, data = design.driver.get(net, ("leaf", ""))
            if kind == "gate" and cell_family(data[0]) == "BUF":
                continue
            by_signature[signature].append(net)
        return by_signature

    indexes = {"frozen": index("frozen"), "eco": index("eco")}
    reference_points = {net: (data, 0) for net, (kind, data) in reference.driver.items() if kind == "leaf"}
    eco_points = {net: (data, 0) for net, (kind, data) in eco.driver.items() if kind == "leaf"}
    provers = {"frozen": Prover(frozen, reference, frozen_points, reference_points),
               "eco": Prover(eco, reference, eco_points, reference_points)}

    lines = []
    pins_of = {}
    for name, instance, pin in read_signals(arguments.signals):
        if instance not in pins_of:
            pins_of[instance] = instance_pins(arguments.reference_modules, instance)
        bits = sorted((key for key in pins_of[instance] if re.fullmatch(rf"{pin}(\[\d+\])?", key)),
                      key=lambda key: int(re.sub(r"\D", "", key) or 0))
        if not bits:
            sys.exit(f"eco_match: {instance} has no pin {pin} in {arguments.reference_modules}")
        for bit in bits:
            net = pins_of[instance][bit]
            signature = signatures["reference"].get(net)
            if signature is None:
                sys.exit(f"eco_match: net {net} of {instance}/{bit} is not in {arguments.reference}")
            ones = sum(bin(word).count("1") for word in signature)
            if ones < 16 or ones > 3 * PATTERNS - 16:
                sys.exit(f"eco_match: {instance}/{bit} is {ones} of {3 * PATTERNS} patterns high, too rare to match")
            label = name + bit[len(pin):]
            found = None
            for side in ("frozen", "eco"):
                for inverted, key in ((0, signature), (1, complement(signature))):
                    candidates = indexes[side].get(key, [])
                    ordered = sorted(candidates, key=lambda net: designs[side].driver.get(net, ("leaf",))[0] != "leaf")
                    for candidate in ordered[:TRIES]:
                        how = "proved" if provers[side].equal(candidate, net, inverted) else "simulated"
                        if found is None or (how == "proved" and found[3] != "proved"):
                            found = (side, candidate, inverted, how)
                if found is not None:
                    break
            if found is None:
                sys.exit(f"eco_match: no frozen or ECO net carries {instance}/{bit}")
            side, candidate, inverted, how = found
            lines.append(f"signal {label} {side} {candidate} {inverted} {how}")
            print(f"eco_match: {label:16s} {side:6s} {candidate} inverted {inverted}, {how}")
    return lines


# ----------------------------------------------------------------------------
# Matching
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reference")
    parser.add_argument("--reference-modules")
    parser.add_argument("--signals")
    parser.add_argument("--macro-liberty", nargs="+", default=[])
    arguments = parser.parse_args()
    random.seed(arguments.seed)
    sys.setrecursionlimit(100000)

    functions = read_functions(arguments.liberty)
    MACRO_OUTPUTS.update(read_macro_outputs(arguments.macro_liberty))
    frozen = Design(arguments.frozen, functions, masters_of_kind)
    eco = Design(arguments.eco, functions, masters_of_kind)

    values = {"const:0": 0, "const:1": (1 << PATTERNS) - 1}
    frozen_signature = simulate(frozen, values, PATTERNS)
    eco_signature = simulate(eco, values, PATTERNS)
    mask = (1 << PATTERNS) - 1

    # Proved points: a net of either design maps to (point, inversion).
    # Shared leaves are proved from the start.
    frozen_points = {}
    eco_points = {}
    for design, points in ((frozen, frozen_points), (eco, eco_points)):
        for net, (kind, data) in design.driver.items():
            if kind == "leaf":
                points[net] = (data, 0)

    by_signature = defaultdict(list)
    for net, signature in frozen_signature.items():
        if frozen.driver.get(net, ("leaf",))[0] == "gate":
            by_signature[min(signature, signature ^ mask)].append(net)

    # ECO nets in order of depth, so that each proof counts its support from
    # the points proved before it.
    depth = {}
    for net in eco.driver:
        stack = [net]
        while stack:
            top = stack[-1]
            if top in depth:
                stack.pop()
                continue
            fanins = [fanin for fanin in eco.fanins(top) if fanin is not None and fanin not in depth]
            if fanins:
                stack.extend(fanins)
                continue
            depth[top] = 1 + max((depth[fanin] for fanin in eco.fanins(top) if fanin is not None), default=0)
            stack.pop()

    prover = Prover(frozen, eco, frozen_points, eco_points)
    matched = 0
    for eco_net in sorted((net for net in eco.driver if eco.driver[net][0] == "gate"), key=lambda net: depth[net]):
        signature = eco_signature[eco_net]
        candidates = by_signature.get(min(signature, signature ^ mask), [])
        family = cell_family(eco.driver[eco_net][1][0])
        candidates = sorted(candidates, key=lambda net: (net != eco_net, cell_family(frozen.driver[net][1][0]) != family))
        for frozen_net in candidates[:TRIES]:
            inverted = int(frozen_signature[frozen_net] != signature)
            known = frozen_points.get(frozen_net)
            if prover.equal(frozen_net, eco_net, inverted):
                if known is None:
                    frozen_points[frozen_net] = (f"net:{frozen_net}", 0)
                    known = frozen_points[frozen_net]
                eco_points[eco_net] = (known[0], known[1] ^ inverted)
                matched += 1
                break

    # Endpoints whose frozen net already carries the ECO signal
    frozen_keys = {}
    for name, (master, kind, pins) in frozen.instances.items():
        key = re.sub(r"\$_[A-Z0-9_]+$", "", name) if kind == "register" else name
        frozen_keys[key] = pins
    same = []
    for name, (master, kind, pins) in eco.instances.items():
        if kind == "logic":
            continue
        key = re.sub(r"\$_[A-Z0-9_]+$", "", name) if kind == "register" else name
        if key not in frozen_keys:
            continue
        for pin, eco_net in pins.items():
            if pin in ("CLK", "SE", "SI") or re.match(r"(QN|rd_out|GCLK)", pin) or is_macro_output(master, pin):
                continue
            frozen_net = frozen_keys[key].get(pin)
            if frozen_net is None:
                continue
            if frozen_signature.get(frozen_net) != eco_signature.get(eco_net):
                continue
            if prover.equal(frozen_net, eco_net, 0):
                same.append(f"{key}/{pin}")

    signal_lines = []
    if arguments.reference:
        signal_lines = match_signals(arguments, functions, frozen, eco, frozen_points)

    with open(arguments.out, "w") as out:
        out.write("# net ECO_NET FROZEN_NET INVERTED: the frozen net carries the ECO net's signal\n")
        out.write("# same ENDPOINT: the endpoint's frozen net carries its ECO signal\n")
        out.write("# signal NAME frozen|eco NET INVERTED proved|simulated: a named signal's net\n")
        for net, (point, inversion) in sorted(eco_points.items()):
            if eco.driver[net][0] == "gate" and point.startswith("net:"):
                out.write(f"net {net} {point[4:]} {inversion}\n")
        for endpoint in sorted(same):
            out.write(f"same {endpoint}\n")
        for line in signal_lines:
            out.write(line + "\n")
    total = sum(1 for net in eco.driver if eco.driver[net][0] == "gate")
    print(f"eco_match: {matched} of {total} ECO gate outputs proved equal to frozen nets, "
          f"{len(same)} endpoints unchanged")


if __name__ == "__main__":
    main()
