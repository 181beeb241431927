#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# pulse_runt_gate.sh : core root gate without its latch
# ----------------------------------------------------------------------------
# The delayed pulse check must fail on it: the enable register changes just
# after the rising edge, so the gate cuts a runt at the end of each capture.
set -euo pipefail

usage="usage: pulse_runt_gate.sh NETLIST SDF_DIR OUT_DIR"
netlist="${1:?$usage}"
sdf_dir="${2:?$usage}"
out="${3:?$usage}"
mkdir -p "$out"
cp "$sdf_dir"/SS.leaves "$sdf_dir"/FF.leaves "$out/"

python3 - "$netlist" "$sdf_dir" "$out" <<'PY'
import re
import sys

netlist, sdf_dir, out = sys.argv[1:]
name = r"\\u_core_ctrl\.u_gate\.u_cell"

# Netlist: ENA, CLK and GCLK become B, A and Y of an AND2, and SE goes.
text = open(netlist).read()
gate = re.compile(r"ICGx\w+(\s+" + name + r"\s+\()(.*?)\);", re.S)
match = gate.search(text)
if not match:
    sys.exit("core root gate not found in the netlist")
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
body = f".A({pins['CLK']}), .B({pins['ENA']}), .Y({pins['GCLK']})"
text = text[:match.start()] + "AND2x2_ASAP7_75t_L" + match.group(1) + body + ");" + text[match.end():]
open(f"{out}/final.v", "w").write(text)

# SDF: the same pins, and the enable gets the clock's delay to the output.
sdf_name = r"u_core_ctrl\\\.u_gate\\\.u_cell"
for corner in ("SS", "FF"):
    lines = open(f"{sdf_dir}/{corner}.sdf").read().split("\n")
    try:
        at = lines.index(r"  (INSTANCE u_core_ctrl\.u_gate\.u_cell)")
    except ValueError:
        sys.exit(f"core root gate not found in the {corner} SDF")
    first = max(index for index in range(at) if lines[index].strip() == "(CELL")
    last = min(index for index in range(at, len(lines)) if lines[index].strip() == "(CELL")
    block = []
    for line in lines[first:last]:
        if line.strip().startswith("(CELLTYPE"):
            line = '  (CELLTYPE "AND2x2_ASAP7_75t_L")'
        elif line.strip().startswith("(COND") or line.strip().startswith("(IOPATH CLK GCLK ()"):
            continue
        elif line.strip().startswith("(IOPATH CLK GCLK"):
            block.append(line.replace("CLK GCLK", "A Y"))
            line = line.replace("CLK GCLK", "B Y")
        block.append(line)
    text = "\n".join(lines[:first] + block + lines[last:])
    for old, new in (("ENA", "B"), ("CLK", "A"), ("GCLK", "Y")):
        text = re.sub(r"(" + sdf_name + r")\." + old + r"\b", r"\1." + new, text)
    text = re.sub(r"[^\n]*" + sdf_name + r"\.SE\b[^\n]*\n", "", text)
    open(f"{out}/{corner}.sdf", "w").write(text)
PY
