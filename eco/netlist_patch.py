#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_patch.py : gate-level patch between two synthesized netlists
# ----------------------------------------------------------------------------
"""Writes the functional patch that carries a new synthesis into a routed layout.

Every register, macro input and output port of the new netlist is compared with
the old one by the structure of its fan-in cone, hashed down to registers,
macros, ports and constants. Only the points whose cones differ are patched.
Each such cone is copied from the new netlist gate by gate, and a copy stops at
any net whose cone the old netlist already has: that net is then taken from the
layout, at the output of the old driver or of the buffers that the flow put
behind it. The patched point keeps the layout's buffers in front of it, so that
hold buffers stay where they were.

usage: netlist_patch.py OLD_SYNTH NEW_SYNTH LAYOUT_NETLIST LIB_DIR OUT_JSON
"""

import glob
import gzip
import hashlib
import json
import re
import sys

PREFIX = "eco_fix"

# ------------------------------------------------------------- Liberty


def read_liberty(lib_dir):
    """Pin directions and output functions of every cell."""
    directions = {}
    functions = {}
    for path in sorted(glob.glob(lib_dir + "/*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return directions, functions


# ------------------------------------------------------------- Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.cells = {}
        self.ports = {}
        self.alias = {}
        self.buses = {}
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("module", "endmodule", "wire", "reg"):
                if head == "wire":
                    self.declare(tokens[1:], None)
                continue
            if head in ("input", "output", "inout"):
                self.declare(tokens[1:], head)
                continue
            if head == "endmodule":
                continue
            if head == "assign":
                left, right = self.split_assign(tokens[1:])
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue
            self.instance(tokens)

    def declare(self, tokens, direction):
        width = None
        if tokens and tokens[0] == "[":
            msb, lsb = int(tokens[1]), int(tokens[3])
            width = (msb, lsb)
            tokens = tokens[5:]
        for token in tokens:
            if token == ",":
                continue
            name = plain(token)
            if width:
                self.buses[name] = width
            if direction:
                if width:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction

    def expression(self, tokens, position):
        """Bits of a net expression, most significant first."""
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = self.expression(tokens, position)
                bits += part
            return bits, position + 1
        if re.match(r"\d+'[bhd]", token):
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:], base)
            width = int(width)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))], position + 1
        name = plain(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            index = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                bits = [f"{name}[{bit}]" for bit in range(index, low - 1, -1)]
                return bits, position + 5
            return [f"{name}[{index}]"], position + 3
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position
        return [name], position

    def split_assign(self, tokens):
        equal = tokens.index("=")
        left, _ = self.expression(tokens[:equal], 0)
        right, _ = self.expression(tokens[equal + 1:], 0)
        return left, right

    def instance(self, tokens):
        kind = tokens[0]
        name = plain(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    position += 1
                    continue
                bits, position = self.expression(tokens, position)
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{offset}]"] = bit
            else:
                position += 1
        self.cells[name] = (kind, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def connect(self, directions):
        self.driver = {}
        self.loads = {}
        for name, (kind, pins) in self.cells.items():
            table = directions.get(kind, {})
            for pin, net in pins.items():
                net = self.resolve(net)
                base = pin.split("[")[0]
                if table.get(pin, table.get(base)) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


# ------------------------------------------------------------- simulation

WIDTH = 4096
MASK = (1 << WIDTH) - 1
BUFFER = re.compile(r"^(BUF|HB)")


def leaf_value(name):
    """Random bits of a register output, macro output or port, equal in every netlist.

    The bits come in groups of one probability each (1/8 to 7/8), so that wide
    decodes toggle too and rare nets are told apart."""
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest(), "little")
    import random
    generator = random.Random(seed)
    value = 0
    group = WIDTH // 8
    for index, ones in enumerate((1, 2, 3, 4, 4, 5, 6, 7)):
        bits = 0
        for _ in range(group):
            bits = (bits << 1) | (generator.randrange(8) < ones)
        value |= bits << (index * group)
    return value


class Simulation:
    def __init__(self, netlist, directions, functions):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.compiled = {}
        self.value = {}

    def is_leaf(self, kind):
        table = self.functions.get(kind)
        if not table:
            return True
        return any("IQ" in text for text in table.values())

    def evaluator(self, kind, pin):
        key = (kind, pin)
        if key not in self.compiled:
            text = self.functions[kind][pin]
            text = text.replace("!", " ~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
            self.compiled[key] = eval("lambda v: (" + text + ") & MASK", {"MASK": MASK})
        return self.compiled[key]

    def of(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.value[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.value[current] = leaf_value("port:" + current)
                stack.pop()
                continue
            name, pin = driver
            kind, pins = self.netlist.cells[name]
            if self.is_leaf(kind):
                self.value[current] = leaf_value(f"reg:{name}/{pin}")
                stack.pop()
                continue
            inputs = {p: self.netlist.resolve(n) for p, n in pins.items() if p != pin}
            missing = [n for n in inputs.values() if n not in self.value]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.value[n] for p, n in inputs.items()}
            self.value[current] = self.evaluator(kind, pin)(values)
            stack.pop()
        return self.value[net]


def sinks(netlist, simulation):
    """Points that a functional change can reach: register and macro inputs, output ports."""
    points = {}
    for name, (kind, pins) in netlist.cells.items():
        if not simulation.is_leaf(kind):
            continue
        table = simulation.directions.get(kind, {})
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if table.get(pin, table.get(base)) != "output":
                points[f"{name}/{pin}"] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[f"port:{port}"] = port
    return points


# ------------------------------------------------------------- main


def main():
    old_path, new_path, layout_path, lib_dir, out_path = sys.argv[1:6]
    directions, functions = read_liberty(lib_dir)

    old = Netlist(old_path)
    new = Netlist(new_path)
    layout = Netlist(layout_path)
    for netlist in (old, new, layout):
        netlist.connect(directions)
    old_sim = Simulation(old, directions, functions)
    new_sim = Simulation(new, directions, functions)
    layout_sim = Simulation(layout, directions, functions)

    # Changed points, by the values of their nets
    old_points = sinks(old, old_sim)
    new_points = sinks(new, new_sim)
    for point in old_points:
        if point not in new_points:
            sys.exit(f"netlist_patch: {point} is gone from the new netlist")
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            sys.exit(f"netlist_patch: {point} is new; a new register needs a patch of its own")
        if new_sim.of(net) != old_sim.of(old_points[point]):
            changed.append(point)

    # Layout nets by value; a driver that is not a buffer is preferred
    by_value = {}
    for net, (name, pin) in layout.driver.items():
        kind = layout.cells[name][0]
        value = layout_sim.of(net)
        rank = 1 if BUFFER.match(kind) else 0
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)
    for port, direction in layout.ports.items():
        if direction == "input":
            by_value.setdefault(layout_sim.of(port), (2, port))

    cells = []
    made = {}

    def realize(net):
        net = new.resolve(net)
        if net in made:
            return made[net]
        value = new_sim.of(net)
        if value in (0, MASK):
            made[net] = {"constant": int(value == MASK)}
            return made[net]
        if value in by_value:
            made[net] = {"net": by_value[value][1]}
            return made[net]
        if (~value & MASK) in by_value:
            index = len(cells)
            made[net] = {"net": f"{PREFIX}_net_{index}", "new": True}
            cells.append({"name": f"{PREFIX}_cell_{index}", "master": "INVx1_ASAP7_75t_R", "source": None,
                          "output": "Y", "output_net": made[net]["net"],
                          "inputs": {"A": {"net": by_value[~value & MASK][1]}}})
            return made[net]
        driver = new.driver.get(net)
        if driver is None or new_sim.is_leaf(new.cells[driver[0]][0]):
            sys.exit(f"netlist_patch: no layout net for {net}")
        name, output = driver
        kind, pins = new.cells[name]
        index = len(cells)
        made[net] = {"net": f"{PREFIX}_net_{index}", "new": True}
        cell = {"name": f"{PREFIX}_cell_{index}", "master": kind, "source": name,
                "output": output, "output_net": made[net]["net"], "inputs": {}}
        cells.append(cell)
        for pin, source in sorted(pins.items()):
            if pin != output:
                cell["inputs"][pin] = realize(source)
        return made[net]

    # Each point is patched in front of the layout's own buffers on its net
    points = []
    for point in changed:
        if point.startswith("port:"):
            sys.exit(f"netlist_patch: output port {point} changed; not supported")
        instance, pin = point.rsplit("/", 1)
        if instance not in layout.cells:
            sys.exit(f"netlist_patch: register {instance} is not in the layout")
        target = realize(new_points[point])
        load = (instance, pin)
        net = layout.resolve(layout.cells[instance][1][pin])
        while True:
            name, output = layout.driver[net]
            kind, pins = layout.cells[name]
            if not BUFFER.match(kind) or len(layout.loads.get(net, [])) != 1:
                break
            load = (name, [p for p in pins if p != output][0])
            net = layout.resolve(pins[load[1]])
        points.append({"register": instance, "register_pin": pin, "instance": load[0], "pin": load[1],
                       "old_net": net, "source": target})

    patch = {
        "generator": "eco/netlist_patch.py",
        "old_synthesis": old_path,
        "new_synthesis": new_path,
        "layout": layout_path,
        "points_compared": len(new_points),
        "changed_points": points,
        "cells": cells,
    }
    with open(out_path, "w") as handle:
        json.dump(patch, handle, indent=1)
        handle.write("\n")

    print(f"points compared {len(new_points)}")
    print(f"points changed  {len(points)}")
    for point in points:
        source = point["source"].get("net", point["source"].get("constant"))
        print(f"  {point['register']}/{point['register_pin']}  at {point['instance']}/{point['pin']}"
              f"  {point['old_net']} -> {source}")
    print(f"cells added     {len(cells)}")
    for cell in cells:
        inputs = " ".join(f"{pin}={source.get('net', source.get('constant'))}" for pin, source in cell["inputs"].items())
        print(f"  {cell['name']}  {cell['master']}  {cell['output']}={cell['output_net']}  {inputs}")


if __name__ == "__main__":
    main()
