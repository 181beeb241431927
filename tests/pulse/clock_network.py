# ----------------------------------------------------------------------------
# clock_network.py : clock tree cells and controller cones of a netlist
# ----------------------------------------------------------------------------

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
MODULE = re.compile(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", re.S)
CLOCK_PORTS = ("core_clk", "rx_clk", "pclk", "scan_clk")
CONTROLLERS = ("u_core_ctrl.", "u_rx_ctrl.", "u_apb_mux.")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        for name, body in MODULE.findall(open(path).read()):
            names = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                declaration = re.sub(r"\b(logic|reg|wire)\b|\[[^\]]*\]", " ", declaration)
                names.update(re.findall(r"\w+", declaration))
            outputs[name] = names
    return outputs


def is_register(cell):
    return cell.startswith(("DFF", "SDF", "DHL", "DLL", "fake"))


def main():
    netlist, target = sys.argv[1], sys.argv[2]
    outputs = cell_outputs(sys.argv[3:])

    cells = {}
    loads = {}
    drivers = {}
    for cell, name, body in INSTANCE.findall(open(netlist).read()):
        if cell in ("module", "input", "output", "wire") or cell.startswith(("FILLER", "TAPCELL")):
            continue
        if cell not in outputs:
            sys.exit(f"no model of {cell}")
        name = net_name(name)
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in outputs[cell]:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # Forward from the clock ports through buffers, inverters, muxes and the gates' clock pins.
    keep = set()
    registers = 0
    pending = list(CLOCK_PORTS)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if is_register(cell):
                registers += 1
                continue
            keep.add(name)
            if cell.startswith("ICG") and pin != "CLK":
                continue
            for output in outputs[cell]:
                driven = pins.get(output)
                if driven and driven not in seen:
                    seen.add(driven)
                    pending.append(driven)
    tree = len(keep)

    # Back from the controllers' enable and select pins to the first register or port.
    pending = [pins[pin] for name, (cell, pins) in cells.items() if name.startswith(CONTROLLERS)
               for pin in pins if pin not in outputs[cell]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name, _ = drivers[net]
        cell, pins = cells[name]
        keep.add(name)
        if not is_register(cell):
            pending.extend(pins[pin] for pin in pins if pin not in outputs[cell])

    with open(target, "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(keep)))
    print(f"clock network: {tree} tree cells, {registers} register and macro clock pins, "
          f"{len(keep) - tree} more cells in the controllers' enable and select cones")


if __name__ == "__main__":
    main()
