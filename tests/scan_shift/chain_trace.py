# ----------------------------------------------------------------------------
# chain_trace.py : scan chain trace and simulation netlist
# ----------------------------------------------------------------------------

import re
import sys

# Cell classes by ASAP7 name
SUPPLY_PINS = {"VDD", "VSS"}
SCAN_FLOP   = re.compile(r"^SDFH")
BUFFER      = re.compile(r"^(BUF|HB\d)")
INVERTER    = re.compile(r"^(INV|CKINV)")
AND_GATE    = re.compile(r"^N?AND\d")
OR_GATE     = re.compile(r"^N?OR\d")
CLOCK_GATE  = re.compile(r"^ICG")

# Verilog lexing, where an escaped name runs to the next white space
STATEMENT   = re.compile(r"(?:\\\S+\s|[^;\\])*;", re.S)
TOKEN       = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT     = re.compile(r"(\\\S+\s)|//[^\n]*|/\*.*?\*/", re.S)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")

# The clock gates have only a state table in the Liberty, so they get this model. Its
# latch and output are blocking, so that a gated clock edge reaches its flops in the
# same time step as every other edge and before any flop's new value.
ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable_latch;

  always @*
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

"""


def fail(message):
    sys.exit(f"chain_trace: {message}")


def strip_comments(text):
    return COMMENT.sub(lambda match: match.group(1) or " ", text)


def bit_key(name, bit):
    separator = " " if name.startswith("\\") else ""
    return f"{name}{separator}[{bit}]"


def net_key(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE_NAME.match(name) else token
    return token


# ----------------------------------------------------------------------------
# Cell model ports
# ----------------------------------------------------------------------------

def model_ports(paths):
    """Port directions of every module in the given model files."""
    ports = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            directions = {}
            direction = None
            for token in TOKEN.findall(match.group(2)):
                if token in ("input", "output", "inout"):
                    direction = token
                elif token == ";":
                    direction = None
                elif direction and SIMPLE_NAME.match(token) and token not in ("wire", "reg", "logic", "signed"):
                    directions.setdefault(token, direction)
            ports[match.group(1)] = directions
    return ports


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.text = strip_comments(open(path).read())
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.connections = {}
        self.assigns = []
        self.statements = []
        self.module = None
        self.parse()

    def parse(self):
        for match in STATEMENT.finditer(self.text):
            tokens = TOKEN.findall(match.group(0))
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword == "endmodule":
                fail("the netlist holds more than one module")
            if keyword == "module":
                kind = "header"
                self.module = tokens[1]
            elif keyword in ("input", "output", "inout"):
                kind = "port"
                self.read_declaration(tokens, self.ports)
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                kind = "wire"
                self.read_declaration(tokens, self.vectors)
            elif keyword == "assign":
                kind = "assign"
                self.read_assign(tokens)
            else:
                kind = "instance"
                self.read_instance(tokens, match.start())
            self.statements.append((kind, match.start(), match.end(), tokens))

    def read_declaration(self, tokens, table):
        kind = tokens[0]
        position = 1
        bits = [None]
        if tokens[position] == "[":
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            bits = list(range(min(high, low), max(high, low) + 1))
            position += 5
        for token in tokens[position:]:
            if token not in (",", ";"):
                table[net_key(token)] = (kind, bits)

    def read_assign(self, tokens):
        body = tokens[1:-1]
        equal = body.index("=")
        left = self.expression(body[:equal])
        right = self.expression(body[equal + 1:])
        if len(left) != len(right):
            fail(f"assign of unequal widths: {' '.join(tokens)}")
        self.assigns.extend(zip(left, right))

    def expression(self, tokens):
        """Bits of a connection, most significant first."""
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                width, value = token.split("'")
                base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
                digits = value[1:].replace("_", "")
                if re.search(r"[xXzZ]", digits):
                    bits.extend(["1'bx"] * int(width))
                else:
                    number = int(digits, base)
                    bits.extend(f"1'b{(number >> k) & 1}" for k in reversed(range(int(width))))
                position += 1
                continue
            name = net_key(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                high = int(tokens[position + 2])
                if tokens[position + 3] == ":":
                    low = int(tokens[position + 4])
                    step = -1 if high >= low else 1
                    bits.extend(bit_key(name, k) for k in range(high, low + step, step))
                    position += 6
                else:
                    bits.append(bit_key(name, high))
                    position += 4
                continue
            vector = self.ports.get(name) or self.vectors.get(name)
            if vector and vector[1] != [None]:
                bits.extend(bit_key(name, k) for k in reversed(vector[1]))
            else:
                bits.append(name)
            position += 1
        return bits

    def read_instance(self, tokens, start):
        master, name = tokens[0], net_key(tokens[1])
        if tokens[2] != "(":
            fail(f"cannot read the statement at offset {start}: {' '.join(tokens[:6])}")
        pins = {}
        raw = {}
        position = 3
        while tokens[position] == ".":
            pin = tokens[position + 1]
            depth = 0
            end = position + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self.expression(tokens[position + 3:end])
            raw[pin] = " ".join(tokens[position + 3:end]) + " "
            position = end + 1
            if tokens[position] == ",":
                position += 1
        self.instances[name] = (master, pins)
        self.connections[name] = raw


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, ports):
        self.netlist = netlist
        self.ports = ports
        self.drivers = {}
        self.pins = {}
        for name, (direction, bits) in netlist.ports.items():
            if direction == "input":
                for bit in bits:
                    key = name if bit is None else bit_key(name, bit)
                    self.add_driver(key, ("port", key))
        for name, (master, pins) in netlist.instances.items():
            directions = ports.get(master, {})
            single = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    single[pin] = bits[0]
                if directions.get(pin) == "output":
                    for k, bit in enumerate(reversed(bits)):
                        label = pin if len(bits) == 1 else f"{pin}[{k}]"
                        self.add_driver(bit, ("cell", name, label))
            self.pins[name] = single
        for left, right in netlist.assigns:
            self.add_driver(left, ("alias", right))

    def add_driver(self, net, driver):
        if net.startswith("1'b"):
            return
        self.drivers.setdefault(net, []).append(driver)

    def driver(self, net):
        if net.startswith("1'b"):
            return ("constant", net)
        found = self.drivers.get(net, [])
        if len(found) > 1:
            return ("multiple", net)
        return found[0] if found else None

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def inputs(self, instance):
        directions = self.ports.get(self.master(instance), {})
        return [pin for pin in self.pins[instance] if directions.get(pin) == "input"]

    def shift_value(self, net, depth=0):
        """Value of a net in shift mode, where it follows from ports and tie cells alone."""
        driver = self.driver(net)
        if driver is None or depth > 64:
            return None
        kind = driver[0]
        if kind == "constant":
            return {"1'b0": 0, "1'b1": 1}.get(driver[1])
        if kind == "port":
            return 1 if driver[1] in ("test_mode", "scan_en") else None
        if kind == "alias":
            return self.shift_value(driver[1], depth + 1)
        if kind != "cell":
            return None
        master = self.master(driver[1])
        if master.startswith("TIEHI"):
            return 1
        if master.startswith("TIELO"):
            return 0
        inputs = self.inputs(driver[1])
        if (BUFFER.match(master) or INVERTER.match(master)) and len(inputs) == 1:
            value = self.shift_value(self.pins[driver[1]][inputs[0]], depth + 1)
            if value is None or BUFFER.match(master):
                return value
            return 1 - value
        return None

    def trace(self, index):
        """Walk back from scan_out[index] through SI pins to a port or a fault."""
        net = f"scan_out[{index}]"
        flops = []
        parity = 0
        passed = {"buffers": 0, "inverters": 0, "gates": 0}
        seen = set()
        while True:
            if net in seen:
                return flops, parity, passed, f"loop at net {net}"
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                return flops, parity, passed, f"net {net} has no driver"
            kind = driver[0]
            if kind == "constant":
                return flops, parity, passed, f"reaches the constant {driver[1]}"
            if kind == "multiple":
                return flops, parity, passed, f"net {net} has more than one driver"
            if kind == "port":
                if driver[1] == f"scan_in[{index}]":
                    return flops, parity, passed, None
                return flops, parity, passed, f"reaches port {driver[1]}"
            if kind == "alias":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            master = self.master(instance)
            inputs = self.inputs(instance)
            if master.startswith("TIE"):
                return flops, parity, passed, f"reaches the tie cell {instance}"
            if SCAN_FLOP.match(master):
                if pin not in ("Q", "QN"):
                    return flops, parity, passed, f"leaves {instance} by pin {pin}"
                if "SI" not in self.pins[instance]:
                    return flops, parity, passed, f"SI of {instance} is open"
                flops.append(instance)
                parity ^= pin == "QN"
                net = self.pins[instance]["SI"]
            elif (BUFFER.match(master) or INVERTER.match(master)) and len(inputs) == 1:
                inverting = INVERTER.match(master) is not None
                passed["inverters" if inverting else "buffers"] += 1
                parity ^= inverting
                net = self.pins[instance][inputs[0]]
            elif AND_GATE.match(master) or OR_GATE.match(master):
                enabling = 1 if AND_GATE.match(master) else 0
                open_inputs = []
                for side in inputs:
                    value = self.shift_value(self.pins[instance][side])
                    if value is None:
                        open_inputs.append(side)
                    elif value != enabling:
                        return flops, parity, passed, f"{instance} ({master}) is blocked by pin {side} in shift"
                if len(open_inputs) != 1:
                    return flops, parity, passed, f"{instance} ({master}) has {len(open_inputs)} inputs not set by the test ports"
                passed["gates"] += 1
                parity ^= master.startswith("N")
                net = self.pins[instance][open_inputs[0]]
            else:
                return flops, parity, passed, f"passes {instance} ({master}), which the trace does not follow"


# ----------------------------------------------------------------------------
# Simulation netlist
# ----------------------------------------------------------------------------

def write_simulation_netlist(netlist, ports, path):
    skipped = {}
    missing = {}
    with open(path, "w") as out:
        out.write("// Generated by tests/scan_shift/chain_trace.py from the flow's netlist\n")
        for kind, start, end, tokens in netlist.statements:
            if kind == "instance":
                master, pins = netlist.instances[net_key(tokens[1])]
                logic_pins = [pin for pin in pins if pin not in SUPPLY_PINS]
                if master not in ports:
                    if logic_pins:
                        missing[master] = missing.get(master, 0) + 1
                    else:
                        skipped[master] = skipped.get(master, 0) + 1
                    continue
                if len(logic_pins) != len(pins):
                    raw = netlist.connections[net_key(tokens[1])]
                    connections = ",\n    ".join(f".{pin}({raw[pin]})" for pin in logic_pins)
                    out.write(f" {master} {tokens[1]} ({connections});\n")
                    continue
            out.write(netlist.text[start:end].lstrip("\n") + "\n")
        out.write("endmodule\n")
    if missing:
        fail("no model for " + ", ".join(f"{name} ({count})" for name, count in sorted(missing.items())))
    return skipped


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) < 4:
        sys.exit("usage: chain_trace.py NETLIST BUILD_DIR MODEL_FILE...")
    netlist_path, build = sys.argv[1], sys.argv[2]
    model_files = sys.argv[3:]

    netlist = Netlist(netlist_path)
    ports = model_ports(model_files)

    # Clock gates
    clock_gates = sorted({master for master, _ in netlist.instances.values() if CLOCK_GATE.match(master)})
    with open(f"{build}/clock_gates.v", "w") as out:
        out.write("// Generated by tests/scan_shift/chain_trace.py for the clock gates in the netlist\n\n")
        for master in clock_gates:
            out.write(ICG_MODEL.format(name=master))
    ports.update(model_ports([f"{build}/clock_gates.v"]))

    skipped = write_simulation_netlist(netlist, ports, f"{build}/netlist.v")
    print(f"trace: {len(netlist.instances)} instances, {sum(skipped.values())} without logic left out")

    # Chain ports
    scan_in = netlist.ports.get("scan_in", (None, []))
    scan_out = netlist.ports.get("scan_out", (None, []))
    if scan_in[0] != "input" or scan_out[0] != "output" or None in scan_in[1] + scan_out[1]:
        fail("scan_in and scan_out must be an input and an output bus")
    if scan_in[1] != scan_out[1] or scan_in[1] != list(range(len(scan_in[1]))):
        fail(f"scan_in has bits {scan_in[1]} and scan_out {scan_out[1]}")
    chains = len(scan_in[1])

    # Trace
    design = Design(netlist, ports)
    errors = 0
    chained = set()
    lengths = []
    with open(f"{build}/chains.txt", "w") as table, open(f"{build}/trace.rpt", "w") as report:
        report.write("# Generated by tests/scan_shift/chain_trace.py: chain members from scan_in to scan_out\n")
        for index in range(chains):
            flops, parity, passed, fault = design.trace(index)
            flops.reverse()
            if fault:
                errors += 1
                print(f"trace chain {index:2d}: FAIL, {fault} after {len(flops)} flops")
            overlap = chained.intersection(flops)
            if overlap:
                errors += 1
                fault = fault or "shares flops with another chain"
                print(f"trace chain {index:2d}: FAIL, {len(overlap)} flops also on another chain")
            chained.update(flops)
            lengths.append(len(flops))
            table.write(f"{len(flops)} {parity} {1 if fault else 0}\n")
            report.write(f"chain {index} length {len(flops)} parity {parity} buffers {passed['buffers']}"
                         f" inverters {passed['inverters']} gates {passed['gates']} {fault or 'ok'}\n")
            for flop in flops:
                report.write(f"  {flop}\n")

    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    outside = scan_flops - chained
    if outside:
        errors += 1
        print(f"trace: FAIL, {len(outside)} scan flops are on no chain, first {sorted(outside)[0]}")
    print(f"trace: {chains} chains, {len(chained)} of {len(scan_flops)} scan flops on them")

    with open(f"{build}/chains.env", "w") as out:
        out.write(f"CHAINS={chains}\nMAX_LENGTH={max(lengths)}\nTRACE_ERRORS={errors}\n")


if __name__ == "__main__":
    main()
