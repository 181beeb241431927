#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : one mutant equivalence proof in its own work folder
# ----------------------------------------------------------------------------
# usage: tests/formal/run.sh NAME WORK [MUTATION]
# MUTATION replaces the proof's own edit, for the cases that must fail. Only a
# completed PASS returns 0; a time-out or an undecided proof does not.

set -e

name=$1
work=$2
mutation=${3:-tests/formal/$name/mutation}

if [ -z "$name" ] || [ -z "$work" ] || [ ! -d "tests/formal/$name" ]; then
    echo "usage: tests/formal/run.sh NAME WORK [MUTATION]" >&2
    exit 2
fi

# sources and the mutated module
rm -rf "$work"
mkdir -p "$work"
cp rtl/*.sv "$work"/
cp tests/formal/"$name"/*.sv tests/formal/"$name"/*.sby "$work"/
python3 tests/formal/mutate.py "$mutation" "$work"/mutant.sv

# register equality of the two copies, for miters proven by induction
field() {
    sed -n "s/^$1 *= *//p" tests/formal/"$name"/mutation
}
top=$(field top)
if [ -n "$top" ]; then
    sources=""
    for source in $(field sources); do
        sources="$sources $work/$source"
    done
    sh tests/formal/state.sh "$top" "$(field parameters)" "$(field unequal)" "$work"/equal.svh $sources
fi

# proof
cd "$work"
start=$(date +%s)
status=0
timeout 3600 nice sby -f "$name".sby > sby.log 2>&1 || status=$?
echo "$name: $(grep -E 'DONE \(' sby.log | tail -1 | sed 's/.*DONE/DONE/'), $(( $(date +%s) - start )) s"
exit $status
