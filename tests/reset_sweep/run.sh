#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : build and run the reset sweep in Verilator
# ----------------------------------------------------------------------------
# Usage: run.sh BUILD_DIR [RTL_ROOT] ["PLUSARGS" ...]
# Each further argument is one process with its own plusargs. With none the
# sweep runs in two processes, split by crossing.
set -euo pipefail

build="${1:?usage: run.sh BUILD_DIR [RTL_ROOT] [PLUSARGS...]}"
rtl_root="${2:-.}"
shift $(( $# < 2 ? $# : 2 ))
seed="${SWEEP_SEED:-1}"
jobs="${SWEEP_JOBS:-2}"
here="$(cd "$(dirname "$0")" && pwd)"
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' "$rtl_root")
start=$(date +%s)
nice verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --Mdir "$build/obj" --top-module ffd_reset_sweep_tb -o sweep -j "$jobs" -MAKEFLAGS OPT_FAST=-O2 \
    "$here/cell_models.sv" sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/fakeregfile_128x64.sv \
    $files tb/ffd_tb_pkg.sv tb/rocroi_ffd_tb.sv tb/ffd_reset_sweep_tb.sv \
    > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
echo "build: $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Random flop values at time zero give the random start state.
common="+verilator+seed+$seed +verilator+rand+reset+2 +test=reset_sweep +seed=$seed +timeout_us=2000000"

if [ $# -gt 0 ]; then
    parts=("$@")
else
    parts=("+sweep=fifo,cfg_rx,status_rx" "+sweep=cfg_core,status_core")
fi

start=$(date +%s)
pids=()
for index in "${!parts[@]}"; do
    # shellcheck disable=SC2086
    nice "$build/obj/sweep" $common ${parts[$index]} > "$build/part$index.log" 2>&1 &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid" || true
done
seconds=$(( $(date +%s) - start ))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

result=0
points=0
for index in "${!parts[@]}"; do
    log="$build/part$index.log"
    echo "part $index: ${parts[$index]}"
    grep -E "^SWEEP (calibration|crossing|fifo|cfg_|status_|MISS|[0-9]+ points)|^RESET SWEEP|^ERROR" "$log" | head -80 || true
    count=$(sed -n 's/^SWEEP \([0-9]*\) points,.*/\1/p' "$log" | tail -1)
    points=$(( points + ${count:-0} ))
    if ! grep -q "^RESET SWEEP PASS" "$log" || [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ]; then
        result=1
    fi
done

if [ $result -eq 0 ]; then
    echo "RESET SWEEP PASS: $points points in $seconds s, seed $seed"
else
    echo "RESET SWEEP FAIL: $points points in $seconds s, seed $seed (logs in $build)"
fi
exit $result
