#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# wire_rc_foreign_spef.sh : SPEFs that do not belong to the database
# ----------------------------------------------------------------------------
# The wire RC fit must refuse both copies rather than fit on the few nets left.
set -euo pipefail

lengths="${1:?usage: wire_rc_foreign_spef.sh LENGTHS SPEF BUILD_DIR}"
spef="${2:?usage: wire_rc_foreign_spef.sh LENGTHS SPEF BUILD_DIR}"
build="${3:?usage: wire_rc_foreign_spef.sh LENGTHS SPEF BUILD_DIR}"
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Spoiled copies
# ----------------------------------------------------------------------------

# Every net name moves under another block's prefix, as in the extraction of another level.
awk '/^\*NAME_MAP/ { names = 1 } /^\*PORTS/ { names = 0 }
     names && /^\*[0-9]+ / { $2 = "other_block/" $2 } { print }' "$spef" > "$build/renamed.spef"

# Only the first fifth of the nets is kept, as in an extraction cut short.
total=$(grep -c '^\*D_NET' "$spef")
awk -v keep=$((total / 5)) '/^\*D_NET/ { count++ } count <= keep { print }' \
    "$spef" > "$build/truncated.spef"

# ----------------------------------------------------------------------------
# Fit on both copies
# ----------------------------------------------------------------------------

result=0
for name in renamed truncated; do
    if python3 flow/fit_wire_rc.py fit --lengths "$lengths" --spef "$build/$name.spef" --run "case $name" \
        --output "$build/$name.tcl" > "$build/$name.log" 2>&1; then
        echo "case $name: the fit accepted a SPEF that does not match the database"
        result=1
    elif grep -q "^Error: SPEF names [0-9]* of the database's [0-9]* routed signal nets" "$build/$name.log"; then
        echo "case $name: rejected, $(grep '^Error' "$build/$name.log" | cut -c8-)"
    else
        echo "case $name: failed for another reason"
        cat "$build/$name.log"
        result=1
    fi
    if [ -e "$build/$name.tcl" ]; then
        echo "case $name: an RC file was written"
        result=1
    fi
done
exit $result
