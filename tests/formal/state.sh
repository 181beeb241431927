#!/bin/sh
# ----------------------------------------------------------------------------
# state.sh : register equality assertions between two copies of a module
# ----------------------------------------------------------------------------
# usage: state.sh TOP PARAMETERS EXCLUDED OUTPUT SOURCES...
#
# Lists every flip-flop output of TOP and writes one assertion per register
# that u_original and u_mutant hold the same value. The assertions make the
# two copies' equal state an induction hypothesis of the miter. Registers in
# EXCLUDED are left to the miter, which states when they must agree.

set -e

top=$1
parameters=$2
excluded=$3
output=$4
shift 4

for parameter in $parameters; do
    set -- "$@" -G "$parameter"
done

yosys -q -p "read_slang --top $top --ignore-assertions $*; proc; flatten; select -write $output.list t:\$dff %x:+\$dff[Q] t:\$dff %d"

test -s "$output.list"
for name in $excluded; do
    grep -Fqx "$top/$name" "$output.list" || { echo "state.sh: $top has no register $name" >&2; exit 1; }
    grep -Fvx "$top/$name" "$output.list" > "$output.kept" || true
    mv "$output.kept" "$output.list"
done
sed -e "s|^$top/\(.*\)$|    assert (u_original.\1 == u_mutant.\1);|" "$output.list" > "$output"
if grep -qv "^    assert" "$output"; then
    echo "state.sh: unexpected register name in $output" >&2
    exit 1
fi
echo "state.sh: $(wc -l < "$output") registers of $top"
