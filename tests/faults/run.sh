#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : one-line RTL faults that a bench run must catch
# ----------------------------------------------------------------------------
# Usage: tests/faults/run.sh BUILD_DIR CASE...
# Each CASE names one RTL file, the text to replace (found exactly once, by
# tests/formal/mutate.py), its replacement, the bench run (test) and a pattern
# (expect) that the run's log must hold. For each case the bench is built on a
# copy of rtl/ with the fault and the run is made with seed 1. A case is caught
# when the run ends in BENCH FAIL and its log matches the pattern; the script
# passes only when every case is caught.
set -euo pipefail

build="${1:?usage: run.sh BUILD_DIR CASE...}"
shift
[ $# -gt 0 ] || { echo "FAULTS FAIL: no case given"; exit 1; }

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

field() {
    sed -n "s/^$2 *= *//p" "$1"
}

status=0
for case in "$@"; do
    name=$(basename "$case" .fault)
    root="$build/$name"
    test=$(field "$case" test)
    expect=$(field "$case" expect)
    target=$(field "$case" file)
    if [ -z "$test" ] || [ -z "$expect" ] || [ -z "$target" ]; then
        echo "FAULTS FAIL: $name: the case needs file, test and expect"
        status=1
        continue
    fi

    # RTL copy with the fault
    rm -rf "${root:?}"
    mkdir -p "$root"
    cp -r rtl "$root/"
    python3 tests/formal/mutate.py --keep-name "$case" "$root/$target" > "$root/mutate.log" 2>&1 \
        || { cat "$root/mutate.log"; echo "FAULTS FAIL: $name: the fault does not apply"; status=1; continue; }
    sed 's/^/  /' "$root/mutate.log"

    # bench build on the copy
    list=""
    for file in $files; do list="$list $root/$file"; done
    if ! nice verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --Mdir "$root/obj" --top-module rocroi_ffd_tb -o bench -j 4 -MAKEFLAGS OPT_FAST=-O1 \
        tests/reset_sweep/cell_models.sv sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/fakeregfile_128x64.sv \
        $list tb/ffd_tb_pkg.sv tb/rocroi_ffd_tb.sv > "$root/build.log" 2>&1; then
        tail -30 "$root/build.log"
        echo "FAULTS FAIL: $name: the bench did not build"
        status=1
        continue
    fi

    # the run
    log="$root/$test.log"
    timeout 1800 "$root/obj/bench" +verilator+seed+1 +test="$test" +seed=1 +period_ns=0.888 > "$log" 2>&1 || true
    grep -m3 -E "^ERROR" "$log" | cut -c1-240 | sed 's/^/  /' || true
    if grep -q "^BENCH PASS" "$log"; then
        echo "FAULTS FAIL: $name: test=$test passed with the fault"
        status=1
    elif ! grep -q "^BENCH FAIL" "$log"; then
        tail -5 "$log"
        echo "FAULTS FAIL: $name: test=$test ended without a verdict"
        status=1
    elif ! grep -q -E "$expect" "$log"; then
        echo "FAULTS FAIL: $name: test=$test failed, but not on the fault's pattern"
        status=1
    else
        echo "fault $name: caught by test=$test"
    fi
done

[ $status = 0 ] && echo "FAULTS PASS: $# of $# faults caught"
exit $status
