#!/usr/bin/env python3
"""Check one revision's hand-off views against its layout and write their manifest."""

import argparse
import hashlib
import re
import sys
import tomllib
from pathlib import Path


class ViewError(Exception):
    pass


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise ViewError(f"missing or empty: {path}")
    return path.read_text(errors="replace")


def netlist_ports(text, module):
    """{port bit: direction} from the port declarations of one module."""
    match = re.search(rf"^module {re.escape(module)}\b(.*?)^endmodule", text, flags=re.S | re.M)
    if not match:
        raise ViewError(f"netlist: no module {module}")
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(1), flags=re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ViewError(f"netlist: module {module} declares no port")
    return ports


def def_die(path):
    """Die width and height in um from a DEF's header."""
    units = None
    with path.open(errors="replace") as handle:
        for line in handle:
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                units = int(match.group(1))
            elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                if units is None:
                    break
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x1 - x0, y1 - y0
            elif line.startswith("COMPONENTS"):
                break
    raise ViewError(f"DEF: no UNITS and DIEAREA before the components in {path}")


def lef_macro(text, design):
    """Size, signal pins {name: [(layer, rect)]} and supply pins of one LEF macro."""
    match = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}", text, flags=re.S | re.M)
    if not match:
        raise ViewError(f"LEF: no MACRO {design}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, flags=re.M)
    if not size:
        raise ViewError("LEF: no SIZE")
    signals, supplies = {}, {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, flags=re.S | re.M):
        shapes = []
        layer = None
        for line in pin.splitlines():
            if found := re.match(r"\s*LAYER (\S+) ;", line):
                layer = found.group(1)
            elif found := re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line):
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        if not shapes:
            raise ViewError(f"LEF: pin {name} has no shape")
        if re.search(r"USE (POWER|GROUND) ;", pin):
            supplies[name] = shapes
        else:
            signals[name] = shapes
    return (float(size.group(1)), float(size.group(2))), signals, supplies


def pin_edge(shapes, width, height):
    """The die edge that a pin's shapes touch, and its position along that edge."""
    tolerance = 0.01
    for layer, (x0, y0, x1, y1) in shapes:
        if x0 <= tolerance:
            return "west", (y0 + y1) / 2
        if x1 >= width - tolerance:
            return "east", (y0 + y1) / 2
        if y0 <= tolerance:
            return "south", (x0 + x1) / 2
        if y1 >= height - tolerance:
            return "north", (x0 + x1) / 2
    return "inside", 0.0


def liberty_templates(text):
    """{template: [(variable, index values)]} of a Liberty file."""
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, flags=re.S):
        variables = re.findall(r"(variable_\d)\s*:\s*(\w+)", body)
        indexes = dict(re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", body))
        templates[name] = [(variable, [float(value) for value in indexes.get(key.replace("variable", "index"), "").split(",")
                                       if value.strip()]) for key, variable in variables]
    return templates


def table_value(templates, template, rows, load):
    """A table's value at the smallest slew and the given load (fF), interpolated along the load."""
    if template == "scalar":
        return rows[0][0]
    axes = templates.get(template)
    if not axes:
        raise ViewError(f"Liberty: no template {template}")
    first = rows[0]
    capacitance = [index for variable, index in axes if variable == "total_output_net_capacitance"]
    if not capacitance or len(first) == 1:
        return first[0]
    points = capacitance[0]
    if len(points) != len(first):
        raise ViewError(f"Liberty: table of {template} does not match its index")
    upper = next((i for i, point in enumerate(points) if point >= load), len(points) - 1)
    upper = max(upper, 1)
    lower = upper - 1
    share = (load - points[lower]) / (points[upper] - points[lower])
    return first[lower] + share * (first[upper] - first[lower])


def liberty_cell(text, design, load):
    """Pins of the model: {name: {direction, clock, arcs}}, each arc at the reference slew and load.

    Arcs are keyed by (timing_type, early), and their rise delays once more by
    (timing_type, early, "rise"). The writer puts early times in the groups
    that have an sdf_cond.
    """
    match = re.search(rf'cell\s*\(\s*"?{re.escape(design)}"?\s*\)', text)
    if not match:
        raise ViewError(f"Liberty: no cell {design}")
    templates = liberty_templates(text[:match.start()])
    pins = {}
    chunks = re.split(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text[match.end():])
    for name, chunk in zip(chunks[1::2], chunks[2::2]):
        direction = re.search(r"direction\s*:\s*(\w+)", chunk)
        arcs = {}
        for group in re.split(r"\btiming\s*\(\s*\)", chunk)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            kind = kind.group(1) if kind else "combinational"
            early = "sdf_cond" in group
            for measure, template, values in re.findall(
                    r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(([^)]*)\)",
                    group):
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values)]
                value = table_value(templates, template, rows, load)
                arcs.setdefault((kind, early), []).append(value)
                if measure == "cell_rise":
                    arcs.setdefault((kind, early, "rise"), []).append(value)
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "clock": bool(re.search(r"\bclock\s*:\s*true", chunk.split("timing", 1)[0])),
            "arcs": arcs,
        }
    if not pins:
        raise ViewError("Liberty: the cell has no pin")
    return pins


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        while block := handle.read(1 << 22):
            digest.update(block)
    return digest.hexdigest()


def check(args):
    folder = args.folder
    design = args.design
    lines = []
    netlist = read_text(folder / f"{design}.v")
    ports = netlist_ports(netlist, design)

    # netlist: the top and each partition once, the top instantiating them
    for module in [design] + args.partition:
        count = len(re.findall(rf"^module {re.escape(module)}\b", netlist, flags=re.M))
        if count != 1:
            raise ViewError(f"netlist: module {module} is defined {count} times")
    top_body = re.search(rf"^module {re.escape(design)}\b(.*?)^endmodule", netlist, flags=re.S | re.M).group(1)
    instances = {module: len(re.findall(rf"^\s*{re.escape(module)}\s+\S+\s*\(", top_body, flags=re.M))
                 for module in args.partition}
    for module, count in instances.items():
        if count == 0:
            raise ViewError(f"netlist: {design} has no instance of {module}")
    lines.append("netlist: " + ", ".join(f"{count} x {module}" for module, count in instances.items())
                 + f", {len(ports)} port bits")

    # LEF: the die of the DEF and every port on an edge
    width, height = def_die(args.def_file)
    (lef_width, lef_height), signals, supplies = lef_macro(read_text(folder / f"{design}.lef"), design)
    if abs(lef_width - width) > 0.001 or abs(lef_height - height) > 0.001:
        raise ViewError(f"LEF: SIZE {lef_width} BY {lef_height}, the DEF's die is {width} by {height}")
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    if missing or extra:
        raise ViewError(f"LEF: pins missing {missing[:5]} ({len(missing)}), pins not in the netlist {extra[:5]} ({len(extra)})")
    for name in ("VDD", "VSS"):
        if name not in supplies:
            raise ViewError(f"LEF: no supply pin {name}")
    sides = {}
    for name, shapes in signals.items():
        edge, position = pin_edge(shapes, width, height)
        if edge == "inside":
            raise ViewError(f"LEF: pin {name} lies inside the die")
        group = re.sub(r"\[\d+\]$", "", name)
        sides.setdefault((group, edge), []).append(position)
    lines.append(f"LEF: {width:g} x {height:g} um, {len(signals)} signal pins, "
                 + ", ".join(f"{name} {len(shapes)} shapes on {'/'.join(sorted({layer for layer, _ in shapes}))}"
                             for name, shapes in sorted(supplies.items())))
    for (group, edge), positions in sorted(sides.items(), key=lambda item: (item[0][1], min(item[1]))):
        span = height if edge in ("west", "east") else width
        lines.append(f"  pins {group}: {edge}, {min(positions):.1f} to {max(positions):.1f} um"
                     f" ({100 * min(positions) / span:.0f}% to {100 * max(positions) / span:.0f}% of the edge)")

    # Liberty: every port, one clock, fast clock to output below slow. Arcs
    # are read at the smallest slew and at the load of the sign-off
    # constraints. The clock tree is that of the clock's rising edge.
    clock_to_output = {}
    for corner in args.corner:
        pins = liberty_cell(read_text(folder / f"{design}_{corner}.lib"), design, args.load)
        bits = {name for name in pins if name in ports}
        missing = sorted(set(ports) - bits)
        if missing:
            raise ViewError(f"Liberty {corner}: pins missing {missing[:5]} ({len(missing)})")
        clocks = sorted(name for name, pin in pins.items() if pin["clock"])
        if clocks != [args.clock]:
            raise ViewError(f"Liberty {corner}: clock pins {clocks}, expected {args.clock}")
        arcs = pins[args.clock]["arcs"]
        tree = {side: max(arcs.get((f"{side}_clock_tree_path", False, "rise"), [0.0]))
                for side in ("min", "max")}
        if not tree["max"]:
            raise ViewError(f"Liberty {corner}: {args.clock} has no clock tree delays")
        outputs = {name: max(pin["arcs"][("rising_edge", False)]) for name, pin in pins.items()
                   if ports.get(name) == "output" and ("rising_edge", False) in pin["arcs"]}
        if not outputs:
            raise ViewError(f"Liberty {corner}: no clock-to-output arc")
        checks = {}
        for kind in ("setup_rising", "hold_rising"):
            checks[kind] = {name: max(pin["arcs"][(kind, False)]) for name, pin in pins.items()
                            if ports.get(name) == "input" and (kind, False) in pin["arcs"]
                            and not name.startswith("scan_")}
            if not checks[kind]:
                raise ViewError(f"Liberty {corner}: no {kind} arc at an input")
        clock_to_output[corner] = outputs
        worst = max(outputs, key=outputs.get)
        setup = max(checks["setup_rising"], key=checks["setup_rising"].get)
        hold = max(checks["hold_rising"], key=checks["hold_rising"].get)
        lines.append(f"Liberty {corner}: {len(bits)} port bits, clock {args.clock}, clock tree {tree['min']:.1f}"
                     f" to {tree['max']:.1f} ps, clock to output at most {outputs[worst]:.1f} ps ({worst}),"
                     f" setup at most {checks['setup_rising'][setup]:.1f} ps ({setup}),"
                     f" hold at most {checks['hold_rising'][hold]:.1f} ps ({hold}), scan ports aside")
    if "slow" in clock_to_output and "fast" in clock_to_output:
        slower = [name for name, delay in clock_to_output["fast"].items()
                  if delay >= clock_to_output["slow"].get(name, float("inf"))]
        if slower:
            raise ViewError(f"Liberty: fast clock to output not below slow at {slower[:5]} ({len(slower)})")

    # SPEF and SDC
    for corner in args.corner:
        for name in [design] + args.partition:
            spef = folder / f"{name}_{corner}.spef"
            head = read_text_head(spef)
            if not re.search(rf'^\*DESIGN\s+"?{re.escape(name)}"?', head, flags=re.M):
                raise ViewError(f"SPEF: {spef} is not a SPEF of {name}")
    for mode in args.mode:
        sdc = read_text(folder / f"{design}_{mode}.sdc")
        if not re.search(rf"^create_clock .*\[get_ports \{{?{re.escape(args.clock)}\}}?\]", sdc, flags=re.M):
            raise ViewError(f"SDC {mode}: no clock on port {args.clock}")
    if (folder / f"{design}.gds").stat().st_size == 0:
        raise ViewError("GDS: empty")
    return lines


def read_text_head(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise ViewError(f"missing or empty: {path}")
    with path.open(errors="replace") as handle:
        return handle.read(4096)


def same_layout(args):
    """The DEF that a sign-off configuration reads must be the views' layout."""
    config = tomllib.loads(args.config.read_text())
    named = config.get("files", {}).get("def")
    if not named:
        raise ViewError(f"{args.config} names no DEF")
    for name, value in config.get("vars", {}).items():
        named = named.replace(f"${name}", str(value))
    named = Path(named)
    if not named.is_file():
        raise ViewError(f"{args.config} reads {named}, which does not exist")
    if named.resolve() == args.def_file.resolve():
        return
    if named.stat().st_size != args.def_file.stat().st_size or sha256(named) != sha256(args.def_file):
        raise ViewError(f"{args.config} reads {named}, which differs from {args.def_file}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--design", default="wab_top")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--config", type=Path, help="only compare the DEF that this sign-off configuration reads")
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("--corner", action="append", default=[])
    parser.add_argument("--mode", action="append", default=[])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--load", type=float, default=10.0, help="output load in fF at which arcs are read")
    parser.add_argument("--source", action="append", default=[], help="FILE=where it comes from")
    parser.add_argument("--title", default="")
    parser.add_argument("--manifest", type=Path)
    args = parser.parse_args()

    try:
        if args.config:
            same_layout(args)
            return
        lines = check(args)
    except ViewError as error:
        sys.exit(f"views: {args.folder.name}: {error}")
    for line in lines:
        print(f"views: {args.folder.name}: {line}")
    if not args.manifest:
        return

    sources = dict(entry.split("=", 1) for entry in args.source)
    text = [args.title, "", "Files (name, bytes, SHA-256, source):", ""]
    for name, source in sources.items():
        path = args.folder / name
        if not path.is_file():
            sys.exit(f"views: {args.folder.name}: missing {name}")
        text.append(f"{name}  {path.stat().st_size}  {sha256(path)}")
        text.append(f"    {source}")
    unlisted = sorted({path.name for path in args.folder.iterdir() if path.is_file()} - set(sources)
                      - {args.manifest.name})
    if unlisted:
        sys.exit(f"views: {args.folder.name}: files without a source: {', '.join(unlisted)}")
    text += ["", "Checks:", ""] + lines
    args.manifest.write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
