#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench_release_1_6.sh : new bench cases on release 1.6's RTL
# ----------------------------------------------------------------------------
# Usage: bench_release_1_6.sh BUILD_DIR [PATCH]
set -euo pipefail

build="${1:?usage: bench_release_1_6.sh BUILD_DIR [PATCH]}"
rtl_patch="${2:-tests/cases/release_1_6_rtl.patch}"
rm -rf "${build:?}/release" "$build/flags_mended"
mkdir -p "$build"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ----------------------------------------------------------------------------
# Bench builds
# ----------------------------------------------------------------------------

# Builds the current bench on the RTL in folder $1/rtl.
build_bench() {
    local root=$1 list=""
    for file in $files; do list="$list $root/$file"; done
    nice verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --Mdir "$root/obj" --top-module rocroi_ffd_tb -o bench -j 4 -MAKEFLAGS OPT_FAST=-O1 \
        tests/reset_sweep/cell_models.sv sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/fakeregfile_128x64.sv \
        $list tb/ffd_tb_pkg.sv tb/rocroi_ffd_tb.sv > "$root/build.log" 2>&1 \
        || { tail -30 "$root/build.log"; echo "BENCH 1.6 FAIL: the bench did not build in $root"; exit 1; }
}

# Release 1.6's RTL. PATCH none keeps the current RTL, on which the run must pass, so the script must fail.
mkdir -p "$build/release"
cp -r rtl "$build/release/"
[ "$rtl_patch" = none ] || patch -s -p1 -d "$build/release" < "$rtl_patch"

# The same with the current status crossing, whose dropped flags hide the second INCOMPLETE
# of a frame that an error ends less than one rx_clk cycle before rx_rst_n falls.
mkdir -p "$build/flags_mended"
cp -r "$build/release/rtl" "$build/flags_mended/"
cp rtl/ffd_status_cross.sv "$build/flags_mended/rtl/"

build_bench "$build/release" &
build_bench "$build/flags_mended" &
wait %1 && wait %2 || exit 1

# ----------------------------------------------------------------------------
# New cases
# ----------------------------------------------------------------------------

status=0
expect_fail() {
    local root=$1 what=$2 pattern=$3
    local log="$root/error_rx_reset.log"
    [ -f "$log" ] || "$root/obj/bench" +verilator+seed+1 +test=error_rx_reset +period_ns=0.888 > "$log" 2>&1 || true
    grep -m2 -E "$pattern" "$log" | cut -c1-240 || true
    if ! grep -q "^BENCH FAIL" "$log"; then
        echo "BENCH 1.6 FAIL: error_rx_reset passed on $what"
        status=1
    elif ! grep -q -E "$pattern" "$log"; then
        echo "BENCH 1.6 FAIL: error_rx_reset failed on $what, but not on its fault"
        status=1
    else
        echo "error_rx_reset fails on $what as expected"
    fi
}

# flags lost at an rx reset soon after an error
expect_fail "$build/release" "release 1.6's RTL (lost flags)" \
    "^ERROR .*case A, .*: raises FRAME_ERR 0 0 0 0, OVERRUN 0 0 0 0, INCOMPLETE 0 0 0 0"

# a frame cut before its first line reaches the core
expect_fail "$build/release" "release 1.6's RTL (cut frame unreported)" \
    "^ERROR .*case B1, after a complete frame, .*: raises FRAME_ERR 0 0 0 0, OVERRUN 0 0 0 0, INCOMPLETE 0 0 0 0"

# a second INCOMPLETE when rx_rst_n falls within one rx_clk cycle of the error
expect_fail "$build/flags_mended" "release 1.6's RTL with the mended status crossing" \
    "^ERROR .*case A, .*d 0\.[0-9]+ rx_clk cycles.*: raises .*INCOMPLETE [0-9 ]*2"

[ $status = 0 ] && echo "BENCH 1.6 AS EXPECTED: the new cases fail on release 1.6's RTL, each on its own fault"
exit $status
