import argparse
import collections
import statistics
import sys
from pathlib import Path

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ESTIMATES = ["grt", "placement", "grt_corrected", "placement_corrected"]
SOURCES = ["signoff"] + ESTIMATES
LONGEST_NETS = 300
WORST_PATHS = 300
SHOWN_PATHS = 5
UNITS = {"FF": 1.0, "PF": 1000.0, "OHM": 0.001, "KOHM": 1.0, "NS": 1000.0, "PS": 1.0}


class Refusal(Exception):
    pass


def key(name):
    return name.replace("\\", "")


def lines_of(path):
    if not path.is_file():
        raise Refusal(f"{path} is missing")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            yield number, line


# SPEF
# Totals of every net (wire and coupling capacitance in fF, resistance in kohm) and, for the nets asked for,
# the Elmore delay from the driver to the slowest load in ps. Coupling is taken to ground, as the timer does,
# and a resistor that closes a loop is left out.
def read_spef(path, elmore_nets):
    nets = {}
    names = {}
    scale = {"C": 1.0, "R": 1.0}
    net = None
    section = None
    for number, line in lines_of(path):
        words = line.split()
        if not words or words[0].startswith("//"):
            continue
        try:
            head = words[0]
            if head in ("*C_UNIT", "*R_UNIT"):
                scale[head[1]] = float(words[1]) * UNITS[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*PORTS":
                section = "ports"
            elif head == "*D_NET":
                name = key(names.get(words[1], words[1]))
                net = {"cap": 0.0, "res": 0.0, "coupling": 0.0, "driver": None, "loads": [], "node_cap": {},
                       "edges": [], "keep": name in elmore_nets, "prefix": words[1] + ":"}
                nets[name] = net
                section = None
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                if net["keep"]:
                    net["elmore"] = elmore(net)
                for field in ("node_cap", "edges", "loads", "driver", "prefix"):
                    net.pop(field)
                net = None
                section = None
            elif section == "map":
                names[words[0]] = words[1]
            elif section == "*CONN" and head in ("*I", "*P"):
                direction = words[2]
                if (head == "*I") == (direction == "O"):
                    net["driver"] = words[1]
                else:
                    net["loads"].append(words[1])
            elif section == "*CAP":
                value = float(words[-1]) * scale["C"]
                net["cap"] += value
                if len(words) == 4:
                    net["coupling"] += value
                if net["keep"]:
                    node = words[1]
                    if len(words) == 4 and not own(net, node):
                        node = words[2]
                    net["node_cap"][node] = net["node_cap"].get(node, 0.0) + value
            elif section == "*RES":
                value = float(words[3]) * scale["R"]
                net["res"] += value
                if net["keep"]:
                    net["edges"].append((words[1], words[2], value))
            elif section in ("ports",) or head.startswith("*"):
                continue
            else:
                raise ValueError
        except (ValueError, IndexError, KeyError, TypeError):
            raise Refusal(f"{path.name} line {number} can't be read: {line.strip()[:80]}")
    if net is not None:
        raise Refusal(f"{path.name} ends inside a net")
    if not nets:
        raise Refusal(f"{path.name} holds no nets")
    return nets


# A coupling capacitor names the node of this net first or second
def own(net, node):
    return node.startswith(net["prefix"]) or node == net["driver"] or node in net["loads"]


def elmore(net):
    if net["driver"] is None:
        return None
    links = collections.defaultdict(list)
    for one, other, value in net["edges"]:
        links[one].append((other, value))
        links[other].append((one, value))
    parent = {net["driver"]: (None, 0.0)}
    order = [net["driver"]]
    for node in order:
        for other, value in links[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    downstream = dict(net["node_cap"])
    for node in reversed(order[1:]):
        downstream[parent[node][0]] = downstream.get(parent[node][0], 0.0) + downstream.get(node, 0.0)
    delay = {net["driver"]: 0.0}
    for node in order[1:]:
        above, value = parent[node]
        delay[node] = delay[above] + value * downstream.get(node, 0.0)
    reached = [delay[load] for load in net["loads"] if load in delay]
    return max(reached) if reached else None


# REPORTS OF THE OPENROAD SESSIONS
def read_wires(path, tool):
    wires = {}
    for number, line in lines_of(path):
        words = line.split()
        if not words or words[0] == "tool":
            continue
        if words[0] != f"{tool}:" or len(words) != 15:
            raise Refusal(f"{path.name} line {number} can't be read: {line.strip()[:80]}")
        try:
            wires[key(words[1])] = {"length": float(words[2]), "pins": int(words[3]), "vias": int(words[4]),
                                    "layers": [float(word) for word in words[5:12]]}
        except ValueError:
            raise Refusal(f"{path.name} line {number} can't be read: {line.strip()[:80]}")
    if not wires:
        raise Refusal(f"{path.name} holds no nets")
    return wires


def read_report(path):
    report = {"slack": {}, "sink": {}, "worst": None, "rc": collections.defaultdict(dict), "wire": {}}
    done = False
    for number, line in lines_of(path):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "FAIL":
                raise Refusal(f"{path.name}: {line[5:].strip()}")
            if words[0] == "SLACK":
                report["slack"][words[3]] = (float(words[2]), words[4])
            elif words[0] == "SINK":
                report["sink"][words[2]] = (words[1], float(words[3]))
            elif words[0] == "WORST":
                report["worst"] = float(words[2])
            elif words[0] == "RC":
                report["rc"][words[1]][words[2]] = [float(word) for word in words[3:]]
            elif words[0] == "WIRE":
                report["wire"][words[1]] = {"signal": (float(words[3]), float(words[4])),
                                            "clock": (float(words[6]), float(words[7]))}
            elif words[0] == "DONE":
                done = True
            elif words[0] not in ("SESSION", "INPUT", "ANNOTATION"):
                raise ValueError
        except (ValueError, IndexError):
            raise Refusal(f"{path.name} line {number} can't be read: {line.strip()[:80]}")
    if not done:
        raise Refusal(f"{path.name}: the session did not finish")
    return report


# LAYER FITS
# Least squares of the extracted totals over the per-layer lengths of each net, with a via count (resistance)
# or a pin count (capacitance) for what the lengths do not carry. Layers with too little wire are left out.
def fit(nets, wires, field, extra):
    names = [name for name in nets if name in wires and wires[name]["length"] >= 2.0]
    lengths = numpy.array([wires[name]["layers"] for name in names])
    totals = lengths.sum(axis=0)
    used = [index for index in range(len(LAYERS)) if totals[index] > 0.005 * totals.sum()]
    columns = [lengths[:, index] for index in used] + [numpy.array([wires[name][extra] for name in names], float)]
    matrix = numpy.stack(columns, axis=1)
    target = numpy.array([nets[name][field] for name in names])
    solution = numpy.linalg.lstsq(matrix, target, rcond=None)[0]
    per_layer = {LAYERS[index]: solution[position] for position, index in enumerate(used)}
    return per_layer, solution[-1], len(names)


def ratio(top, bottom):
    return top / bottom if bottom else float("nan")


def median(values):
    values = [value for value in values if value == value]
    return statistics.median(values) if values else float("nan")


def analyse(level, folder, signoff_spef, out):
    text = []
    problems = []
    read_report(folder / "routes.rpt")
    estimate = read_report(folder / "estimate.rpt")
    read_report(folder / "routed.rpt")
    routed = read_wires(folder / "routed_wires.txt", "drt")
    routes = read_wires(folder / "grt_wires.txt", "grt")
    clock_nets = {key(line.strip()) for _, line in lines_of(folder / "clock_nets.txt") if line.strip()}
    if not clock_nets:
        raise Refusal("clock_nets.txt names no clock net")

    # Same netlist in both databases
    netlists = []
    for name in ("grt_netlist.txt", "routed_netlist.txt"):
        entries = set()
        for number, line in lines_of(folder / name):
            words = line.split()
            if len(words) == 3 and words[0] == "cell":
                if not words[2].startswith(("FILLER", "DECAP", "TAPCELL")):
                    entries.add((words[0], key(words[1]), words[2]))
            elif len(words) == 4 and words[0] == "net":
                entries.add((words[0], key(words[1]), words[2], words[3]))
            else:
                raise Refusal(f"{name} line {number} can't be read: {line.strip()[:80]}")
        netlists.append(entries)
    if netlists[0] != netlists[1]:
        first = sorted(netlists[0] ^ netlists[1])[0]
        raise Refusal(f"the database after global routing and the routed one differ, first at {' '.join(first)}")

    signal_nets = [name for name in routed if name not in clock_nets and routed[name]["pins"] >= 2]
    longest = sorted(signal_nets, key=lambda name: -routed[name]["length"])[:LONGEST_NETS]
    wanted = set(longest) | clock_nets

    spefs = {"signoff": Path(signoff_spef)}
    spefs.update({source: folder / f"{source}.spef" for source in ESTIMATES})
    parasitics = {source: read_spef(path, wanted) for source, path in spefs.items()}

    # Every routed net with a load must carry parasitics in each set
    for source, path in spefs.items():
        for name in sorted(routed):
            if routed[name]["length"] > 0 and routed[name]["pins"] >= 2 and name not in parasitics[source]:
                problems.append(f"net {name} is routed but {path.name} has no parasitics for it")
                break

    sessions = {}
    for source in SOURCES:
        for corner in ("SS", "FF"):
            sessions[source, corner] = read_report(folder / f"{source}_{corner}.rpt")

    signoff = parasitics["signoff"]
    text.append(f"{level}")
    text.append("=" * len(level))
    text.append("")

    # PER-LAYER VALUES
    physical_r, via_r, count_r = fit(signoff, routed, "res", "vias")
    physical_c, pin_c, count_c = fit(signoff, routed, "cap", "pins")
    effective_r, grt_via_r, _ = fit(signoff, routes, "res", "vias")
    effective_c, grt_pin_c, _ = fit(signoff, routes, "cap", "pins")
    platform = estimate["rc"]["platform"]
    corrected = estimate["rc"]["corrected"]
    routed_totals = numpy.array([routed[name]["layers"] for name in signal_nets if name in routes]).sum(axis=0)
    routes_totals = numpy.array([routes[name]["layers"] for name in signal_nets if name in routes]).sum(axis=0)
    text.append(f"Per-layer values fitted to {signoff_spef} over {count_r} nets of 2 um or more")
    text.append("(R in kohm/um, C in fF/um; routed: over the detailed routes; estimate: over the global routes)")
    text.append(f"{'layer':5} {'platform R':>10} {'routed R':>9} {'ratio':>6} {'estimate R':>10} {'in use R':>9}"
                f" {'platform C':>10} {'routed C':>9} {'ratio':>6} {'estimate C':>10} {'in use C':>9}"
                f" {'detailed um':>11} {'global um':>10}")
    for index, layer in enumerate(LAYERS):
        base = platform.get(layer, [float("nan")] * 2)
        now = corrected.get(layer, [float("nan")] * 2)
        text.append(f"{layer:5} {base[0]:10.4g} {physical_r.get(layer, float('nan')):9.4g}"
                    f" {ratio(physical_r.get(layer, float('nan')), base[0]):6.2f}"
                    f" {effective_r.get(layer, float('nan')):10.4g} {now[0]:9.4g}"
                    f" {base[1]:10.4g} {physical_c.get(layer, float('nan')):9.4g}"
                    f" {ratio(physical_c.get(layer, float('nan')), base[1]):6.2f}"
                    f" {effective_c.get(layer, float('nan')):10.4g} {now[1]:9.4g}"
                    f" {routed_totals[index]:11.0f} {routes_totals[index]:10.0f}")
    text.append(f"Per via {via_r:.4g} kohm (detailed) and {grt_via_r:.4g} kohm (global); per pin {pin_c:.3g} fF"
                f" (detailed) and {grt_pin_c:.3g} fF (global)")
    for name in ("platform", "corrected"):
        wire = estimate["wire"][name]
        text.append(f"Placement wires, {name}: signal {wire['signal'][0]:.4g} kohm/um {wire['signal'][1]:.4g} fF/um,"
                    f" clock {wire['clock'][0]:.4g} kohm/um {wire['clock'][1]:.4g} fF/um")
    for group, members in (("signal", signal_nets), ("clock", sorted(clock_nets))):
        pairs = [(signoff[name], parasitics["placement"][name]) for name in members
                 if name in signoff and name in parasitics["placement"]]
        wire = estimate["wire"]["platform"][group]
        scale_r = sum(one["res"] for one, _ in pairs) / max(1e-12, sum(other["res"] for _, other in pairs))
        scale_c = sum(one["cap"] for one, _ in pairs) / max(1e-12, sum(other["cap"] for _, other in pairs))
        text.append(f"Placement {group} wires would need {wire[0] * scale_r:.4g} kohm/um and {wire[1] * scale_c:.4g} fF/um"
                    f" (sign-off over estimate, summed over {len(pairs)} nets: R {scale_r:.2f}, C {scale_c:.2f})")
    coupling = sum(net["coupling"] for net in signoff.values()) / max(1e-12, sum(net["cap"] for net in signoff.values()))
    text.append(f"Coupling is {100 * coupling:.1f}% of the extracted wire capacitance")
    text.append("")

    # LONGEST NETS BY LAYER
    rows = []
    for name in longest + sorted(clock_nets):
        if name not in signoff:
            continue
        layers = routed[name]["layers"] if name in routed else [0.0] * len(LAYERS)
        row = {"net": name, "clock": name in clock_nets, "layer": LAYERS[int(numpy.argmax(layers))],
               "length": routed.get(name, {"length": 0.0})["length"],
               "signoff_cap": signoff[name]["cap"], "signoff_res": signoff[name]["res"],
               "signoff_elmore": signoff[name].get("elmore")}
        for source in ESTIMATES:
            other = parasitics[source].get(name)
            row[f"{source}_cap"] = other["cap"] if other else float("nan")
            row[f"{source}_res"] = other["res"] if other else float("nan")
            row[f"{source}_elmore"] = other.get("elmore") if other else None
        rows.append(row)
    with open(out / f"{level}_nets.csv", "w") as stream:
        fields = list(rows[0])
        stream.write(",".join(fields) + "\n")
        for row in rows:
            stream.write(",".join("" if row[field] is None else str(row[field]) for field in fields) + "\n")
    text.append(f"Estimate over sign-off for the {LONGEST_NETS} longest signal nets and all clock nets, medians by the"
                " layer that carries most of each net")
    text.append(f"{'group':12} {'nets':>5} {'um':>6}" + "".join(f" {source + ' C/R/delay':>31}" for source in ESTIMATES))
    groups = collections.defaultdict(list)
    for row in rows:
        groups[("clock " if row["clock"] else "signal ") + row["layer"]].append(row)
    for group in sorted(groups):
        members = groups[group]
        cells = []
        for source in ESTIMATES:
            values = []
            for field in ("cap", "res", "elmore"):
                values.append(median([ratio(row[f"{source}_{field}"], row[f"signoff_{field}"])
                                      for row in members
                                      if row[f"{source}_{field}"] is not None and row[f"signoff_{field}"]]))
            cells.append(f" {values[0]:9.2f} {values[1]:9.2f} {values[2]:9.2f}")
        text.append(f"{group:12} {len(members):5d} {median([row['length'] for row in members]):6.0f}" + "".join(cells))
    text.append("")

    # WORST PATHS
    margins = {}
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        reference = sessions["signoff", corner]["slack"]
        worst = sorted(reference, key=lambda end: reference[end][0])[:WORST_PATHS]
        text.append(f"Worst {len(worst)} {check} endpoints at {corner} by sign-off's parasitics: estimate minus sign-off (ps)")
        text.append(f"{'source':20} {'WNS':>8} {'mean':>7} {'least':>7} {'most':>7} {'95%':>7} {'worst 5':>8}")
        text.append(f"{'signoff':20} {sessions['signoff', corner]['worst']:8.1f}")
        for source in ESTIMATES:
            slacks = sessions[source, corner]["slack"]
            missing = [end for end in worst if end not in slacks]
            if missing:
                problems.append(f"{source}_{corner}.rpt has no {check} slack at {missing[0]}")
                continue
            differences = [slacks[end][0] - reference[end][0] for end in worst]
            ranked = sorted(differences)
            shown = max(differences[:SHOWN_PATHS], key=abs)
            margins[check, source] = (ranked[-1], ranked[int(0.95 * (len(ranked) - 1))], shown)
            text.append(f"{source:20} {sessions[source, corner]['worst']:8.1f} {statistics.mean(ranked):7.1f}"
                        f" {ranked[0]:7.1f} {ranked[-1]:7.1f} {ranked[int(0.95 * (len(ranked) - 1))]:7.1f} {shown:8.1f}")
        text.append(f"The {SHOWN_PATHS} worst, slack in ps")
        text.append(f"{'signoff':>8} {'grt':>8} {'corrected':>9} {'place':>8} {'corrected':>9}  endpoint (startpoint)")
        for end in worst[:SHOWN_PATHS]:
            values = [sessions[source, corner]["slack"].get(end, (float("nan"), ""))[0]
                      for source in ("signoff", "grt", "grt_corrected", "placement", "placement_corrected")]
            text.append(f"{values[0]:8.1f} {values[1]:8.1f} {values[2]:9.1f} {values[3]:8.1f} {values[4]:9.1f}"
                        f"  {end} ({reference[end][1]})")
        text.append("")

    # CLOCK ARRIVAL
    text.append("Clock arrival at the register pins at SS, estimate minus sign-off (ps)")
    text.append(f"{'source':20} {'clock':8} {'pins':>6} {'mean':>7} {'least':>7} {'most':>7}")
    reference = sessions["signoff", "SS"]["sink"]
    for source in ESTIMATES:
        sinks = sessions[source, "SS"]["sink"]
        by_clock = collections.defaultdict(list)
        for pin, (clock, value) in reference.items():
            if pin in sinks:
                by_clock[clock].append(sinks[pin][1] - value)
        for clock, differences in by_clock.items():
            text.append(f"{source:20} {clock:8} {len(differences):6d} {statistics.mean(differences):7.1f}"
                        f" {min(differences):7.1f} {max(differences):7.1f}")
    text.append("")

    # MARGIN
    # The most that an estimate reads better than sign-off over the worst endpoints, and its 95th percentile
    text.append(f"Margin for the flow's estimates with the corrected values, over the worst {WORST_PATHS} endpoints (ps)")
    for source, stage in (("grt_corrected", "after global routing"), ("placement_corrected", "before routing")):
        for check in ("setup", "hold"):
            if (check, source) in margins:
                most, percentile, _ = margins[check, source]
                text.append(f"  {check} {stage}: {max(0.0, most):.1f} at most, {max(0.0, percentile):.1f} at the 95th percentile")
    text.append("")
    return text, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "FOLDER", "SPEF"))
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    text = []
    failures = []
    for level, folder, spef in arguments.level:
        try:
            lines, problems = analyse(level, Path(folder), spef, arguments.out)
            text += lines
            failures += [f"{level}: {problem}" for problem in problems]
        except Refusal as refusal:
            failures.append(f"{level}: {refusal}")

    text += [f"FAIL  {failure}" for failure in failures]
    text.append("WIRE CORRELATION " + ("FAIL" if failures else "DONE"))
    report = "\n".join(text) + "\n"
    (arguments.out / "correlation.txt").write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
