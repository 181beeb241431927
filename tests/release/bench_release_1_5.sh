#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench_release_1_5.sh : new bench run on release 1.5's RTL
# ----------------------------------------------------------------------------
# Usage: bench_release_1_5.sh BUILD_DIR [PATCH]
set -euo pipefail

build="${1:?usage: bench_release_1_5.sh BUILD_DIR [PATCH]}"
rtl_patch="${2:-tests/cases/release_1_5_rtl.patch}"
rm -rf "${build:?}/rtl" "$build/obj"
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Release 1.5's RTL and the current bench
# ----------------------------------------------------------------------------

cp -r rtl "$build/"
# PATCH none keeps the current RTL, on which the run must pass, so the script must fail.
[ "$rtl_patch" = none ] || patch -s -p1 -d "$build" < "$rtl_patch"

files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' "$build")
nice verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --Mdir "$build/obj" --top-module rocroi_ffd_tb -o bench -j 4 -MAKEFLAGS OPT_FAST=-O1 \
    tests/reset_sweep/cell_models.sv sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/fakeregfile_128x64.sv \
    $files tb/ffd_tb_pkg.sv tb/rocroi_ffd_tb.sv > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; echo "BENCH 1.5 FAIL: the bench did not build"; exit 1; }

# ----------------------------------------------------------------------------
# New run
# ----------------------------------------------------------------------------

status=0
expect_fail() {
    local test=$1 pattern=$2
    local log="$build/$test.log"
    "$build/obj/bench" +verilator+seed+1 +test="$test" +period_ns=0.888 > "$log" 2>&1 || true
    grep -m3 "^ERROR" "$log" || true
    if ! grep -q "^BENCH FAIL" "$log"; then
        echo "BENCH 1.5 FAIL: $test passed on release 1.5's RTL"
        status=1
    elif ! grep -q -E "$pattern" "$log"; then
        echo "BENCH 1.5 FAIL: $test failed on release 1.5's RTL, but not on its fault"
        status=1
    else
        echo "$test fails on release 1.5's RTL as expected"
    fi
}

expect_fail error_rx_reset "^ERROR .*rx reset after .* on stream 0: ERROR reads 0*100, INCOMPLETE raised a second time"

[ $status = 0 ] && echo "BENCH 1.5 AS EXPECTED: the new run fails on release 1.5's RTL"
exit $status
