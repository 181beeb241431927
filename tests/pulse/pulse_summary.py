# ----------------------------------------------------------------------------
# pulse_summary.py : verdict and table of the delayed pulse check
# ----------------------------------------------------------------------------

import sys

# A leaf's simulated latency in the high variant is the STA arrival that the leaf was picked by.
LATENCY_TOLERANCE_PS = 3.0
LATENCY_TOLERANCE = 0.02


def read_leaves(path, corner):
    arrivals = {}
    for line in open(path):
        domain, kind, end, arrival, _ = line.split()
        arrivals[(domain, f"{end} {kind} {corner}")] = float(arrival)
    return arrivals


def main():
    build = sys.argv[1]
    failures = []
    print(f"{'run':<8} {'phase':<22} {'domain':<6} {'pulses':>6} {'high min':>9} {'high max':>9} "
          f"{'low min':>9} {'spacing':>17} {'latency':>8}")
    for run in sys.argv[2:]:
        corner, edge = run.split(":")
        name = f"{corner}_{edge}"
        try:
            lines = open(f"{build}/sim/{name}.log").read().splitlines()
        except OSError:
            failures.append(f"{name}: no simulation log")
            continue
        verdicts = [line for line in lines if line.startswith("PULSE CHECK ")]
        if verdicts != ["PULSE CHECK PASS"]:
            failures.append(f"{name}: {verdicts[-1] if verdicts else 'no verdict, the simulation stopped early'}")
        failures += [f"{name}: {line}" for line in lines if line.startswith(("FAIL", "SDF"))][:10]

        # Groups: phase and domain, over the controller outputs and the leaves.
        groups = {}
        latencies = {}
        for line in lines:
            if not line.startswith("MEASURE"):
                continue
            _, phase, probe, pulses, high_min, high_max, low_min, spacing_min, spacing_max, latency = \
                [field.strip() for field in line.split("|")]
            domain = probe.split()[0]
            values = groups.setdefault((phase, domain), {"pulses": set(), "high": [], "low": [], "spacing": [], "latency": 0.0})
            values["pulses"].add(int(pulses))
            if float(high_max) > 0.0:
                values["high"] += [float(high_min), float(high_max)]
            if float(low_min) > 0.0:
                values["low"].append(float(low_min))
            if float(spacing_max) > 0.0:
                values["spacing"] += [float(spacing_min), float(spacing_max)]
            values["latency"] = max(values["latency"], float(latency))
            if phase == "func":
                latencies[probe] = float(latency)

        for (phase, domain), values in groups.items():
            pulses = "/".join(str(count) for count in sorted(values["pulses"]))
            high = values["high"]
            spacing = values["spacing"]
            print(f"{name:<8} {phase:<22} {domain:<6} {pulses:>6} "
                  f"{min(high) if high else 0:9.1f} {max(high) if high else 0:9.1f} "
                  f"{min(values['low']) if values['low'] else 0:9.1f} "
                  f"{min(spacing) if spacing else 0:8.1f}-{max(spacing) if spacing else 0:<8.1f} {values['latency']:8.1f}")

        if edge == "high":
            arrivals = read_leaves(f"{build}/sdf/{corner}.leaves", corner)
            for (domain, label), arrival in arrivals.items():
                probe = next((probe for probe in latencies if probe.startswith(domain + " ") and label in probe), None)
                if probe is None:
                    failures.append(f"{name}: no func measurement of {domain} {label}")
                elif abs(latencies[probe] - arrival) > LATENCY_TOLERANCE_PS + LATENCY_TOLERANCE * arrival:
                    failures.append(f"{name}: {domain} {label} latency {latencies[probe]:.1f} ps against "
                                    f"{arrival:.1f} ps in STA, so the SDF was not annotated as written")

    for failure in failures:
        print(f"FAIL {failure}")
    print("PULSE DELAY CHECK " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
