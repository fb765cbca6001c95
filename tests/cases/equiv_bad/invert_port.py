#!/usr/bin/env python3
# ============================================================================
# invert_port.py : netlist copy with one output port inverted
# ============================================================================

# invert_port.py NETLIST COPY PORT
# The buffer that drives PORT becomes an inverter of the same drive, so an
# equivalence proof of the copy must fail at that port.

import re
import sys

source, target, port = sys.argv[1:]
text = open(source).read()
driver = re.compile(r"(?m)^ BUFx(\d+)(f?)_ASAP7_75t_(R|L|SL)( [^;]*?\.Y\(" + re.escape(port) + r"\)[^;]*;)")
inverted, count = driver.subn(lambda match: f" INVx{match.group(1)}_ASAP7_75t_{match.group(3)}{match.group(4)}", text, count=1)
if count != 1:
    sys.exit(f"MISS  no buffer drives {port} in {source}")
open(target, "w").write(inverted)
print(f"{port} inverted in {target}")
