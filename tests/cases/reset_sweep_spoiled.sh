#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_sweep_spoiled.sh : RTL copies that a lone reset corrupts
# ----------------------------------------------------------------------------
# The reset sweep must fail on both copies, each on its own crossing.
# lone_fifo_clear: the tile FIFO read pointer clears on a core reset alone.
# lone_config_clear: the core's configuration copy and acknowledge toggle clear
# on a core reset alone, which drops the configuration that the apb domain sent.
set -euo pipefail

build="${1:?usage: reset_sweep_spoiled.sh BUILD_DIR}"
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Spoiled copies
# ----------------------------------------------------------------------------

spoil() {
    local name="$1" file="$2" old="$3" new="$4"
    rm -rf "${build:?}/$name"
    mkdir -p "$build/$name"
    cp -r rtl "$build/$name/"
    python3 - "$build/$name/rtl/$file" "$old" "$new" <<'PY'
import sys

path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: '{old}' not found once")
open(path, "w").write(text.replace(old, new))
PY
}

spoil lone_fifo_clear ffd_tile_fifo.sv \
    "assign rd_clear   = rd_reset && rd_peer_reset;" \
    "assign rd_clear   = rd_reset;"
spoil lone_config_clear ffd_cfg_cross.sv \
    "assign dst_clear = dst_reset & dst_peer_reset;" \
    "assign dst_clear = dst_reset;"

# ----------------------------------------------------------------------------
# Sweeps on both copies
# ----------------------------------------------------------------------------

result=0

check_case() {
    local name="$1" plusargs="$2" expected="$3"
    local log="$build/$name.log"
    if tests/reset_sweep/run.sh "$build/$name/sim" "$build/$name" "$plusargs" > "$log" 2>&1; then
        echo "case $name: the reset sweep passed a spoiled RTL"
        result=1
    elif grep -q "^RESET SWEEP FAIL" "$log" && grep -Eq "$expected" "$build/$name/sim/part0.log"; then
        echo "case $name: rejected, $(grep -c '^SWEEP point [0-9]* FAILED' "$build/$name/sim/part0.log") failed points"
        grep -Em2 "$expected" "$build/$name/sim/part0.log"
    else
        echo "case $name: rejected, but not for: $expected"
        result=1
    fi
}

check_case lone_fifo_clear "+sweep=fifo +kinds=core_rst_n" \
    "tile FIFO read pointer jumped|tile FIFO delivered a corrupted"
check_case lone_config_clear "+sweep=cfg_core +kinds=core_rst_n" \
    "core configuration [0-9a-f]* differs|core configuration acknowledge moved"

exit $result
