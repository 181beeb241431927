#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutate.py : mutated copy of one RTL module for an equivalence proof
# ----------------------------------------------------------------------------
# usage: mutate.py MUTATION OUTPUT
# The edit is anchored on the text it replaces, which must occur exactly once
# in the file. A line number would silently point at other code once the RTL
# moves, and an edit that no longer matches would compare the design with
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
    for key in ("file", "from", "to"):
        if not fields.get(key):
            sys.exit(f"mutate: {path} has no '{key}'")
    if "line" in fields:
        sys.exit(f"mutate: {path} names a line; anchor the edit on its text")
    return fields


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mutate.py MUTATION OUTPUT")
    mutation = read_mutation(sys.argv[1])
    source, before, after = mutation["file"], mutation["from"], mutation["to"]

    with open(source) as handle:
        text = handle.read()

    found = text.count(before)
    if found != 1:
        sys.exit(f"mutate: '{before}' is found {found} times in {source}, not once")
    position = text.index(before)
    number = text.count("\n", 0, position) + 1
    original = text.splitlines()[number - 1]
    text = text.replace(before, after)
    mutated = text.splitlines()[number - 1]

    # rename the module so that both versions can be read together
    text, renamed = re.subn(r"^module\s+(\w+)", r"module \1_mutant", text, count=1, flags=re.M)
    if renamed != 1:
        sys.exit(f"mutate: no module header in {source}")

    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"mutate: {source}:{number}: {original.strip()}")
    print(f"mutate:   now {mutated.strip()}")


main()
