#!/usr/bin/env python3
"""Compare two extractions (SPEF) of one layout, net by net."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

CAP_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
LENGTH_CLASSES = [(0, 10), (10, 50), (50, 100), (100, 200), (200, 400), (400, math.inf)]


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Net:
    __slots__ = ("ground", "coupling", "resistance", "total", "delays", "placement", "pins")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.delays = {}
        self.placement = None
        self.pins = 0

    @property
    def capacitance(self):
        return self.ground + self.coupling

    def worst_delay(self):
        values = [delay for delay in self.delays.values() if delay is not None]
        return max(values) if values else None


def elmore(driver, loads, ground_caps, coupling_caps, edges, long_resistor):
    """Delay (ohm * pF = ps) from the driver to each load, or None where the RC network is no tree.

    Also sums, over resistors of at least long_resistor ohms, the coupling and
    ground capacitance on their near (driver) and far ends.
    """
    unknown = {load: None for load in loads}, None
    if driver is None or not edges:
        return unknown
    neighbours = defaultdict(list)
    for one, other, ohms in edges:
        neighbours[one].append((other, ohms))
        neighbours[other].append((one, ohms))
    if driver not in neighbours:
        return unknown

    # depth-first order from the driver; a node seen twice means a loop
    parent = {driver: (None, 0.0)}
    order = [driver]
    stack = [driver]
    while stack:
        node = stack.pop()
        for other, ohms in neighbours[node]:
            if other == parent[node][0]:
                continue
            if other in parent:
                return unknown
            parent[other] = (node, ohms)
            order.append(other)
            stack.append(other)
    if len(parent) - 1 != len(edges):
        return unknown

    downstream = {node: ground_caps.get(node, 0.0) + coupling_caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {driver: 0.0}
    placement = [0, 0.0, 0.0, 0.0, 0.0]
    for node in order[1:]:
        up, ohms = parent[node]
        delay[node] = delay[up] + ohms * downstream[node]
        if ohms >= long_resistor:
            placement[0] += 1
            placement[1] += coupling_caps.get(up, 0.0)
            placement[2] += coupling_caps.get(node, 0.0)
            placement[3] += ground_caps.get(up, 0.0)
            placement[4] += ground_caps.get(node, 0.0)
    return {load: delay.get(load) for load in loads}, placement


def read_spef(path, long_resistor):
    """Nets by plain name, with ground and coupling capacitance (pF), total resistance (ohm) and Elmore delays (ps)."""
    nets = {}
    names = {}
    cap_scale = 1.0
    res_scale = 1.0
    delimiter = ":"
    net = None
    section = None
    number = 0
    record = None
    drivers, loads, edges = [], [], []
    ground_caps, coupling_caps = defaultdict(float), defaultdict(float)

    def fail(text):
        raise InputError(f"{path}:{number}: {text}")

    def resolve(token):
        if token.startswith("*"):
            key, colon, pin = token.partition(delimiter)
            if key not in names:
                fail(f"name {key} is not in the name map")
            return names[key] + colon + pin
        return plain(token)

    with open(path, errors="strict") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            try:
                if section == "map":
                    if head.startswith("*") and len(words) == 2 and head[1:].isdigit():
                        names[head] = plain(words[1])
                        continue
                    section = None
                if net is not None:
                    if head in ("*CONN", "*CAP", "*RES") and len(words) == 1:
                        section = head
                    elif head == "*END":
                        if abs(record.capacitance - record.total) > 1e-3 * record.total + 1e-7:
                            fail(f"net {net} adds up to {record.capacitance:.6g} pF, its header says {record.total:.6g}")
                        driver = drivers[0] if len(drivers) == 1 else None
                        record.pins = len(drivers) + len(loads)
                        record.delays, record.placement = elmore(driver, loads, ground_caps, coupling_caps,
                                                                 edges, long_resistor)
                        nets[net] = record
                        net = None
                        section = None
                    elif head in ("*P", "*I") and section == "*CONN":
                        pin = resolve(words[1])
                        direction = words[2]
                        if direction not in ("I", "O", "B"):
                            fail(f"unknown pin direction {direction}")
                        # an input port drives its net from outside
                        if (head == "*P" and direction == "I") or (head == "*I" and direction == "O"):
                            drivers.append(pin)
                        else:
                            loads.append(pin)
                    elif section == "*CAP" and len(words) == 3:
                        node = resolve(words[1])
                        value = float(words[2]) * cap_scale
                        record.ground += value
                        ground_caps[node] += value
                    elif section == "*CAP" and len(words) == 4:
                        node = resolve(words[1])
                        neighbour = resolve(words[2])
                        value = float(words[3]) * cap_scale
                        # Coupling counts as grounded, on the node that is this net's.
                        mine = node.partition(delimiter)[0] == net or node in loads or node in drivers
                        own = node if mine else neighbour
                        record.coupling += value
                        coupling_caps[own] += value
                    elif section == "*RES" and len(words) == 4:
                        ohms = float(words[3]) * res_scale
                        record.resistance += ohms
                        edges.append((resolve(words[1]), resolve(words[2]), ohms))
                    else:
                        fail(f"unparsed line in {section or 'net'}: {line.strip()}")
                    continue
                if head == "*D_NET":
                    if len(words) != 3:
                        fail("a *D_NET line needs a name and a total")
                    net = resolve(words[1])
                    if net in nets:
                        fail(f"net {net} appears twice")
                    record = Net(float(words[2]) * cap_scale)
                    drivers, loads, edges = [], [], []
                    ground_caps = defaultdict(float)
                    coupling_caps = defaultdict(float)
                    section = None
                elif head == "*R_NET":
                    fail("reduced nets (*R_NET) are not supported")
                elif head == "*NAME_MAP":
                    section = "map"
                elif head == "*C_UNIT":
                    cap_scale = float(words[1]) * CAP_UNITS[words[2].upper()]
                elif head == "*R_UNIT":
                    res_scale = float(words[1]) * RES_UNITS[words[2].upper()]
                elif head == "*DELIMITER":
                    delimiter = words[1]
                elif head in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                              "*DIVIDER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT", "*PORTS", "*POWER_NETS",
                              "*GROUND_NETS"):
                    section = "ports" if head == "*PORTS" else None
                elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    pass
                else:
                    fail(f"unparsed line: {line.strip()}")
            except (ValueError, KeyError, IndexError) as error:
                fail(f"{error.__class__.__name__} {error}: {line.strip()}")
    if net is not None:
        raise InputError(f"{path}: the file ends inside net {net}")
    if not nets:
        raise InputError(f"{path}: no *D_NET found")
    return nets


def via_table(def_path, lef_paths):
    """Cut layer and cut count of every via that the DEF or the LEFs define."""
    vias = {}

    def add(name, cut_rects, rowcol, layers):
        cuts = [layer for layer in layers if re.fullmatch(r"V\d+", layer)]
        if len(set(cuts)) != 1:
            raise InputError(f"via {name}: no single cut layer in {layers}")
        count = rowcol if rowcol else cut_rects.get(cuts[0], 0)
        if count < 1:
            raise InputError(f"via {name}: no cut found")
        vias[name] = (cuts[0], count)

    for lef in lef_paths:
        name = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2 and name is None:
                    name, layer, layers, rects = words[1], None, [], defaultdict(int)
                elif name is not None and words[0] == "LAYER":
                    layer = words[1]
                    layers.append(layer)
                elif name is not None and words[0] == "RECT" and layer is not None:
                    rects[layer] += 1
                elif name is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
                    add(name, rects, 0, layers)
                    name = None

    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("VIAS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END VIAS"):
                break
            words = line.replace(";", " ").split()
            if not words or words[0] != "-":
                continue
            name = words[1]
            layers, rects, rowcol = [], defaultdict(int), 0
            for index, word in enumerate(words):
                if word == "LAYERS":
                    layers = words[index + 1:index + 4]
                elif word == "RECT":
                    layers.append(words[index + 1])
                    rects[words[index + 1]] += 1
                elif word == "ROWCOL":
                    rowcol = int(words[index + 1]) * int(words[index + 2])
            if "VIARULE" in words and not rowcol:
                rowcol = 1
            add(name, rects, rowcol, layers)
    return vias


def read_def_routes(def_path, vias):
    """Routed length (um) by layer, vias by cut layer (a via of n cuts counts 1/n), clock or NDR flag, pin count."""
    routes = {}
    scale = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                break
        else:
            raise InputError(f"{def_path}: no NETS section")
        if scale is None:
            raise InputError(f"{def_path}: no UNITS DISTANCE MICRONS")
        statement = []
        for line in handle:
            if line.startswith("END NETS"):
                break
            statement.extend(line.split())
            if not statement or statement[-1] != ";":
                continue
            words, statement = statement, []
            if words[0] != "-":
                raise InputError(f"{def_path}: unparsed net statement {' '.join(words[:6])}")
            name = plain(words[1])
            lengths = defaultdict(float)
            cuts = defaultdict(float)
            special = False
            pins = 0
            layer = None
            last = None
            index = 2
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                    layer = words[index + 1]
                    last = None
                    index += 2
                    continue
                if word == "(":
                    end = words.index(")", index)
                    if layer is None:
                        pins += 1
                    else:
                        x, y = words[index + 1], words[index + 2]
                        x = last[0] if x == "*" else float(x)
                        y = last[1] if y == "*" else float(y)
                        if last is not None:
                            lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
                        last = (x, y)
                    index = end + 1
                    continue
                if word == "RECT":
                    index = words.index(")", index) + 1
                    continue
                if word == "USE":
                    special |= words[index + 1] == "CLOCK"
                    index += 2
                    continue
                if word in ("NONDEFAULTRULE", "TAPERRULE"):
                    special = True
                    index += 2
                    continue
                if word in ("MASK", "STYLE", "SOURCE", "WEIGHT", "PATTERN"):
                    index += 2
                    continue
                if word == "+":
                    layer = None
                    index += 1
                    continue
                if word in (";", "TAPER", "VIRTUAL", "SHIELD"):
                    index += 1
                    continue
                if layer is not None and last is not None and word in vias:
                    cut, count = vias[word]
                    cuts[cut] += 1.0 / count
                    index += 1
                    continue
                if layer is not None:
                    raise InputError(f"{def_path}: net {name}: unknown word {word} in its routes")
                index += 1
            routes[name] = (dict(lengths), dict(cuts), special, pins)
    if not routes:
        raise InputError(f"{def_path}: no routed nets")
    return routes


def quantiles(values):
    if not values:
        return "-", "-", "-"
    array = numpy.array(values)
    return tuple(f"{value:.3f}" for value in numpy.percentile(array, [10, 50, 90]))


def shift(first, second):
    """Change of the worst load's Elmore delay, in ps."""
    if first.worst_delay() is None or second.worst_delay() is None:
        return None
    return second.worst_delay() - first.worst_delay()


def ratio(top, bottom):
    return top / bottom if bottom else None


def length_class(length):
    for low, high in LENGTH_CLASSES:
        if low <= length < high:
            return f"{low}-{high:g} um" if high != math.inf else f"{low}+ um"
    return "none"


def fit(rows, columns, values):
    matrix = numpy.array(rows)
    target = numpy.array(values)
    solution, _, rank, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    if rank < len(columns):
        raise InputError(f"the fit over {len(rows)} nets is rank {rank} for {len(columns)} columns")
    residual = target - matrix @ solution
    scale = numpy.sqrt(numpy.mean((residual / numpy.maximum(target, 1e-12)) ** 2))
    return dict(zip(columns, solution)), float(scale)


def fit_table(nets, title, routes, reference, other, shortest):
    """Fit each extraction's R and C as sums over layers and print them side by side."""
    fitted = [net for net in nets if sum(routes[net][0].values()) >= shortest]
    layers = sorted({layer for net in fitted for layer, length in routes[net][0].items() if length > 0},
                    key=lambda layer: int(layer[1:]) if layer[1:].isdigit() else 99)
    cut_layers = sorted({cut for net in fitted for cut, count in routes[net][1].items() if count > 0},
                        key=lambda layer: int(layer[1:]))
    if not fitted:
        raise InputError(f"no net of {title} is {shortest:g} um or longer")
    res_rows = [[routes[net][0].get(layer, 0.0) for layer in layers]
                + [routes[net][1].get(cut, 0.0) for cut in cut_layers] for net in fitted]
    cap_rows = [[routes[net][0].get(layer, 0.0) for layer in layers] + [routes[net][3]] for net in fitted]
    res_columns = layers + cut_layers
    cap_columns = layers + ["pin"]
    print()
    print(f"Least-squares fits over {len(fitted)} nets of {title}, {shortest:g} um or longer")
    results = {}
    for label, spef in (("reference", reference), ("other", other)):
        res_fit, res_error = fit(res_rows, res_columns, [spef[net].resistance for net in fitted])
        cap_fit, cap_error = fit(cap_rows, cap_columns, [spef[net].capacitance * 1e3 for net in fitted])
        ground_fit, _ = fit(cap_rows, cap_columns, [spef[net].ground * 1e3 for net in fitted])
        results[label] = (res_fit, cap_fit, ground_fit)
        print(f"  {label}: R fit rms error {res_error:.1%}, C fit rms error {cap_error:.1%}")
    print(f"{'layer':>6} | {'R ref':>8} {'R other':>8} {'ratio':>6} | {'C ref':>7} {'C other':>7} {'ratio':>6}"
          f" | {'Cg ref':>7} {'Cg oth':>7} | {'length um':>10}")
    reference_fit, other_fit = results["reference"], results["other"]
    for layer in res_columns + ["pin"]:
        line = f"{layer:>6} |"
        if layer in reference_fit[0]:
            first, second = reference_fit[0][layer], other_fit[0][layer]
            line += f" {first:8.3f} {second:8.3f} {ratio(second, first) or 0:6.3f} |"
        else:
            line += f" {'':8} {'':8} {'':6} |"
        if layer in reference_fit[1]:
            first, second = reference_fit[1][layer], other_fit[1][layer]
            line += f" {first:7.4f} {second:7.4f} {ratio(second, first) or 0:6.3f} |"
            line += f" {reference_fit[2][layer]:7.4f} {other_fit[2][layer]:7.4f} |"
        else:
            line += f" {'':7} {'':7} {'':6} | {'':7} {'':7} |"
        if layer in layers:
            line += f" {sum(routes[net][0].get(layer, 0.0) for net in fitted):10.0f}"
        elif layer in cut_layers:
            line += f" {sum(routes[net][1].get(layer, 0.0) for net in fitted):10.0f} cuts"
        print(line)
    print("  R in ohm/um of wire and ohm a single cut; C (total) and Cg (ground) in fF/um of wire and fF a pin")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="the SPEF that ratios divide by")
    parser.add_argument("other", type=Path)
    parser.add_argument("--nets", action="append", default=[], metavar="[GROUP=]REGEX",
                        help="a named group of nets whose full names match the regular expression")
    parser.add_argument("--net-list", action="append", default=[], metavar="GROUP=FILE",
                        help="a named group of nets, one name a line")
    parser.add_argument("--def", dest="def_path", type=Path, help="routed DEF, for lengths by layer")
    parser.add_argument("--lef", action="append", default=[], type=Path, help="technology LEF, for its vias")
    parser.add_argument("--fit", action="store_true", help="fit R and C by layer over every routed signal net")
    parser.add_argument("--fit-length", type=float, default=20.0, help="shortest net in the fits, um")
    parser.add_argument("--long-resistor", type=float, default=200.0,
                        help="resistors of this many ohms or more are checked for where their capacitance sits")
    parser.add_argument("--rows", type=int, default=40, help="rows of each group's table")
    parser.add_argument("--csv", type=Path, help="every compared net, with both extractions' figures")
    args = parser.parse_args()

    try:
        groups = []
        for entry in args.nets:
            name, equals, pattern = entry.rpartition("=")
            groups.append((name if equals else pattern, ("regex", re.compile(pattern))))
        for entry in args.net_list:
            name, equals, path = entry.partition("=")
            if not equals:
                raise InputError(f"--net-list {entry}: give GROUP=FILE")
            listed = [plain(line.strip()) for line in Path(path).read_text().splitlines() if line.strip()]
            if not listed:
                raise InputError(f"{path}: no nets listed")
            groups.append((name, ("list", listed)))

        reference = read_spef(args.reference, args.long_resistor)
        other = read_spef(args.other, args.long_resistor)
        print(f"reference {args.reference}: {len(reference)} nets")
        print(f"other     {args.other}: {len(other)} nets")

        routes = {}
        if args.def_path:
            routes = read_def_routes(args.def_path, via_table(args.def_path, args.lef))
            print(f"routes    {args.def_path}: {len(routes)} nets")

        # nets of each group, which must be in both extractions
        members = {}
        for name, (kind, rule) in groups:
            if kind == "regex":
                chosen = sorted(net for net in reference.keys() | other.keys() if rule.fullmatch(net))
                if not chosen:
                    raise InputError(f"group {name}: no net matches {rule.pattern}")
            else:
                chosen = rule
            missing = [net for net in chosen if net not in reference or net not in other
                       or (routes and net not in routes)]
            if missing:
                raise InputError(f"group {name}: {len(missing)} nets missing from an input, such as {missing[:5]}")
            members[name] = chosen

        # A net that one extraction lacks fails the comparison, unless it
        # has a single pin (an unconnected port), which one extractor skips.
        for label, first, second in (("reference", reference, other), ("other", other, reference)):
            alone = sorted(net for net in first.keys() - second.keys())
            connected = [net for net in alone if first[net].pins > 1]
            if connected:
                raise InputError(f"{len(connected)} connected nets are only in the {label} extraction,"
                                 f" such as {connected[:5]}")
            if alone:
                print(f"note: {len(alone)} single-pin nets only in the {label} extraction: {' '.join(alone[:6])}"
                      + (" ..." if len(alone) > 6 else ""))
        common = sorted(reference.keys() & other.keys())

        # summary by length class
        if routes:
            unrouted = [net for net in common if net not in routes]
            if unrouted:
                raise InputError(f"{len(unrouted)} extracted nets are not in the DEF, such as {unrouted[:5]}")
        classes = defaultdict(lambda: defaultdict(list))
        no_tree = {"reference": 0, "other": 0}
        for net in common:
            first, second = reference[net], other[net]
            label = length_class(sum(routes[net][0].values())) if routes else "all"
            bucket = classes[label]
            bucket["nets"].append(net)
            if first.capacitance > 0 and second.capacitance > 0:
                bucket["c"].append(second.capacitance / first.capacitance)
                bucket["share reference"].append(first.coupling / first.capacitance)
                bucket["share other"].append(second.coupling / second.capacitance)
            if first.resistance > 0:
                bucket["r"].append(second.resistance / first.resistance)
            worst_first, worst_second = first.worst_delay(), second.worst_delay()
            if first.resistance > 0 and worst_first is None:
                no_tree["reference"] += 1
            if second.resistance > 0 and worst_second is None:
                no_tree["other"] += 1
            if worst_first and worst_second is not None:
                bucket["d"].append(worst_second / worst_first)
        print()
        print("Ratio other/reference by routed length (10th, 50th, 90th percentile), and coupling's share of C")
        print(f"{'class':>12} {'nets':>6} | {'C total':^20} | {'R total':^20} | {'Elmore worst load':^20} |"
              f" {'coupling share':^14}")
        order = [length_class(low) for low, _ in LENGTH_CLASSES] + ["all"]
        for label in sorted(classes, key=order.index):
            bucket = classes[label]
            cells = [" ".join(quantiles(bucket[key])) for key in ("c", "r", "d")]
            share = f"{numpy.median(bucket['share reference']):.2f} {numpy.median(bucket['share other']):.2f}"
            print(f"{label:>12} {len(bucket['nets']):>6} | {cells[0]:^20} | {cells[1]:^20} | {cells[2]:^20} |"
                  f" {share:^14}")
        for label, count in no_tree.items():
            if count:
                print(f"note: {count} nets of the {label} extraction have no Elmore delay (a loop, no single driver"
                      " or a load off the tree)")

        # where each extraction puts the capacitance of its long resistors
        print()
        print(f"Capacitance at the ends of resistors of {args.long_resistor:g} ohm or more, seen from the driver (pF)")
        print(f"{'extraction':>10} {'resistors':>9} {'coupling near':>13} {'coupling far':>12}"
              f" {'ground near':>11} {'ground far':>10}")
        for label, spef in (("reference", reference), ("other", other)):
            sums = [0, 0.0, 0.0, 0.0, 0.0]
            for net in common:
                if spef[net].placement:
                    sums = [total + part for total, part in zip(sums, spef[net].placement)]
            print(f"{label:>10} {sums[0]:9d} {sums[1]:13.2f} {sums[2]:12.2f} {sums[3]:11.2f} {sums[4]:10.2f}")

        # per-layer fits, one for each extraction, over plain signal nets and over each group
        if args.fit:
            if not routes:
                raise InputError("--fit needs --def")
            plain_nets = [net for net in common if not routes[net][2]]
            fit_table(plain_nets, "every routed signal net", routes, reference, other, args.fit_length)
            for name, chosen in members.items():
                fit_table(chosen, f"group {name}", routes, reference, other, args.fit_length)

        # group tables
        table = []
        for name, chosen in members.items():
            rows = []
            for net in chosen:
                first, second = reference[net], other[net]
                length = sum(routes[net][0].values()) if routes else None
                rows.append((net, length, first, second))
            caps = [second.capacitance / first.capacitance for _, _, first, second in rows if first.capacitance]
            resistances = [second.resistance / first.resistance for _, _, first, second in rows if first.resistance]
            delays = [shift(first, second) for _, _, first, second in rows if shift(first, second) is not None]
            print()
            print(f"Group {name}: {len(rows)} nets, C ratio median {numpy.median(caps):.3f},"
                  f" R ratio median {numpy.median(resistances):.3f},"
                  f" Elmore worst-load shift median {numpy.median(delays):+.2f} ps, max {max(delays):+.2f} ps")
            if len(delays) < len(rows):
                print(f"note: {len(rows) - len(delays)} nets of group {name} have no Elmore delay in an extraction")
            rows.sort(key=lambda row: -(shift(row[2], row[3]) or -math.inf))
            print(f"{'net':<44} {'um':>6} {'C ref fF':>8} {'C oth fF':>8} {'ratio':>6} {'R ref':>8} {'R oth':>8}"
                  f" {'ratio':>6} {'Elm ref':>8} {'Elm oth':>8}")
            for net, length, first, second in rows[:args.rows]:
                worst_first, worst_second = first.worst_delay(), second.worst_delay()
                length_text = "-" if length is None else f"{length:.1f}"
                print(f"{net[-44:]:<44} {length_text:>6}"
                      f" {first.capacitance * 1e3:8.2f} {second.capacitance * 1e3:8.2f}"
                      f" {ratio(second.capacitance, first.capacitance) or 0:6.3f}"
                      f" {first.resistance:8.1f} {second.resistance:8.1f}"
                      f" {ratio(second.resistance, first.resistance) or 0:6.3f}"
                      f" {worst_first if worst_first is not None else math.nan:8.2f}"
                      f" {worst_second if worst_second is not None else math.nan:8.2f}")
            if len(rows) > args.rows:
                print(f"  ({len(rows) - args.rows} more rows, by Elmore shift)")
            table.extend((name, *row) for row in rows)

        if args.csv:
            with open(args.csv, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["group", "net", "length_um", "layers", "c_ref_ff", "c_other_ff", "cc_ref_ff",
                                 "cc_other_ff", "r_ref_ohm", "r_other_ohm", "elmore_ref_ps", "elmore_other_ps"])
                listed = table if table else [("all", net, None, reference[net], other[net]) for net in common]
                for name, net, length, first, second in listed:
                    lengths = routes.get(net, ({}, {}, False, 0))[0]
                    layer_text = " ".join(f"{layer}:{value:.1f}" for layer, value in sorted(lengths.items()))
                    delays = [first.worst_delay(), second.worst_delay()]
                    writer.writerow([name, net, f"{sum(lengths.values()):.2f}", layer_text,
                                     f"{first.capacitance * 1e3:.4f}", f"{second.capacitance * 1e3:.4f}",
                                     f"{first.coupling * 1e3:.4f}", f"{second.coupling * 1e3:.4f}",
                                     f"{first.resistance:.3f}", f"{second.resistance:.3f}",
                                     *("" if delay is None else f"{delay:.3f}" for delay in delays)])
    except (InputError, OSError, re.error, UnicodeDecodeError) as error:
        print(f"spef_compare: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
