#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_spoiled.sh : spoiled copies of the hand-off views
# ----------------------------------------------------------------------------
# Each load check must reject its copy: a cut GDS, an abstract with rx_clk
# moved off the south edge, a SPEF without its first net, the fast functional
# model standing in for the slow one, a min model that is the max model, and
# hand-off SDCs that source the sign-off helper or call it.
set -euo pipefail

views="${1:?usage: views_spoiled.sh VIEWS_DIR CASE_DIR}"
cases="${2:?usage: views_spoiled.sh VIEWS_DIR CASE_DIR}"
mkdir -p "$cases"

# Cut GDS
size=$(stat -c %s "$views/rocroi_ffd.gds")
head -c $((size / 2)) "$views/rocroi_ffd.gds" > "$cases/rocroi_ffd.gds"

# rx_clk one micron inside the die
python3 - "$views/rocroi_ffd.lef" "$cases/rocroi_ffd.lef" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("  PIN rx_clk\n")
end = text.index("  END rx_clk\n", start)
pin = text[start:end]

def inward(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
    return f"RECT  {x0:.3f} {y0 + 1:.3f} {x1:.3f} {y1 + 1:.3f} ;"

moved = re.sub(r"RECT\s+([-\d. ]+?)\s*;", inward, pin)
assert moved != pin
open(sys.argv[2], "w").write(text[:start] + moved + text[end:])
PY

# SPEF without its first net
python3 - "$views/rocroi_ffd_SS.spef" "$cases/rocroi_ffd_SS.spef" <<'PY'
import sys

dropped = None
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    skipping = False
    for line in source:
        if line.startswith("*D_NET") and dropped is None:
            dropped = line.split()[1]
            skipping = True
        if not skipping:
            target.write(line)
        elif line.startswith("*END"):
            skipping = False
assert dropped is not None
print(f"dropped net {dropped}")
PY

# Fast model under the slow one's name
cp "$views/rocroi_ffd_func_FF.lib" "$cases/rocroi_ffd_func_SS.lib"

# Hand-off SDCs that need the sign-off tool: the mode's own SDC, and the same without its source line
mkdir -p "$cases/sourced" "$cases/unresolved"
cp constraints/func.sdc "$cases/sourced/rocroi_ffd_func_SS.sdc"
sed '/^source /d' constraints/func.sdc > "$cases/unresolved/rocroi_ffd_func_SS.sdc"

# Min model with the max model's clock-to-output tables
sed '1s/^library (rocroi_ffd_shift_SS)/library (rocroi_ffd_shift_SS_min)/' \
    "$views/rocroi_ffd_shift_SS.lib" > "$cases/rocroi_ffd_shift_SS_min.lib"
grep -q "^library (rocroi_ffd_shift_SS_min)" "$cases/rocroi_ffd_shift_SS_min.lib"
