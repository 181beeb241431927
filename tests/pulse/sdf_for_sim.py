# ----------------------------------------------------------------------------
# sdf_for_sim.py : OpenSTA SDF into derated single delays for Icarus
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from netlist_for_sim import simulator_name

TRIPLE = re.compile(r"\(([-0-9.]*)(?::([-0-9.]*))?(?::([-0-9.]*))?\)")
IOPATH = re.compile(r"^\s*\(IOPATH\s+(\(\w+ \w+\)|\S+)\s+(\S+)\s+(.*)$")
INTERCONNECT = re.compile(r"^(\s*\(INTERCONNECT\s+)(\S+)\s+(\S+)\s+(.*?)\)\s*$")


def pin_path(path):
    # The last unescaped dot separates the instance from its pin.
    parts = re.split(r"(?<!\\)\.", path)
    if len(parts) == 1:
        return path
    instance = re.sub(r"\\(.)", r"\1", ".".join(parts[:-1]))
    return simulator_name(instance) + "." + parts[-1]


class Derate:
    def __init__(self, edge, cell, net):
        self.edge = edge
        self.cell = cell
        self.net = net

    def pick(self, triple, transition, derate):
        # In the high variant rising edges are late and falling edges early, which gives the narrowest
        # high pulse behind non-inverting clock cells; the low variant is the reverse.
        values = [float(value) for value in triple if value not in (None, "")]
        if not values:
            return None
        late = (transition == "rise") == (self.edge == "high")
        return max(values) * (1.0 + derate) if late else min(values) * (1.0 - derate)

    def delays(self, text, derate):
        triples = TRIPLE.findall(text)
        if len(triples) not in (1, 2):
            raise ValueError(text)
        rise = self.pick(triples[0], "rise", derate)
        fall = self.pick(triples[-1], "fall", derate)
        return rise, fall


def single(value):
    return "()" if value is None else f"({value:.2f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--edge", choices=("high", "low"), required=True)
    parser.add_argument("--ocv", type=float, required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--keep", required=True)
    parser.add_argument("--leaves", nargs="*", default=[])
    options = parser.parse_args()

    # Icarus finds each SDF path by a linear search of the flat netlist's scope, about 30 ms a path,
    # so only the clock tree, the controllers' cones and the probed leaves are annotated.
    keep = {simulator_name(line.strip()) for line in open(options.keep) if line.strip()}
    for path in options.leaves:
        for line in open(path):
            keep.add(simulator_name(line.split()[-1].rsplit("/", 1)[0]))
    derate = Derate(options.edge, options.ocv, options.ocv)

    counts = {"cells": 0, "iopath": 0, "merged_cond": 0, "interconnect": 0, "macro_cells": 0,
              "timing_checks": 0, "other_cells": 0, "other_interconnect": 0}
    out = open(options.target, "w")
    cell_type = None
    instance = None
    skip_depth = 0
    conditional = {}
    unconditional = set()
    pending_cond = False
    held = []

    def flush_conditional():
        # Icarus cannot read COND, so an arc with only conditional entries gets one plain entry with
        # the worst of its values for this variant.
        for (source, sink), values in conditional.items():
            if (source, sink) in unconditional:
                continue
            rises = [rise for rise, _ in values if rise is not None]
            falls = [fall for _, fall in values if fall is not None]
            late_rise = options.edge == "high"
            rise = (max(rises) if late_rise else min(rises)) if rises else None
            fall = (min(falls) if late_rise else max(falls)) if falls else None
            out.write(f"    (IOPATH {source} {sink} {single(rise)} {single(fall)})\n")
            counts["merged_cond"] += 1
        conditional.clear()
        unconditional.clear()

    for line in open(options.source):
        stripped = line.strip()

        if skip_depth:
            skip_depth += line.count("(") - line.count(")")
            continue

        # Icarus reads the typical value of a header triple, which OpenSTA leaves empty.
        header = re.match(r"^(\s*\((VOLTAGE|PROCESS|TEMPERATURE)\s+)\"?([-0-9.]+)::[-0-9.]+\"?\)", line)
        if header:
            value = header.group(3)
            out.write(f'{header.group(1)}"{value}")\n' if header.group(2) == "PROCESS" else f"{header.group(1)}{value})\n")
            continue

        if stripped == "(CELL":
            held = [line]
            continue

        if stripped.startswith("(CELLTYPE"):
            cell_type = stripped.split('"')[1]
            held.append(line)
            continue

        if stripped.startswith("(INSTANCE"):
            name = stripped[len("(INSTANCE"):-1].strip()
            instance = simulator_name(re.sub(r"\\(.)", r"\1", name)) if name else ""
            if instance and instance not in keep:
                counts["other_cells"] += 1
                skip_depth = 1
                continue
            counts["cells"] += 1
            out.write("".join(held))
            out.write(line.replace(stripped, f"(INSTANCE {instance})"))
            continue

        # Timing checks are not simulated, and the SRAM models have no specify paths.
        if stripped.startswith("(TIMINGCHECK") or (stripped.startswith("(DELAY") and cell_type in options.macros):
            if stripped.startswith("(TIMINGCHECK"):
                counts["timing_checks"] += 1
            else:
                counts["macro_cells"] += 1
            skip_depth = line.count("(") - line.count(")")
            continue

        if stripped.startswith("(COND"):
            pending_cond = True
            continue

        match = IOPATH.match(line)
        if match:
            source, sink, values = match.groups()
            rise, fall = derate.delays(values, derate.cell)
            if pending_cond:
                conditional.setdefault((source, sink), []).append((rise, fall))
                pending_cond = False
                continue
            unconditional.add((source, sink))
            out.write(f"    (IOPATH {source} {sink} {single(rise)} {single(fall)})\n")
            counts["iopath"] += 1
            continue

        match = INTERCONNECT.match(line)
        if match:
            head, driver, load, values = match.groups()
            if pin_path(load).rsplit(".", 1)[0] not in keep:
                counts["other_interconnect"] += 1
                continue
            rise, fall = derate.delays(values, derate.net)
            out.write(f"{head}{pin_path(driver)} {pin_path(load)} {single(rise)} {single(fall)})\n")
            counts["interconnect"] += 1
            continue

        if stripped == ")" and (conditional or unconditional):
            flush_conditional()

        if pending_cond:
            sys.exit(f"COND without IOPATH before: {stripped}")
        out.write(line)

    out.close()
    print("sdf for simulation:", ", ".join(f"{count} {name}" for name, count in counts.items()))


if __name__ == "__main__":
    main()
