#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xcheck_netlist_unreset.sh : netlist whose event valid flop has no reset
# ----------------------------------------------------------------------------
# The four-state check must fail on it: the flop's D takes its own QN, so
# evt_valid stays unknown after reset.
set -euo pipefail

netlist="${1:?usage: xcheck_netlist_unreset.sh NETLIST OUT}"
out="${2:?usage: xcheck_netlist_unreset.sh NETLIST OUT}"

python3 - "$netlist" "$out" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
flop = re.compile(r"(\bSDFH\w+\s+evt_valid_reg\s+\()(.*?)(\);)", re.S)
match = flop.search(text)
if not match:
    sys.exit("evt_valid flop not found")
pins = match.group(2)
output = re.search(r"\.QN\(([^()]*)\)", pins).group(1)
pins, count = re.subn(r"\.D\([^()]*\)", f".D({output})", pins)
if count != 1:
    sys.exit("evt_valid flop has no D connection")
open(sys.argv[2], "w").write(text[:match.start()] + match.group(1) + pins + match.group(3) + text[match.end():])
PY
