#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : four-state reset check of the RTL or a netlist
# ----------------------------------------------------------------------------
set -euo pipefail

build="${1:-build/xcheck}"
rtl_root="${2:-.}"
here="$(cd "$(dirname "$0")" && pwd)"

netlist="${3:-}"
mkdir -p "$build"

# A netlist replaces the RTL. Its fill and taps are dropped, and its scan flops
# and clock trees run on the kit's cell models.
if [ -n "$netlist" ]; then
    [ -s "$netlist" ] || { echo "X CHECK FAIL: missing $netlist"; exit 1; }
    python3 "$here/../pulse/netlist_for_sim.py" "$netlist" "$build/netlist.v"
    files="$build/netlist.v"
else
    files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' "$rtl_root")
fi
python3 "$here/../pulse/cell_models.py" "$build/cells.v"
iverilog -g2012 -gno-assertions -o "$build/xcheck.vvp" -s xcheck_tb "$here/xcheck_tb.sv" $files \
    "$build/cells.v" sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/fakeregfile_128x64.sv \
    > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; exit 1; }
vvp -n "$build/xcheck.vvp" | tee "$build/xcheck.log"
grep -q "^X CHECK PASS" "$build/xcheck.log"
