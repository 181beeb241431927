#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutate.py : mutated copy of one RTL module for an equivalence proof
# ----------------------------------------------------------------------------
# usage: mutate.py MUTATION OUTPUT
# The replaced text must occur exactly once on its line, so an edit that no
# longer matches the RTL stops the proof instead of comparing the design with
# itself.

import re
import sys


def read_mutation(path):
    fields = {}
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            key, _, value = line.partition("=")
            fields[key.strip()] = value.strip()
    for key in ("file", "line", "from", "to"):
        if key not in fields:
            sys.exit(f"mutate: {path} has no '{key}'")
    return fields


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mutate.py MUTATION OUTPUT")
    mutation = read_mutation(sys.argv[1])

    with open(mutation["file"]) as handle:
        lines = handle.readlines()
    number = int(mutation["line"])
    if number < 1 or number > len(lines):
        sys.exit(f"mutate: {mutation['file']} has no line {number}")

    original = lines[number - 1]
    if original.count(mutation["from"]) != 1:
        sys.exit(f"mutate: '{mutation['from']}' is not found exactly once on "
                 f"{mutation['file']}:{number}: {original.strip()}")
    lines[number - 1] = original.replace(mutation["from"], mutation["to"])

    # rename the module so that both versions can be read together
    text = "".join(lines)
    text, renamed = re.subn(r"^module\s+(\w+)", r"module \1_mutant", text, count=1, flags=re.M)
    if renamed != 1:
        sys.exit(f"mutate: no module header in {mutation['file']}")

    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"mutate: {mutation['file']}:{number}: {original.strip()}")
    print(f"mutate:   now {lines[number - 1].strip()}")


main()
