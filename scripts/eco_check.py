#!/usr/bin/env python3
"""Holds the change order revision of the top to its pin sides and to the share of instances it may change."""

import argparse
import json
import math
import os
import re
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import def_file  # noqa: E402

EDGE_TOLERANCE = 1.0
CORNER_REACH = 30.0
CHANGE_LIMIT_PCT = 2.0
MOVED_BUSES = ("media_wr_",)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_layout(path):
    """Units, die, components and pins of a DEF, read without its wiring."""
    if not os.path.isfile(path):
        raise ValueError("%s is missing" % path)
    units, die = 1000, None
    sections = {"COMPONENTS": [], "PINS": []}
    current = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            if current is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = tuple(int(v) for v in re.findall(r"-?\d+", line)[:4])
                else:
                    words = line.split()
                    if words and words[0] in sections and len(words) > 1 and words[1].isdigit():
                        current = words[0]
                continue
            if line.startswith("END " + current):
                current = None
                if all(sections.values()):
                    break
                continue
            buffer.append(line.strip())
            if line.rstrip().endswith(";"):
                sections[current].append(" ".join(buffer))
                buffer = []
    if die is None or not sections["COMPONENTS"] or not sections["PINS"]:
        raise ValueError("%s has no DIEAREA, COMPONENTS or PINS" % path)

    components = {}
    for statement in sections["COMPONENTS"]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        where = re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not where:
            raise ValueError("%s: component %s is not placed" % (path, words[1]))
        components[words[1].replace("\\", "")] = (words[2], int(where.group(2)), int(where.group(3)), where.group(4))

    pins = {}
    for statement in sections["PINS"]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        pin = def_file.Pin(words[1], words[1])
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        pin.use = use.group(1) if use else "SIGNAL"
        layer = re.search(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        where = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if layer and where:
            pin.layer = layer.group(1)
            pin.rect = tuple(int(v) for v in layer.groups()[1:])
            pin.status = where.group(1)
            pin.x, pin.y, pin.orient = int(where.group(2)), int(where.group(3)), where.group(4)
        pins[pin.name] = pin
    return units, die, components, pins


def split_top(text):
    """Comma-separated parts of text that are not inside brackets or braces."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def read_netlist(path, top):
    """Instances of one module of a netlist: name to (cell, {pin: net})."""
    if not os.path.isfile(path):
        raise ValueError("%s is missing" % path)
    text = open(path).read()
    match = re.search(r"^module\s+%s\b.*?^endmodule" % re.escape(top), text, re.M | re.S)
    if not match:
        raise ValueError("%s has no module %s" % (path, top))
    body = match.group(0)
    instances = {}
    for found in INSTANCE.finditer(body):
        cell, name = found.groups()
        if cell in KEYWORDS:
            continue
        # The connections end at the first ');' after the header.
        end = body.index(");", found.end())
        connections = {}
        for part in split_top(body[found.end():end]):
            pin = re.match(r"\.(\w+)\s*\((.*)\)$", part, re.S)
            if not pin:
                raise ValueError("%s: cannot read the connection '%s' of %s" % (path, part[:60], name))
            connections[pin.group(1)] = " ".join(pin.group(2).replace("\\", "").split())
        instances[name.replace("\\", "")] = (cell, connections)
    if not instances:
        raise ValueError("%s: no instances in %s" % (path, top))
    return instances


def pin_centre(pin, units):
    x0, y0, x1, y1 = pin.rect
    return (pin.x + (x0 + x1) / 2) / units, (pin.y + (y0 + y1) / 2) / units


def pin_edge(pin, units, die):
    x, y = pin_centre(pin, units)
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_TOLERANCE else "inside"


def check_pins(args):
    units, die_dbu, _, pins = read_layout(args.def_path)
    base_units, _, _, base_pins = read_layout(args.base_def)
    die = [v / units for v in die_dbu]
    middle = (die[1] + die[3]) / 2
    signal = {name: pin for name, pin in pins.items() if pin.use not in ("POWER", "GROUND")}
    faults = []

    if set(signal) != {name for name, pin in base_pins.items() if pin.use not in ("POWER", "GROUND")}:
        faults.append("the revision's ports differ from the base's")
    for name, pin in sorted(signal.items()):
        if pin.status == "UNPLACED":
            faults.append("%s is not placed" % name)
            continue
        edge = pin_edge(pin, units, die)
        x, y = pin_centre(pin, units)
        if pin.bus.startswith(("host_", "stat_")) and edge != "left":
            faults.append("%s is on the %s edge, not the west" % (name, edge))
        elif pin.bus.startswith("media_") and edge != "right":
            faults.append("%s is on the %s edge, not the east" % (name, edge))
        if pin.bus.startswith(MOVED_BUSES) and y < middle:
            faults.append("%s lies in the south half of the east edge (%.3f um)" % (name, y))
        elif pin.bus.startswith("media_") and not pin.bus.startswith(MOVED_BUSES) and y >= middle:
            faults.append("%s lies in the north half of the east edge (%.3f um)" % (name, y))
        if pin.bus in ("clk", "rst_n", "scan_en", "scan_in", "scan_out") \
                and math.hypot(x - die[0], y - die[1]) > CORNER_REACH:
            faults.append("%s at (%.1f %.1f) is not in the southwest corner" % (name, x, y))

    # The moved bus keeps its order, layers and pitch: one common shift.
    moved = [name for name in signal if signal[name].bus.startswith(MOVED_BUSES) and name in base_pins]
    shifts = set()
    for name in moved:
        pin, base = signal[name], base_pins[name]
        shifts.add(round(pin_centre(pin, units)[1] - pin_centre(base, base_units)[1], 3))
        if pin.layer != base.layer:
            faults.append("%s moved from %s to %s" % (name, base.layer, pin.layer))
    if len(shifts) > 1:
        faults.append("the moved pins did not move together (shifts of %s um)" % ", ".join(map(str, sorted(shifts)[:4])))
    order = sorted(moved, key=lambda name: pin_centre(signal[name], units)[1])
    base_order = sorted(moved, key=lambda name: pin_centre(base_pins[name], base_units)[1])
    if order != base_order:
        faults.append("the moved pins are not in the base's order")
    for name, pin in signal.items():
        base = base_pins.get(name)
        if base and not pin.bus.startswith(MOVED_BUSES) \
                and (pin_centre(pin, units) != pin_centre(base, base_units) or pin.layer != base.layer):
            faults.append("%s moved, but is not on a moved bus" % name)

    if not moved:
        faults.append("no pin of %s" % " ".join(MOVED_BUSES))
    for fault in faults[:10]:
        print("FAIL  %s" % fault)
    if faults:
        print("eco pins: %d faults" % len(faults))
        return 1
    print("eco pins: %d pins on their edges, %d media write pins in the north half of the east edge, moved %s um north in the base's order"
          % (len(signal), len(moved), " ".join(map(str, shifts))))
    return 0


def check_changes(args):
    _, _, base_components, _ = read_layout(args.base_def)
    _, _, components, _ = read_layout(args.def_path)
    base_netlist = read_netlist(args.base_netlist, args.top)
    netlist = read_netlist(args.netlist, args.top)

    # The netlists leave out taps and fill, and the layouts hold every other cell.
    for path, layout, instances in ((args.base_def, base_components, base_netlist),
                                    (args.def_path, components, netlist)):
        logic = {name for name, (master, *_) in layout.items() if not master.startswith(PHYSICAL)}
        if logic != set(instances):
            odd = sorted(logic ^ set(instances))
            raise ValueError("%s and its netlist differ in %d instances, such as %s" % (path, len(odd), odd[0]))

    kinds = {"added": [], "removed": [], "resized": [], "moved": [], "rewired": []}
    for name in sorted(set(base_netlist) | set(netlist)):
        if name not in base_netlist:
            kinds["added"].append(name)
        elif name not in netlist:
            kinds["removed"].append(name)
        elif base_netlist[name][0] != netlist[name][0]:
            kinds["resized"].append(name)
        elif base_components[name][1:] != components[name][1:]:
            kinds["moved"].append(name)
        elif base_netlist[name][1] != netlist[name][1]:
            kinds["rewired"].append(name)
    # A resized cell may also have moved or been rewired; it counts once.
    moved_too = sum(1 for name in kinds["resized"] if base_components[name][1:] != components[name][1:])
    rewired_too = sum(1 for name in kinds["resized"] if base_netlist[name][1] != netlist[name][1])

    # Every instance of every level: the top's own, then each partition's as
    # often as the top places it.
    levels = {args.top: len(base_netlist)}
    placed = Counter(cell for cell, _ in base_netlist.values())
    for text in args.partition:
        module, path = text.split("=", 1)
        if placed[module] == 0:
            raise ValueError("the top places no %s" % module)
        levels["%s x %d" % (module, placed[module])] = placed[module] * len(read_netlist(path, module))
    total = sum(levels.values())
    changed = sum(len(names) for names in kinds.values())
    share = 100.0 * changed / total

    report = {"instances": levels, "instances_total": total, "changed": changed, "share_pct": round(share, 3),
              "limit_pct": CHANGE_LIMIT_PCT, "resized_and_moved": moved_too, "resized_and_rewired": rewired_too}
    report.update({kind: len(names) for kind, names in kinds.items()})
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(report, handle, indent=1)
    if args.list:
        with open(args.list, "w") as handle:
            for kind, names in kinds.items():
                for name in names:
                    handle.write("%s %s\n" % (kind, name))

    for level, count in levels.items():
        print("eco changes: %-16s %7d instances" % (level, count))
    print("eco changes: %d added, %d removed, %d resized (%d of them moved, %d rewired), %d moved, %d rewired"
          % (len(kinds["added"]), len(kinds["removed"]), len(kinds["resized"]), moved_too, rewired_too,
             len(kinds["moved"]), len(kinds["rewired"])))
    ok = share <= CHANGE_LIMIT_PCT
    print("eco changes: %d of %d instances changed, %.2f%% against a limit of %.1f%%: %s"
          % (changed, total, share, CHANGE_LIMIT_PCT, "PASS" if ok else "FAIL, too many changed"))
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="pin sides of the revision, and its moved bus against the base")
    pins.add_argument("--def", dest="def_path", required=True)
    pins.add_argument("--base-def", required=True)
    changes = commands.add_parser("changes", help="instances added, removed, resized, moved or rewired")
    changes.add_argument("--def", dest="def_path", required=True)
    changes.add_argument("--netlist", required=True)
    changes.add_argument("--base-def", required=True)
    changes.add_argument("--base-netlist", required=True)
    changes.add_argument("--top", default="wab_top")
    changes.add_argument("--partition", action="append", default=[], help="MODULE=NETLIST of a hardened partition")
    changes.add_argument("--json")
    changes.add_argument("--list", help="file for the names of the changed instances")
    args = parser.parse_args()
    try:
        return check_pins(args) if args.command == "pins" else check_changes(args)
    except (OSError, ValueError) as error:
        print("FAIL  %s" % error)
        print("eco %s: could not run" % args.command)
        return 1


if __name__ == "__main__":
    sys.exit(main())
