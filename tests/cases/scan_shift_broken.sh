#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift_broken.sh : netlists with one scan chain broken
# ----------------------------------------------------------------------------
# The scan shift check must reject both copies, each on the spoiled chain alone.
# A tied SE leaves the SI wiring intact, so only the simulation can see it.
set -euo pipefail

netlist="${1:?usage: scan_shift_broken.sh NETLIST BUILD_DIR}"
build="${2:?usage: scan_shift_broken.sh NETLIST BUILD_DIR}"
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Spoiled netlists
# ----------------------------------------------------------------------------

python3 - "$netlist" "$build/crossed_si.v" "$build/tied_se.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
instance = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")

loads = {}
statements = {}
for match in instance.finditer(text):
    master, name = match.group(1), match.group(2)
    statements[name] = (master, match)
    for pin_name, net in pin.findall(match.group(3)):
        loads.setdefault(net.strip(), []).append((name, pin_name))


def chain_head(index):
    """Head flop of a chain and the net on its SI, through the input buffers."""
    net = f"scan_in[{index}]"
    for _ in range(32):
        users = [(name, pin_name) for name, pin_name in loads.get(net, []) if pin_name not in ("Y", "Q", "QN")]
        for name, pin_name in users:
            if pin_name == "SI" and statements[name][0].startswith("SDFH"):
                return name, net
        if len(users) != 1 or not statements[users[0][0]][0].startswith("BUF"):
            sys.exit(f"cannot follow scan_in[{index}] past net {net}")
        buffer = statements[users[0][0]][1]
        net = dict((p, n.strip()) for p, n in pin.findall(buffer.group(3)))["Y"]
    sys.exit(f"scan_in[{index}] reaches no scan flop")


def reconnect(name, pin_name, net):
    match = statements[name][1]
    body, count = re.subn(rf"\.{pin_name}\(\s*(\\\S+ |[^()\s]*)\s*\)", f".{pin_name}({net})", match.group(0))
    if count != 1:
        sys.exit(f"{name} has no single {pin_name} pin")
    return text[:match.start()] + body + text[match.end():]


head, _ = chain_head(5)
_, other = chain_head(6)
open(sys.argv[2], "w").write(reconnect(head, "SI", other))
print(f"crossed_si.v: SI of {head.strip()} moved to net {other.strip()}")

head, _ = chain_head(7)
open(sys.argv[3], "w").write(reconnect(head, "SE", "1'b0"))
print(f"tied_se.v: SE of {head.strip()} tied low")
PY

# ----------------------------------------------------------------------------
# Checks on both copies
# ----------------------------------------------------------------------------

tests/scan_shift/run.sh "$build/crossed_si.v" "$build/crossed_si" > "$build/crossed_si.log" 2>&1 &
crossed=$!
tests/scan_shift/run.sh "$build/tied_se.v" "$build/tied_se" > "$build/tied_se.log" 2>&1 &
tied=$!

result=0
if wait $crossed; then
    echo "case crossed_si: the scan shift check accepted a crossed chain"
    result=1
elif grep -q "^trace chain  5: FAIL, reaches port scan_in\[6\]" "$build/crossed_si.log" \
    && grep -Eq "^chain  5 .* mismatches +[1-9][0-9]* .*FAIL$" "$build/crossed_si.log" \
    && grep -q "^SCAN SHIFT FAIL: 1 of [0-9]* chains failed, 1 trace errors$" "$build/crossed_si.log"; then
    echo "case crossed_si: rejected by the trace and the simulation on chain 5 alone"
else
    echo "case crossed_si: rejected, but not by both halves on chain 5 alone"
    result=1
fi

if wait $tied; then
    echo "case tied_se: the scan shift check accepted a flop that does not shift"
    result=1
elif grep -Eq "^chain  7 .* mismatches +[1-9][0-9]* .*FAIL$" "$build/tied_se.log" \
    && grep -q "^SCAN SHIFT FAIL: 1 of [0-9]* chains failed, 0 trace errors$" "$build/tied_se.log"; then
    echo "case tied_se: rejected by the simulation on chain 7 alone"
else
    echo "case tied_se: rejected, but not by the simulation on chain 7 alone"
    result=1
fi

grep -h "^SCAN SHIFT" "$build/crossed_si.log" "$build/tied_se.log"
exit $result
