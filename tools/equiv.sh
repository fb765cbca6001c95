#!/bin/sh
# ============================================================================
# equiv.sh : eqcheck proof of a level's netlist against its RTL
# ============================================================================

# equiv.sh LEVEL NETLIST OUT_DIR "CLOCKS" "BOXES" RTL_FILES..
# EQUIV_LIBS names the cell and macro Liberty files.

set -eu

level=$1
netlist=$2
out_dir=$3
clocks=$4
boxes=$5
shift 5

for file in "$netlist" "$@"; do
  if [ ! -f "$file" ]; then
    echo "MISS  equivalence input $file is missing"
    exit 1
  fi
done
if [ -z "${EQUIV_LIBS:-}" ]; then
  echo "MISS  EQUIV_LIBS is not set"
  exit 1
fi

# The checker refuses a path through a link and inputs in its own folder.
mkdir -p "$out_dir/in"
work=$(cd "$out_dir" && pwd -P)
root=$(pwd -P)
rm -f "$work/in/"* "$work/report.json" "$work/equiv.log"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

lib_args=""
for lib in $EQUIV_LIBS; do
  lib_args="$lib_args --lib $lib"
done
box_args=""
for box in $boxes; do
  box_args="$box_args --blackbox $box"
done

# The RTL ties the scan outputs low and the stitched netlist drives them,
# so both sides drop them.
gatesyn ref --top "$level" $lib_args $box_args --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "MISS  $level: the reference could not be written"; exit 1; }

# ----------------------------------------------------------------------------
# Netlist copy without scan outputs or scan flops
# ----------------------------------------------------------------------------

# A black box's scan input is an output of the level's own chains, which
# scan_en holds out of use. The copy wires it as the RTL does (the level's
# scan input or the scan output of the box before it), so that the proof
# compares the box pins that carry function. The box's own proof covers the
# box with its scan input free.
python3 - "$netlist" "$work/in/netlist.v" "$level" "$work/in/ref.v" "$boxes" <<'PY' || exit 1
import re, sys
source, target, level, reference, boxes = sys.argv[1:]
text = open(source).read()
header = re.search(r"(?ms)^module " + re.escape(level) + r"\s*\((.*?)\);", text)
if not header:
    sys.exit(f"MISS  {source} has no module {level}")
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"(?m)^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1)
if count != 1:
    sys.exit(f"MISS  {source}: no scan_out output to take off")

def pins(design, box):
    found = {}
    for instance, body in re.findall(r"(?ms)^\s*" + box + r"\s+(\S+)\s*\((.*?)\);", design):
        connections = dict(re.findall(r"\.(scan_in|scan_out)\(((?:\{[^}]*\})|[^()]*)\)", body))
        found[instance.lstrip("\\")] = connections
    return found

golden = open(reference).read()
for box in boxes.split():
    wanted = pins(golden, box)
    present = pins(text, box)
    if sorted(wanted) != sorted(present):
        sys.exit(f"MISS  {box}: instances {sorted(present)} in {source}, {sorted(wanted)} in the RTL")
    for instance, connections in wanted.items():
        if "scan_in" not in connections:
            continue
        feed = connections["scan_in"]
        for other, other_connections in wanted.items():
            if other_connections.get("scan_out") == feed:
                feed = present[other].get("scan_out")
                break
        else:
            if not feed.startswith("scan_in"):
                sys.exit(f"MISS  {instance}: scan input {feed} in the RTL is neither a port nor a box output")
        pattern = r"(?ms)(^\s*" + box + r"\s+\\?" + re.escape(instance) + r"\s*\(.*?\.scan_in\()((?:\{[^}]*\})|[^()]*)(\))"
        text, count = re.subn(pattern, lambda match: match.group(1) + feed + match.group(3), text, count=1)
        if count != 1:
            sys.exit(f"MISS  {instance}: no scan input to rewire in {source}")

# eqcheck 0.14.0 finds no relation between an SDFH and its RTL register,
# though the same netlist with DFFHQN proves in under a minute. With SE at 0
# both cells store the complement of D on QN, so the copy takes the DFFHQN
# of the same drive and Vt. Every SE has to reach scan_en through buffers
# and an even number of inverters, since only then does the held scan_en
# keep it at 0.
cell = re.compile(r"(?ms)^(\s*)(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);")
connection = re.compile(r"\.(\w+)\(([^()]*)\)")
repeater_input = {}
for match in cell.finditer(text):
    if match.group(2).startswith(("BUF", "INV")):
        pins = {pin: net.strip() for pin, net in connection.findall(match.group(4))}
        repeater_input[pins.get("Y")] = (pins.get("A"), match.group(2).startswith("INV"))

def held_by_scan_en(net):
    inverted = False
    for _ in range(len(repeater_input) + 1):
        if net == "scan_en":
            return not inverted
        if net not in repeater_input:
            return False
        net, inverter = repeater_input[net]
        inverted ^= inverter
    return False

def plain_flop(match):
    scan_cell = re.fullmatch(r"SDFH(x\d)(_ASAP7_75t_\w+)", match.group(2))
    if not scan_cell:
        return match.group(0)
    pins = dict(connection.findall(match.group(4)))
    if not held_by_scan_en(pins.get("SE", "").strip()):
        sys.exit(f"MISS  {match.group(3)}: SE does not follow scan_en through buffers and inverter pairs")
    kept = ", ".join(f".{pin}({pins[pin].strip()})" for pin in ("CLK", "D", "QN") if pin in pins)
    return f"{match.group(1)}DFFHQN{scan_cell.group(1)}{scan_cell.group(2)} {match.group(3)} ({kept});"

text = cell.sub(plain_flop, text)
open(target, "w").write(text)
PY

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

liberty=""
for lib in $EQUIV_LIBS; do
  case "$lib" in
    /*) liberty="$liberty, '$lib'" ;;
    *)  liberty="$liberty, '$root/$lib'" ;;
  esac
done
clock_list=""
for clock in $clocks; do
  clock_list="$clock_list, '$clock'"
done
control_rule=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  control_rule="control_rule: off"
fi

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty#, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list#, }]
constants: {scan_en: 0}
$control_rule
threads: 4
budget_wall_s: ${EQUIV_WALL_S:-1800}
report_json: report.json
log_file: equiv.log
YAML

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
tail -5 "$work/run.log"
case $status in
  0) echo "equivalence $level: PASS" ;;
  1) echo "MISS  $level: the netlist is not equivalent to the RTL (exit 1)" ;;
  2) echo "MISS  $level: no answer within the budget (exit 2)" ;;
  *) echo "MISS  $level: the checker refused or could not run (exit $status)" ;;
esac
exit $status
