#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fit_wire_rc.py : fit wire RC per layer to an extraction
# ----------------------------------------------------------------------------

import argparse
import itertools
import math
import os
import subprocess
import sys

# The RC networks are small, so threaded BLAS only adds contention on a shared machine.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]

# Below this routed length a net's load is mostly pin access and vias, so it stays out of the fit.
MIN_FIT_LENGTH_UM = 5.0

# A SPEF that names fewer of the database's routed nets than this is taken as another design.
MIN_MATCHED_SHARE = 0.95
MIN_MATCHED_NETS = 1000

LONG_NETS = 500

SPEF_SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
              "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class FitError(Exception):
    pass


def key(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Platform RC
# ----------------------------------------------------------------------------

def read_set_rc(path):
    layers = {}
    signal = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if words[0] == "set_layer_rc":
                name = options.get("-layer") or options.get("-via")
                layers[name] = (float(options.get("-resistance", "nan")),
                                float(options.get("-capacitance", "nan")))
            elif words[0] == "set_wire_rc" and "-signal" in words:
                rest = words[words.index("-signal") + 1:]
                options = dict(zip(rest[0::2], rest[1::2]))
                signal = (float(options["-resistance"]), float(options["-capacitance"]))
    missing = [name for name in LAYERS + CUTS if name not in layers]
    if missing or signal is None:
        raise FitError(f"{path}: no RC for {' '.join(missing) or 'set_wire_rc -signal'}")
    return layers, signal


# ----------------------------------------------------------------------------
# Routed lengths
# ----------------------------------------------------------------------------

def run_length_helper(odb, output):
    environment = dict(os.environ, WIRE_RC_ODB=odb, WIRE_RC_OUT=output)
    helper = os.path.join(os.path.dirname(os.path.abspath(__file__)), "wire_lengths.tcl")
    result = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", helper],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or "FIGURE routed_signal_nets" not in result.stdout:
        raise FitError(f"length helper failed on {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def read_lengths(path):
    nets = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["net", "pins"] + LAYERS + CUTS:
            raise FitError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise FitError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            nets[key(fields[0])] = {
                "pins": int(fields[1]),
                "length": numpy.array([float(value) for value in fields[2:2 + len(LAYERS)]]),
                "vias": numpy.array([int(value) for value in fields[2 + len(LAYERS):]]),
            }
    if not nets:
        raise FitError(f"{path}: no routed signal net")
    return nets


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

def read_spef(path, keep=()):
    """Total capacitance (F) and resistance (ohm) per net, and the RC network of the nets in keep."""
    names = {}
    nets = {}
    networks = {}
    cap_scale = res_scale = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                cap_scale = float(words[1]) * SPEF_SCALE[words[2].upper()]
            elif head == "*R_UNIT":
                res_scale = float(words[1]) * SPEF_SCALE[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = None
            elif head == "*D_NET":
                if cap_scale is None or res_scale is None:
                    raise FitError(f"{path}: *D_NET before *C_UNIT and *R_UNIT")
                name = key(names.get(words[1], words[1]))
                current = {"cap": float(words[2]) * cap_scale, "res": 0.0}
                nets[name] = current
                network = networks[name] = {"pins": [], "caps": [], "res": []} if name in keep else None
                section = "net"
            elif head == "*CONN":
                section = "conn"
            elif head == "*CAP":
                section = "cap"
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                section = None
                current = None
            elif section == "map" and head.startswith("*") and len(words) == 2:
                names[head] = words[1]
            elif section == "res":
                value = float(words[3]) * res_scale
                current["res"] += value
                if network is not None and words[1] != words[2]:
                    network["res"].append((words[1], words[2], value))
            elif section == "cap" and network is not None:
                network["caps"].append((words[1], float(words[-1]) * cap_scale))
            elif section == "conn" and network is not None and head in ("*I", "*P"):
                network["pins"].append((head, words[1], words[2]))
    if not nets:
        raise FitError(f"{path}: no *D_NET")
    return nets, networks


def elmore(network):
    """Largest Elmore delay (s) from the driver to a load over the wire RC, pin loads left out."""
    driver = None
    loads = []
    for kind, node, direction in network["pins"]:
        drives = (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I")
        if drives and driver is None:
            driver = node
        else:
            loads.append(node)
    if driver is None or not loads or not network["res"]:
        return None
    index = {}
    for node_a, node_b, _ in network["res"]:
        index.setdefault(node_a, len(index))
        index.setdefault(node_b, len(index))
    if driver not in index:
        return None
    size = len(index)
    cap = numpy.zeros(size)
    for node, value in network["caps"]:
        if node in index:
            cap[index[node]] += value

    # Trees take the usual two passes, and networks with loops the nodal solution.
    neighbours = [[] for _ in range(size)]
    for node_a, node_b, value in network["res"]:
        neighbours[index[node_a]].append((index[node_b], value))
        neighbours[index[node_b]].append((index[node_a], value))
    if len(network["res"]) == size - 1:
        order = [index[driver]]
        parent = {index[driver]: (None, 0.0)}
        for node in order:
            for other, value in neighbours[node]:
                if other not in parent:
                    parent[other] = (node, value)
                    order.append(other)
        if len(order) == size:
            downstream = cap.copy()
            for node in reversed(order[1:]):
                downstream[parent[node][0]] += downstream[node]
            delay = numpy.zeros(size)
            for node in order[1:]:
                above, value = parent[node]
                delay[node] = delay[above] + value * downstream[node]
            reached = [delay[index[node]] for node in loads if node in index]
            return max(reached) if reached else None

    conductance = numpy.zeros((size, size))
    for node_a, node_b, value in network["res"]:
        a, b = index[node_a], index[node_b]
        g = 1.0 / max(value, 1e-3)
        conductance[a, a] += g
        conductance[b, b] += g
        conductance[a, b] -= g
        conductance[b, a] -= g
    keep = [i for i in range(size) if i != index[driver]]
    try:
        delay = numpy.linalg.solve(conductance[numpy.ix_(keep, keep)], cap[keep])
    except numpy.linalg.LinAlgError:
        return None
    position = {node: keep.index(index[node]) for node in loads if node in index}
    if not position:
        return None
    return max(delay[value] for value in position.values())


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

def nnls(matrix, target):
    """Least squares with every coefficient at or above zero, by trying each set of free columns."""
    columns = matrix.shape[1]
    solution, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    if numpy.all(solution >= 0):
        return solution
    best = (math.inf, numpy.zeros(columns))
    for count in range(columns, 0, -1):
        for free in itertools.combinations(range(columns), count):
            solution, *_ = numpy.linalg.lstsq(matrix[:, free], target, rcond=None)
            if numpy.any(solution < 0):
                continue
            full = numpy.zeros(columns)
            full[list(free)] = solution
            error = float(numpy.sum((matrix @ full - target) ** 2))
            if error < best[0]:
                best = (error, full)
    return best[1]


def ratio_figures(ratio):
    return {"median": float(numpy.median(ratio)),
            "p10": float(numpy.percentile(ratio, 10)),
            "p90": float(numpy.percentile(ratio, 90)),
            "mean": float(numpy.mean(ratio))}


def fit(lengths, extracted, set_rc):
    matched = [name for name in lengths if name in extracted]
    share = len(matched) / len(lengths)
    if len(matched) < MIN_MATCHED_NETS or share < MIN_MATCHED_SHARE:
        raise FitError(f"SPEF names {len(matched)} of the database's {len(lengths)} routed signal nets "
                       f"({100 * share:.1f}%), so it is not the extraction of this database")

    used = [name for name in matched if lengths[name]["length"].sum() >= MIN_FIT_LENGTH_UM
            and extracted[name]["cap"] > 0 and extracted[name]["res"] > 0]
    if len(used) < MIN_MATCHED_NETS:
        raise FitError(f"only {len(used)} nets of {MIN_FIT_LENGTH_UM} um or more with extracted RC")
    length = numpy.array([lengths[name]["length"] for name in used])
    vias = numpy.array([lengths[name]["vias"] for name in used], dtype=float)
    cap_ff = numpy.array([extracted[name]["cap"] * 1e15 for name in used])
    res_kohm = numpy.array([extracted[name]["res"] * 1e-3 for name in used])

    routed = [i for i, layer in enumerate(LAYERS) if length[:, i].sum() > 0]
    layer_totals = length.sum(axis=0)

    # Plain least squares weighs each net by its size, so the long nets that carry the wire delay
    # set the fit. Scaling rows to relative error instead left the longest nets 10% low.
    cap_fit = numpy.zeros(len(LAYERS))
    cap_fit[routed] = nnls(length[:, routed], cap_ff)

    # Via resistance is fixed at the cut values that the extraction used, taken from the platform.
    via_res = numpy.array([set_rc[cut][0] for cut in CUTS])
    res_fit = numpy.zeros(len(LAYERS))
    res_fit[routed] = nnls(length[:, routed], res_kohm - vias @ via_res)

    # Second view with every cut fitted as well, to show how far the fixed cut values hold.
    res_free = nnls(numpy.hstack([length[:, routed], vias]), res_kohm)
    longest = numpy.argsort(-length.sum(axis=1))[:LONG_NETS]

    platform_cap = numpy.array([set_rc[layer][1] for layer in LAYERS])
    platform_res = numpy.array([set_rc[layer][0] for layer in LAYERS])
    return {
        "matched": len(matched), "database": len(lengths), "used": len(used),
        "routed": routed, "layer_totals": layer_totals,
        "layer_nets": (length > 0).sum(axis=0),
        "cap": cap_fit, "res": res_fit,
        "res_free_layers": res_free[:len(routed)], "res_free_cuts": res_free[len(routed):],
        "cap_ratio": ratio_figures(length @ cap_fit / cap_ff),
        "cap_ratio_long": ratio_figures((length @ cap_fit / cap_ff)[longest]),
        "cap_ratio_long_platform": ratio_figures((length @ platform_cap / cap_ff)[longest]),
        "res_ratio": ratio_figures((length @ res_fit + vias @ via_res) / res_kohm),
        "cap_ratio_platform": ratio_figures(length @ platform_cap / cap_ff),
        "res_ratio_platform": ratio_figures((length @ platform_res + vias @ via_res) / res_kohm),
        "mix_cap": float(layer_totals @ cap_fit / layer_totals.sum()),
        "mix_res": float(layer_totals @ res_fit / layer_totals.sum()),
        "vias_per_um": float(vias.sum() / length.sum()),
        "via_res_per_um": float((vias @ via_res).sum() / length.sum()),
    }


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_tcl(path, result, set_rc, run):
    cap = result["cap"]
    res = result["res"]
    lines = [
        "# " + "-" * 76,
        f"# {os.path.basename(path)} : wire RC fitted to extraction",
        "# " + "-" * 76,
        "",
        "# Generated by flow/fit_wire_rc.py from the routed database and SS extraction of",
        f"# {run} ({result['used']} signal nets of {MIN_FIT_LENGTH_UM:g} um or more, {result['matched']} matched).",
        "# Fitted over extracted, per net: capacitance median {median:.3f}, 10% {p10:.3f}, 90% {p90:.3f}".format(**result["cap_ratio"]),
        "# ({} longest nets: median {median:.3f}), resistance median {r[median]:.3f}, 10% {r[p10]:.3f},".format(
            LONG_NETS, r=result["res_ratio"], **result["cap_ratio_long"]),
        "# 90% {p90:.3f}.".format(**result["res_ratio"]),
        "# Units are the Liberty's: kohm/um and fF/um. Vias keep the platform's values.",
        "",
    ]
    lines.append("# " + "-" * 76)
    lines.append("# Layers")
    lines.append("# " + "-" * 76)
    lines.append("")
    for i, layer in enumerate(LAYERS):
        if i in result["routed"]:
            lines.append(f"set_layer_rc -layer {layer} -resistance {res[i]:.5E} -capacitance {cap[i]:.5E}")
        else:
            lines.append(f"# {layer} carries no signal wire, so it keeps the platform's values")
    lines.append("")
    lines.append("# " + "-" * 76)
    lines.append("# Signal wires before global route")
    lines.append("# " + "-" * 76)
    lines.append("")
    lines.append("# Average of the fitted layers weighted by the routed length on each, with the")
    lines.append("# via resistance per um of routed wire added.")
    signal_res = result["mix_res"] + result["via_res_per_um"]
    lines.append(f"set_wire_rc -signal -resistance {signal_res:.5E} -capacitance {result['mix_cap']:.5E}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def print_table(result, set_rc, signal):
    print("layer  nets   length_um    r_platform   r_fit        c_platform   c_fit")
    for i, layer in enumerate(LAYERS):
        r_platform, c_platform = set_rc[layer]
        r_fit = "%.5E" % result["res"][i] if i in result["routed"] else "-"
        c_fit = "%.5E" % result["cap"][i] if i in result["routed"] else "-"
        print(f"{layer:<6} {result['layer_nets'][i]:<6} {result['layer_totals'][i]:<12.1f} "
              f"{r_platform:<12.5E} {r_fit:<12} {c_platform:<12.5E} {c_fit}")
    print(f"signal {'':<6} {result['layer_totals'].sum():<12.1f} {signal[0]:<12.5E} "
          f"{result['mix_res'] + result['via_res_per_um']:<12.5E} {signal[1]:<12.5E} {result['mix_cap']:.5E}")
    print(f"FIGURE nets_matched {result['matched']} of {result['database']}, fitted {result['used']}")
    for name in ("cap_ratio_platform", "cap_ratio", "cap_ratio_long_platform", "cap_ratio_long",
                 "res_ratio_platform", "res_ratio"):
        figures = result[name]
        print(f"FIGURE {name} median {figures['median']:.3f} p10 {figures['p10']:.3f} "
              f"p90 {figures['p90']:.3f} mean {figures['mean']:.3f}")
    free_layers = " ".join(f"{LAYERS[i]} {value:.5E}" for i, value in zip(result["routed"], result["res_free_layers"]))
    free_cuts = " ".join(f"{cut} {value:.5E}" for cut, value in zip(CUTS, result["res_free_cuts"]))
    print(f"FIGURE res_with_free_cuts {free_layers} {free_cuts}")
    print(f"FIGURE vias_per_um {result['vias_per_um']:.3f} via_res_per_um {result['via_res_per_um']:.5E}")


# ----------------------------------------------------------------------------
# Estimate against extraction
# ----------------------------------------------------------------------------

def read_guides(path, signal_nets):
    totals = {layer: 0.0 for layer in LAYERS}
    dbu = 1000.0
    with open(path) as handle:
        net = None
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = key(words[0])
            elif len(words) == 5 and net in signal_nets and words[4] in totals:
                x0, y0, x1, y1 = (int(value) for value in words[:4])
                totals[words[4]] += abs(abs(x1 - x0) - abs(y1 - y0)) / dbu
    return totals


def compare(arguments):
    lengths = read_lengths(arguments.lengths)
    ranked = sorted(lengths, key=lambda name: -lengths[name]["length"].sum())
    sample = set(ranked[:arguments.sample])
    extracted, extracted_networks = read_spef(arguments.spef, sample)
    missing = [name for name in sample if name not in extracted]
    if missing:
        raise FitError(f"{len(missing)} sample nets missing from {arguments.spef}, first {missing[0]}")
    reference_delay = {name: elmore(extracted_networks[name]) for name in sample}

    length_sample = numpy.array([lengths[name]["length"].sum() for name in sample])
    print(f"FIGURE sample {len(sample)} nets, routed length {length_sample.min():.1f} to {length_sample.max():.1f} um")
    print("estimate                 C_est/C_ext median  p10    p90    R_est/R_ext median  p10    p90    "
          "D_est/D_ext median  p10    p90")
    for label, path in zip(arguments.labels, arguments.estimates):
        estimated, estimated_networks = read_spef(path, sample)
        absent = [name for name in sample if name not in estimated]
        if absent:
            raise FitError(f"{len(absent)} sample nets missing from {path}, first {absent[0]}")
        cap = numpy.array([estimated[name]["cap"] / extracted[name]["cap"] for name in sample])
        res = numpy.array([estimated[name]["res"] / extracted[name]["res"] for name in sample])
        delays = []
        for name in sample:
            estimate = elmore(estimated_networks[name])
            if estimate is not None and reference_delay[name]:
                delays.append(estimate / reference_delay[name])
        delay = numpy.array(delays)
        if len(delay) < len(sample) // 2:
            # The global-route SPEF writes each via as a resistor from a node to itself, so its
            # networks fall apart and give no delay.
            print(f"{label:<24} {numpy.median(cap):<19.3f} {numpy.percentile(cap, 10):<6.3f} {numpy.percentile(cap, 90):<6.3f} "
                  f"{numpy.median(res):<19.3f} {numpy.percentile(res, 10):<6.3f} {numpy.percentile(res, 90):<6.3f} "
                  f"no delay: {len(delay)} of {len(sample)} networks connected")
            continue
        print(f"{label:<24} {numpy.median(cap):<19.3f} {numpy.percentile(cap, 10):<6.3f} {numpy.percentile(cap, 90):<6.3f} "
              f"{numpy.median(res):<19.3f} {numpy.percentile(res, 10):<6.3f} {numpy.percentile(res, 90):<6.3f} "
              f"{numpy.median(delay):<19.3f} {numpy.percentile(delay, 10):<6.3f} {numpy.percentile(delay, 90):<6.3f} "
              f"({len(delay)} delays)")

    if arguments.guides:
        guides = read_guides(arguments.guides, set(lengths))
        routed = {layer: sum(net["length"][i] for net in lengths.values()) for i, layer in enumerate(LAYERS)}
        guide_total = sum(guides.values())
        routed_total = sum(routed.values())
        print("layer  routed_um    routed_share guide_um     guide_share")
        for layer in LAYERS:
            print(f"{layer:<6} {routed[layer]:<12.1f} {100 * routed[layer] / routed_total:<12.1f} "
                  f"{guides[layer]:<12.1f} {100 * guides[layer] / guide_total:.1f}")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    fitting = commands.add_parser("fit")
    fitting.add_argument("--odb")
    fitting.add_argument("--lengths", required=True)
    fitting.add_argument("--spef", required=True)
    fitting.add_argument("--set-rc", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/setRC.tcl"))
    fitting.add_argument("--run", required=True)
    fitting.add_argument("--output", required=True)

    comparing = commands.add_parser("compare")
    comparing.add_argument("--lengths", required=True)
    comparing.add_argument("--spef", required=True)
    comparing.add_argument("--estimate", dest="estimates", action="append", default=[])
    comparing.add_argument("--label", dest="labels", action="append", default=[])
    comparing.add_argument("--guides")
    comparing.add_argument("--sample", type=int, default=500)

    arguments = parser.parse_args()
    try:
        if arguments.command == "fit":
            if arguments.odb:
                run_length_helper(arguments.odb, arguments.lengths)
            set_rc, signal = read_set_rc(arguments.set_rc)
            lengths = read_lengths(arguments.lengths)
            extracted, _ = read_spef(arguments.spef)
            result = fit(lengths, extracted, set_rc)
            print_table(result, set_rc, signal)
            write_tcl(arguments.output, result, set_rc, arguments.run)
        else:
            if len(arguments.labels) != len(arguments.estimates):
                raise FitError("every --estimate needs a --label")
            compare(arguments)
    except (FitError, OSError, ValueError, KeyError) as error:
        print(f"Error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
