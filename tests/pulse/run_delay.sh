#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_delay.sh : pulse check on the routed netlist with SDF delays
# ----------------------------------------------------------------------------
set -euo pipefail

usage="usage: run_delay.sh DATABASE NETLIST SPEF_SS SPEF_FF BUILD_DIR"
database="${1:?$usage}"
netlist="${2:?$usage}"
spef_ss="${3:?$usage}"
spef_ff="${4:?$usage}"
build="${5:?$usage}"
here="$(cd "$(dirname "$0")" && pwd)"
macros="fakeram_256x64 fakeram7_128x64 fakeregfile_128x64"
models="sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/fakeregfile_128x64.sv"
ocv=$(sed -n 's/^set ocv_derate *\([0-9.]*\).*/\1/p' flow/settings.tcl)
runs="${PULSE_RUNS:-SS:high SS:low FF:high FF:low}"
mkdir -p "$build/sdf" "$build/sim"
start=$(date +%s)

for file in "$database" "$netlist" "$spef_ss" "$spef_ff"; do
    [ -s "$file" ] || { echo "PULSE CHECK FAIL: missing $file"; exit 1; }
done

# ----------------------------------------------------------------------------
# SDF, one OpenROAD session a corner
# ----------------------------------------------------------------------------

# PULSE_SDF_DIR reuses SDF and leaf lists written before, which is how a spoiled SDF is checked.
if [ -n "${PULSE_SDF_DIR:-}" ]; then
    cp "$PULSE_SDF_DIR"/{SS,FF}.{sdf,leaves} "$build/sdf/"
else
    for corner in SS FF; do
        spef=$spef_ss
        [ "$corner" = FF ] && spef=$spef_ff
        PULSE_CORNER=$corner PULSE_DB=$database PULSE_SPEF=$spef PULSE_OUT=$build/sdf THREADS=1 \
            nice openroad -exit -no_init -threads 1 -log "$build/sdf/$corner.log" "$here/write_sdf.tcl" \
            > /dev/null 2>&1 &
    done
    wait
    for corner in SS FF; do
        if ! grep -q "^SDF " "$build/sdf/$corner.log" || grep -q "ERROR" "$build/sdf/$corner.log"; then
            grep -E "ERROR|Error" "$build/sdf/$corner.log" | head -5
            echo "PULSE CHECK FAIL: no SDF at $corner"
            exit 1
        fi
    done
fi

# ----------------------------------------------------------------------------
# Netlist, models, probes and annotated delays
# ----------------------------------------------------------------------------

python3 "$here/netlist_for_sim.py" "$netlist" "$build/sim/netlist.v" --rename
python3 "$here/cell_models.py" "$build/sim/cells.v" --timed
python3 "$here/clock_network.py" "$netlist" "$build/sim/clock_cells.txt" "$build/sim/cells.v" $models
python3 "$here/probes.py" "$build/sim/probes.vh" "$netlist" "$build/sdf/SS.leaves" "$build/sdf/FF.leaves" \
    "$build/sim/cells.v" $models
for run in $runs; do
    corner=${run%:*}
    edge=${run#*:}
    python3 "$here/sdf_for_sim.py" "$build/sdf/$corner.sdf" "$build/sim/${corner}_$edge.sdf" --edge "$edge" \
        --ocv "$ocv" --macros $macros --keep "$build/sim/clock_cells.txt" \
        --leaves "$build/sdf/SS.leaves" "$build/sdf/FF.leaves"
done

# ----------------------------------------------------------------------------
# Simulation, two runs at a time
# ----------------------------------------------------------------------------

iverilog -g2012 -gspecify -ginterconnect -o "$build/sim/pulse.vvp" -s pulse_delay_tb -I "$build/sim" \
    "$here/pulse_delay_tb.v" "$build/sim/netlist.v" "$build/sim/cells.v" $models \
    > "$build/sim/compile.log" 2>&1 || { grep -v "Timing checks are not supported" "$build/sim/compile.log" | tail -20; exit 1; }

running=0
for run in $runs; do
    name=${run/:/_}
    (cd "$build/sim" && nice vvp -n pulse.vvp "+sdf=$name.sdf" > "$name.log" 2>&1) &
    running=$((running + 1))
    if [ $running -ge 2 ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

python3 "$here/pulse_summary.py" "$build" $runs
echo "run time $(( $(date +%s) - start )) s"
