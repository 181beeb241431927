#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : scan shift simulation of a gate-level netlist
# ----------------------------------------------------------------------------
set -euo pipefail

netlist="${1:?usage: run.sh NETLIST [BUILD_DIR]}"
build="${2:-build/scan}"
here="$(cd "$(dirname "$0")" && pwd)"
mkdir -p "$build"
[ -f "$netlist" ] || { echo "SCAN SHIFT FAIL: no netlist $netlist"; exit 1; }

# Cell models
SCAN_CELL_MODELS="$build/cells.v" yosys -q -l "$build/cell_models.log" -c "$here/cell_models.tcl" > /dev/null \
    || { tail -5 "$build/cell_models.log"; echo "SCAN SHIFT FAIL: no cell models"; exit 1; }

# Trace
memories="sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/fakeregfile_128x64.sv"
python3 "$here/chain_trace.py" "$netlist" "$build" "$build/cells.v" $memories | tee "$build/trace.log" \
    || { echo "SCAN SHIFT FAIL: the netlist could not be traced"; exit 1; }
source "$build/chains.env"

# Simulation
iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb \
    -P scan_shift_tb.CHAINS="$CHAINS" -P scan_shift_tb.MAX_LENGTH="$MAX_LENGTH" \
    "$here/scan_shift_tb.sv" "$build/netlist.v" "$build/cells.v" "$build/clock_gates.v" $memories \
    > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; echo "SCAN SHIFT FAIL: no simulation"; exit 1; }
vvp -n "$build/scan_shift.vvp" +chains="$build/chains.txt" +trace_errors="$TRACE_ERRORS" | tee "$build/scan_shift.log"
grep -q "^SCAN SHIFT PASS" "$build/scan_shift.log"
