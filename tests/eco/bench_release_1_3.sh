#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench_release_1_3.sh : reset-cut test of the fixed bench on release 1.3's RTL
# ----------------------------------------------------------------------------
# Usage: bench_release_1_3.sh ECO_SOURCE BUILD_DIR
# The fixed bench (ECO_SOURCE/tb) runs its reset-cut test on rtl/, release 1.3's RTL, which must fail
# it in the case of a cut frame with tag 1 and pass every other case of the test.
set -euo pipefail

source="${1:?usage: bench_release_1_3.sh ECO_SOURCE BUILD_DIR}"
build="${2:?usage: bench_release_1_3.sh ECO_SOURCE BUILD_DIR}"
mkdir -p "$build"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
nice verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --Mdir "$build/obj" --top-module rocroi_ffd_tb -o bench -j 4 -MAKEFLAGS OPT_FAST=-O1 \
    tests/reset_sweep/cell_models.sv sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/fakeregfile_128x64.sv \
    $files "$source/tb/ffd_tb_pkg.sv" "$source/tb/rocroi_ffd_tb.sv" > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; echo "BENCH 1.3 FAIL: the bench did not build"; exit 1; }

"$build/obj/bench" +verilator+seed+1 +test=reset_cut +period_ns=0.888 > "$build/reset_cut.log" 2>&1 || true
grep -E "^(CHECK reset_cut case .*errors|ERROR|BENCH)" "$build/reset_cut.log" || true

# The tag 1 case must fail on its shift, and the five other cases must pass.
status=0
grep -q "^BENCH FAIL" "$build/reset_cut.log" || { echo "BENCH 1.3 FAIL: the test passed on release 1.3"; status=1; }
grep -q "^CHECK reset_cut case rx_rst_n, last column line, tag 1: .*class event different from the model" "$build/reset_cut.log" \
    || { echo "BENCH 1.3 FAIL: the tag 1 case did not fail on its class event"; status=1; }
passed=$(grep -c "^CHECK reset_cut case .* 0 errors$" "$build/reset_cut.log" || true)
[ "$passed" = 5 ] || { echo "BENCH 1.3 FAIL: $passed of the 5 other cases passed"; status=1; }
[ $status = 0 ] && echo "BENCH 1.3 AS EXPECTED: the reset-cut test fails on release 1.3's RTL in the tag 1 case alone"
exit $status
