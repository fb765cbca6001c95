#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift a pattern through every stitched scan chain
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT      = Path(__file__).resolve().parent.parent
KIT_CELLS = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
             "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020"]
THRESHOLDS = ["R", "L", "SL"]
TIMEOUT_S  = 1200

misses = []


def miss(text):
    print(f"MISS  {text}")
    misses.append(text)


def stop(text):
    miss(text)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit ships RVT models only, so the LVT and SLVT cells are the same
# models under their own names. Flop outputs get 50 ps, because with zero
# delay a flop behind a longer clock buffer chain samples its neighbour's
# new value in the same time step.
def write_cell_models(out_dir, own_models):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        stop("FLOW_HOME is not set, so the kit's cell models cannot be found")
    source_dir = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    own_names = {Path(model).stem for model in own_models}
    cell_dir = out_dir / "cells"
    cell_dir.mkdir(parents=True, exist_ok=True)
    written = []
    for group in KIT_CELLS:
        source = source_dir / f"asap7sc7p5t_{group}.v"
        if not source.is_file():
            stop(f"cell models {source} are missing")
        text = source.read_text()
        text = re.sub(r"buf \((QN?), ", r"buf #0.05 (\1, ", text)
        for threshold in THRESHOLDS:
            kept = []
            for part in re.split(r"(?m)^(?=`timescale)", text):
                name = re.search(r"(?m)^module (\w+_ASAP7_75t_)R\b", part)
                if name:
                    renamed = name.group(1) + threshold
                    if renamed in own_names:
                        continue
                    part = part.replace(name.group(0), "module " + renamed)
                kept.append(part)
            target = cell_dir / f"{group.replace('RVT', threshold + 'VT')}.v"
            target.write_text("".join(kept))
            written.append(target)
    return written


# ----------------------------------------------------------------------------
# Netlist and chains
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def masters_of(netlist):
    masters = {}
    for master, name in INSTANCE.findall(Path(netlist).read_text()):
        masters[name.lstrip("\\")] = master
    return masters


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        head = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\]", line)
        tail = re.fullmatch(r"scan_out\[(\d+)\] length (\d+)", line)
        through = re.fullmatch(r"  (\S+) scan_in\[(\d+)\] to scan_out\[(\d+)\]", line)
        member = re.fullmatch(r"  (\S+)", line)
        if head:
            current = {"flops": [], "slices": [], "length": None}
            chains[int(head.group(1))] = current
        elif current is None:
            stop(f"{path}:{number}: line before the first chain: {line}")
        elif tail:
            current["length"] = int(tail.group(2))
            current = None
        elif through:
            current["slices"].append(through.group(1))
        elif member:
            current["flops"].append(member.group(1).replace("\\[", "[").replace("\\]", "]"))
        else:
            stop(f"{path}:{number}: unparsed line: {line}")
    for index, chain in sorted(chains.items()):
        if chain["length"] is None:
            stop(f"{path}: chain {index} has no closing line")
        if chain["length"] != len(chain["flops"]):
            stop(f"{path}: chain {index} lists {len(chain['flops'])} flops but gives length {chain['length']}")
    return chains


# Every flop inverts that drives the next one from QN.
def inversions(chain, masters, level):
    count = 0
    for flop in chain["flops"]:
        master = masters.get(flop)
        if master is None:
            stop(f"{level}: chain flop {flop} is not in the netlist")
        if re.match(r"(SDFH|SDFL|DFFHQN|DFFLQN)", master):
            count += 1
        elif not re.match(r"(DFFHQ|DFFLQ)x", master):
            stop(f"{level}: chain flop {flop} is a {master}, whose output polarity is unknown")
    return count


# Slice with its ports alone and each scan input wired to its output, so
# that the top's own segments are shifted apart from the slices.
def write_slice_through(slice_netlist, out_dir):
    text = Path(slice_netlist).read_text()
    header = re.search(r"(?s)^module l2p_slice \((.*?)\);", text, re.M)
    if not header:
        stop(f"{slice_netlist} has no module l2p_slice")
    declarations = re.findall(r"(?m)^ (input|output) (\[\d+:\d+\] )?(\w+);", text[:header.end() + 200000])
    if not any(name == "scan_out" for _, _, name in declarations):
        stop(f"{slice_netlist} declares no scan_out port")
    lines = [f"module l2p_slice ({header.group(1)});"]
    lines += [f" {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines += [" assign scan_out = scan_in;", "endmodule", ""]
    stub = out_dir / "l2p_slice_through.v"
    stub.write_text("\n".join(lines))
    return stub


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-chains")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-through", action="store_true",
                        help="shift the top's own segments, with each slice's chain wired through")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--break-link", metavar="CHAIN:INDEX",
                        help="chain flop whose scan input is tied low in a copy of the netlist")
    arguments = parser.parse_args()

    simulate = os.environ.get("SIMULATE")
    if not simulate:
        stop("SIMULATE is not set, so no simulator can run")
    out_dir = arguments.out
    out_dir.mkdir(parents=True, exist_ok=True)
    for path in [arguments.chains, arguments.netlist, arguments.slice_chains, arguments.slice_netlist, *arguments.models]:
        if path and not Path(path).is_file():
            stop(f"input {path} is missing")

    # Expected length and polarity of each chain
    masters = masters_of(arguments.netlist)
    chains = read_chains(arguments.chains)
    slice_chains = read_chains(arguments.slice_chains) if arguments.slice_chains else None
    slice_masters = masters_of(arguments.slice_netlist) if arguments.slice_netlist else None
    plusargs = []
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        inverted = inversions(chain, masters, "netlist")
        for instance in chain["slices"]:
            if arguments.slice_through:
                continue
            if slice_chains is None or slice_masters is None:
                stop(f"chain {index} runs through {instance}, but no slice chains or netlist are given")
            if index not in slice_chains:
                stop(f"chain {index} runs through {instance}, whose netlist has no chain {index}")
            length += slice_chains[index]["length"]
            inverted += inversions(slice_chains[index], slice_masters, "slice netlist")
        plusargs += [f"+length_{index}={length}", f"+invert_{index}={inverted % 2}"]
        print(f"chain {index}: {length} flops, {len(chain['slices'])} slices, {'inverted' if inverted % 2 else 'same polarity'}")

    # Netlist copy with one link broken
    netlists = [arguments.netlist] + ([arguments.slice_netlist] if arguments.slice_netlist else [])
    if arguments.slice_through:
        if not arguments.slice_netlist:
            stop("a slice wired through needs the slice netlist for its ports")
        netlists[1] = str(write_slice_through(arguments.slice_netlist, out_dir))
    if arguments.break_link:
        chain_index, flop_index = (int(part) for part in arguments.break_link.split(":"))
        if chain_index not in chains or flop_index >= len(chains[chain_index]["flops"]):
            stop(f"chain {chain_index} has no flop {flop_index}")
        flop = chains[chain_index]["flops"][flop_index]
        text = Path(arguments.netlist).read_text()
        pattern = r"(\s\\?" + re.escape(flop) + r"\s+\([^;]*?)\.SI\([^)]*\)"
        broken, count = re.subn(pattern, r"\1.SI(1'b0)", text, count=1)
        if count != 1:
            stop(f"flop {flop} has no scan input to break")
        copy = out_dir / "broken.v"
        copy.write_text(broken)
        netlists[0] = str(copy)
        print(f"scan input of {flop} (chain {chain_index}, flop {flop_index}) tied low in {copy}")

    cells = write_cell_models(out_dir, arguments.models)
    benches = [ROOT / "tests/scan_shift_check.sv", ROOT / f"tests/{arguments.bench}.sv"]
    file_list = out_dir / "files.f"
    file_list.write_text("\n".join(str(Path(path).resolve()) for path in
                                   [*cells, *arguments.models, *netlists, *benches]) + "\n")

    log = out_dir / "simulation.log"
    try:
        result = subprocess.run([simulate, arguments.bench, str(file_list), str(log), *plusargs],
                                timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        stop(f"the simulation ran past {TIMEOUT_S} s")

    # Verdict
    text = log.read_text() if log.is_file() else ""
    for line in text.splitlines():
        if line.startswith(("CHAIN ", "MISS ")):
            print(line)
    verdicts = re.findall(r"^CHAIN (\d+) .* (PASS|MISS)$", text, re.M)
    for index in sorted(chains):
        found = [verdict for number, verdict in verdicts if int(number) == index]
        if found != ["PASS"]:
            miss(f"chain {index} did not show its pattern ({found or 'no result'})")
    if result.returncode != 0:
        miss(f"the simulator exited with {result.returncode}, see {log}")
    if "SCAN SHIFT PASS" not in text:
        miss("the bench gave no pass line")
    if misses:
        print(f"scan shift: FAIL, {len(misses)} misses")
        return 1
    print(f"scan shift: PASS, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
