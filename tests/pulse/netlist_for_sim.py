# ----------------------------------------------------------------------------
# netlist_for_sim.py : final netlist without fill, taps or dotted names
# ----------------------------------------------------------------------------

import re
import sys

# Fill and taps carry no logic, and the routed netlist holds about 400,000 of them.
EMPTY_CELL = re.compile(r"^\s*(FILLER\w*|TAPCELL\w*)_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$")
INSTANCE = re.compile(r"^(\s*\w+\s+)\\(\S+)(\s+\()")


def simulator_name(name):
    # Icarus splits an SDF path at every dot, escaped or not, so the flat
    # netlist's dotted instance names are rewritten the same way in the
    # netlist and in the SDF.
    if "$" in name:
        sys.exit(f"instance name with a dollar sign: {name}")
    return name.replace(".", "$d").replace("[", "$l").replace("]", "$r")


def main():
    source, target = sys.argv[1], sys.argv[2]
    rename = "--rename" in sys.argv[3:]
    dropped = 0
    renamed = set()
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if EMPTY_CELL.match(line):
                dropped += 1
                continue
            if rename:
                match = INSTANCE.match(line)
                if match and match.group(1).split()[0] not in ("module", "wire", "input", "output", "inout"):
                    name = simulator_name(match.group(2))
                    if name in renamed:
                        sys.exit(f"two instances map to {name}")
                    renamed.add(name)
                    line = match.group(1) + name + match.group(3) + line[match.end():]
            out.write(line)
    print(f"netlist for simulation: {dropped} fill and tap instances dropped, {len(renamed)} instances renamed")


if __name__ == "__main__":
    main()
