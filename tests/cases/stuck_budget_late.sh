#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stuck_budget_late.sh : RTL copy with a late stuck event on stream 0
# ----------------------------------------------------------------------------
# Usage: stuck_budget_late.sh BUILD_DIR
# stuck_budget_late.patch holds stream 0's last record three cycles at the engines, so its
# stuck event leaves 9 cycles after the pop. In the stuck test the last record of stream 1
# is popped 4 cycles after that of stream 0, so a check that takes a pop of any stream
# passes it. The bench must fail first on stuck_within_budget.
set -euo pipefail

build="${1:?usage: stuck_budget_late.sh BUILD_DIR}"
here="$(cd "$(dirname "$0")" && pwd)"
rm -rf "${build:?}/rtl" "$build/obj"
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Spoiled copy and bench
# ----------------------------------------------------------------------------

cp -r rtl "$build/"
patch -s -p1 -d "$build" < "$here/stuck_budget_late.patch"

files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' "$build")
nice verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --Mdir "$build/obj" --top-module rocroi_ffd_tb -o bench -j 4 -MAKEFLAGS OPT_FAST=-O1 \
    tests/reset_sweep/cell_models.sv sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/fakeregfile_128x64.sv \
    $files tb/ffd_tb_pkg.sv tb/rocroi_ffd_tb.sv > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; echo "STUCK BUDGET CASE FAIL: the bench did not build"; exit 1; }

# ----------------------------------------------------------------------------
# Stuck test
# ----------------------------------------------------------------------------

log="$build/stuck.log"
"$build/obj/bench" +verilator+seed+1 +test=stuck +period_ns=0.888 > "$log" 2>&1 || true

failure=$(grep -m1 -E "Assertion failed|^ERROR|^BENCH" "$log" || true)
echo "$failure"
case "$failure" in
    *"Assertion failed"*stuck_within_budget*)
        echo "STUCK BUDGET CASE AS EXPECTED: the late stuck event fails the assertion" ;;
    *)
        echo "STUCK BUDGET CASE FAIL: the bench did not fail first on stuck_within_budget"
        exit 1 ;;
esac
