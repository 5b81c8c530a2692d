#!/usr/bin/env python3
"""Tables of clock arrival, boundary timing and hold buffers from scripts/clock_arrival.tcl runs."""

import argparse
import bisect
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

CORNERS = ("slow", "fast")
BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")
INSTANCES = {"wab_bank": BANKS, "wab_seq": ("u_seq",)}
LEVEL_OF = {instance: level for level, instances in INSTANCES.items() for instance in instances}


def rows(path):
    if not path.is_file():
        sys.exit(f"clock_arrival: missing {path}")
    with path.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(text):
    return float(text) if text not in ("", None) else None


def spread(values):
    values = sorted(values)
    return f"{values[0]:7.1f} {statistics.median(values):7.1f} {values[-1]:7.1f}"


def middle(row):
    return (float(row["early"]) + float(row["late"])) / 2


# Liberty views

def liberty_templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((template_\d+)\) \{(.*?)\}", text, re.S):
        found[match.group(1)] = [[float(x) for x in index.split(",")]
                                 for index in re.findall(r'index_\d\("([^"]*)"\)', match.group(2))]
    return found


def interpolate(xs, ys, x):
    i = min(max(bisect.bisect_right(xs, x) - 1, 0), len(xs) - 2)
    return ys[i] + (ys[i + 1] - ys[i]) * (x - xs[i]) / (xs[i + 1] - xs[i])


def table_value(templates, table, first, second=None):
    name, values = table
    if name == "scalar":
        return values[0][0]
    index = templates[name]
    if len(values) == 1:
        return interpolate(index[0], values[0], first)
    return interpolate(index[0], [interpolate(index[1], row, second) for row in values], first)


def view_figures(path, clock_slew, data_slew=20.0, load=5.0):
    """Clock tree path, input setup and hold, and clock to output at the given clock pin slew."""
    text = path.read_text()
    templates = liberty_templates(text)
    figures = defaultdict(list)
    for pin in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", pin.group(2), re.S):
            block = timing.group(1)
            kind = re.search(r"timing_type : (\w+);", block)
            if not kind:
                continue
            tables = {m.group(1): (m.group(2), [[float(x) for x in row.split(",")]
                                                for row in re.findall(r'"([^"]*)"', m.group(3))])
                      for m in re.finditer(r"(\w+)\((template_\d+|scalar)\) \{\s*values\(([^;]*)\);", block, re.S)}
            kind = kind.group(1)
            if kind.endswith("clock_tree_path"):
                figures[kind].append(table_value(templates, tables["cell_rise"], clock_slew))
            elif kind in ("setup_rising", "hold_rising"):
                figures[kind].append(max(table_value(templates, tables[k], clock_slew, data_slew)
                                         for k in ("rise_constraint", "fall_constraint") if k in tables))
            elif kind == "rising_edge":
                values = [table_value(templates, tables[k], clock_slew, load) for k in ("cell_rise", "cell_fall") if k in tables]
                if "sdf_cond" in block:
                    figures["output_early"].append(min(values))
                else:
                    figures["output_late"].append(max(values))
    for kind in ("min_clock_tree_path", "max_clock_tree_path", "setup_rising", "hold_rising", "output_early", "output_late"):
        if not figures[kind]:
            sys.exit(f"clock_arrival: no {kind} timing in {path}")
    return figures


# Hold buffers by the stage that added them

def hold_names(path):
    if not path.is_file():
        sys.exit(f"clock_arrival: missing {path}")
    return set(re.findall(r"^\s*- (hold\d+) ", path.read_text(), re.M))


def stage_of(name, stages):
    for stage, names in stages:
        if name in names:
            return stage
    return stages[-1][0]


def load_kind(loads):
    kinds = set()
    for load in loads.split():
        pin = load.rsplit("/", 1)[-1]
        if "u_ram" in load:
            kinds.add("macro")
        elif "/" not in load:
            kinds.add("output port")
        elif pin in ("SI", "D"):
            kinds.add(pin)
        else:
            kinds.add("logic")
    return "+".join(sorted(kinds)) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", type=Path, required=True, help="REPORT_DIR of the clock_arrival.tcl runs")
    parser.add_argument("--build", type=Path, required=True, help="build folder with the levels' views and stage DEFs")
    parser.add_argument("--margin", type=float, default=4.0, help="hold slack a path must keep, ps")
    args = parser.parse_args()

    registers = {(level, corner): rows(args.runs / f"{level}_{corner}" / "registers.tsv")
                 for level in ("wab_top", "wab_bank", "wab_seq") for corner in CORNERS}
    pins = {corner: {row["pin"].split("/")[0]: row for row in rows(args.runs / f"wab_top_{corner}" / "clock_pins.tsv")}
            for corner in CORNERS}

    # Clock arrival means
    print("Mean clock arrival (ps; middle of early and late)")
    groups = {}
    for corner in CORNERS:
        by_group = defaultdict(list)
        for row in registers[("wab_top", corner)]:
            by_group[row["group"]].append(row)
        groups[corner] = by_group
        top = statistics.mean(middle(r) for r in by_group["top"])
        everything = statistics.mean(middle(r) for r in registers[("wab_top", corner)])
        top_early = statistics.mean(float(r["early"]) for r in by_group["top"])
        top_late = statistics.mean(float(r["late"]) for r in by_group["top"])
        print(f"  {corner}: top's own {top:.1f} (early {top_early:.1f}, late {top_late:.1f}, {len(by_group['top'])} registers), "
              f"all {everything:.1f} ({len(registers[('wab_top', corner)])}), all minus top's own {everything - top:+.1f}")
        for instance in BANKS + ("u_seq",):
            pin = pins[corner][instance]
            pin_middle = middle(pin)
            mean = statistics.mean(middle(r) for r in by_group[instance])
            print(f"    {instance:8s} clock pin {float(pin['early']):6.1f} to {float(pin['late']):6.1f}, slew {float(pin['slew']):5.1f}; "
                  f"inside {mean - pin_middle:6.1f}; registers {mean:6.1f}, {mean - top:+6.1f} against the top's own")
        for level in INSTANCES:
            alone = registers[(level, corner)]
            print(f"    {level} alone: mean {statistics.mean(middle(r) for r in alone):.1f}, "
                  f"earliest {min(float(r['early']) for r in alone):.1f}, latest {max(float(r['late']) for r in alone):.1f}")

    # Views against the flat tree
    print("\nViews at the clock pin slew of the flat top (ps), against the flat tree's inside latency")
    for level, instances in INSTANCES.items():
        for corner in CORNERS:
            slew = statistics.mean(float(pins[corner][i]["slew"]) for i in instances)
            view = view_figures(args.build / level / "views" / f"{level}_{corner}.lib", slew)
            early = min(float(r["early"]) - float(pins[corner][i]["early"]) for i in instances for r in groups[corner][i])
            late = max(float(r["late"]) - float(pins[corner][i]["late"]) for i in instances for r in groups[corner][i])
            mean = statistics.mean(middle(r) - middle(pins[corner][i]) for i in instances for r in groups[corner][i])
            print(f"  {level} {corner} slew {slew:.1f}: clock tree path {view['min_clock_tree_path'][0]:.1f} to "
                  f"{view['max_clock_tree_path'][0]:.1f}; flat inside {early:.1f} to {late:.1f}, mean {mean:.1f}")
            print(f"    setup (min med max) {spread(view['setup_rising'])}, hold {spread(view['hold_rising'])}, "
                  f"clock to output early {spread(view['output_early'])}, late {spread(view['output_late'])}")

    # Boundary paths: the partition alone against the flat top
    print("\nBoundary paths (ps): clock of the register across, against the partition's own mean; slack alone and flat")
    for corner in CORNERS:
        own = {}
        for level in INSTANCES:
            for row in rows(args.runs / f"{level}_{corner}" / "boundary.tsv"):
                own[(level, row["check"], row["port"])] = row
        middles = {row["pin"].rsplit("/", 1)[0]: row for row in registers[("wab_top", corner)]}
        means = {g: statistics.mean(middle(r) for r in v) for g, v in groups[corner].items()}
        early_means = {g: statistics.mean(float(r["early"]) for r in v) for g, v in groups[corner].items()}
        late_means = {g: statistics.mean(float(r["late"]) for r in v) for g, v in groups[corner].items()}
        table = defaultdict(list)
        for row in rows(args.runs / f"wab_top_{corner}" / "boundary.tsv"):
            if row["from"] == "none":
                continue
            instance = row["partition"]
            level = LEVEL_OF[instance]
            alone = own.get((level, row["check"], row["port"]))
            if alone is None or alone["from"] == "none":
                continue
            across, source = (row["start"], row["from"]) if row["direction"] == "input" else (row["end"], row["to"])
            if source == "port":
                continue
            clock = middle(middles[across]) - means[instance] if across in middles else None
            delay = None
            if row["direction"] == "input":
                reference = early_means[instance] if row["check"] == "hold" else late_means[instance]
                delay = (float(row["at_pin"]) - reference, float(alone["at_pin"]) - float(alone["launch"]))
            kind = "top" if source == "top" else "partition"
            table[(level, row["direction"], row["check"], kind)].append(
                (clock, delay, float(alone["slack"]), float(row["slack"])))
        print(f"  {corner}")
        for key in sorted(table):
            entries = table[key]
            clocks = [e[0] for e in entries if e[0] is not None]
            line = f"    {'/'.join(key):30s} {len(entries):5d} across {statistics.mean(clocks):+6.1f} [{min(clocks):+6.1f} {max(clocks):+6.1f}]"
            if key[1] == "input":
                actual = [e[1][0] for e in entries]
                assumed = statistics.median(e[1][1] for e in entries)
                bound = min(actual) if key[2] == "hold" else max(actual)
                line += f" input delay assumed {assumed:6.1f} actual {'least' if key[2] == 'hold' else 'most'} {bound:6.1f}"
            line += (f" slack alone min {min(e[2] for e in entries):6.1f} flat min {min(e[3] for e in entries):6.1f}"
                     f" flat minus alone min {min(e[3] - e[2] for e in entries):6.1f} median {statistics.median(e[3] - e[2] for e in entries):6.1f}")
            print(line)

    # Output ports against both references
    print("\nOutput ports of the flat top against the flat mean's and the top's own reference (ps)")
    for corner in CORNERS:
        slack = defaultdict(dict)
        for row in rows(args.runs / f"wab_top_{corner}" / "outputs.tsv"):
            slack[(row["check"], row["port"])][row["reference"]] = (float(row["slack"]), row["start"], row)
        references = {}
        for value in slack.values():
            for label, (_, _, row) in value.items():
                references[label] = (row["reference_pin"], float(row["early"]), float(row["late"]))
        for label, (pin, early, late) in sorted(references.items()):
            print(f"  {corner} {label:9s} {pin} early {early:.1f} late {late:.1f}")
        for check in ("setup", "hold"):
            for kind in ("top", "partition"):
                entries = [v for (c, _), v in slack.items() if c == check and
                           (v["top_mean"][1].startswith(BANKS + ("u_seq/",)) == (kind == "partition"))]
                if not entries:
                    continue
                loss = [v["top_mean"][0] - v["flat_mean"][0] for v in entries]
                print(f"    {check:5s} launched in the {kind:9s} {len(entries):4d} ports: worst {min(v['top_mean'][0] for v in entries):6.1f} "
                      f"against the top's own, {min(v['flat_mean'][0] for v in entries):6.1f} against the flat mean; loss {spread(loss)}")

    # Hold buffers
    print(f"\nHold buffers (flat spare: slack left at both corners without the buffers' delay on the worst path, at least {args.margin:g} ps)")
    census = {corner: {row["buffer"]: row for row in rows(args.runs / f"wab_top_{corner}" / "hold_buffers.tsv")} for corner in CORNERS}
    for level, instances in INSTANCES.items():
        stages = [("route", hold_names(args.build / level / "route" / "route.def")),
                  ("eco", hold_names(args.build / level / "eco" / "eco.def"))]
        alone = {corner: {row["buffer"]: row for row in rows(args.runs / f"{level}_{corner}" / "hold_buffers.tsv")} for corner in CORNERS}
        counts = Counter()
        spare_least = None
        input_buffers = []
        for name, row in alone["fast"].items():
            stage = "eco" if name in stages[1][1] and name not in stages[0][1] else "route or earlier"
            from_port = any(alone[c][name]["from"] == "port" for c in CORNERS)
            kind = load_kind(row["loads"])
            flat_paths = [census[c][f"{i}/{name}"] for c in CORNERS for i in instances]
            if from_port and kind == "D" and any(path["from"] == "port" for path in flat_paths):
                kind = "D behind a port of the top"
            elif from_port and kind == "D":
                kind = "D behind an input port"
                input_buffers.append(name)
                spare = min(float(path["slack"]) - float(path["inside_hold"]) for path in flat_paths)
                spare_least = spare if spare_least is None else min(spare_least, spare)
                if spare >= args.margin:
                    counts[(stage, "D behind an input port, not needed flat")] += 1
            counts[(stage, kind)] += 1
        print(f"  {level}: {len(alone['fast'])} hold buffers; least flat spare on input paths {spare_least:.1f}")
        for corner in CORNERS:
            hops = [alone[corner][n] for n, r in alone["fast"].items()
                    if load_kind(r["loads"]) == "SI" and n in stages[1][1] and n not in stages[0][1]]
            if hops:
                apart = [float(h["capture"]) - float(h["launch"]) for h in hops]
                without = [float(h["slack"]) - float(h["inside_hold"]) for h in hops]
                print(f"    {corner} scan hops of the ECO: capture after launch {spread(apart)}, slack without the buffers {spread(without)}")
        for key in sorted(counts):
            print(f"    {key[0]:17s} {key[1]:40s} {counts[key]:5d}")
        for percent in (3, 4, 5):
            extra = (percent - 3) / 100 * 909
            needless = sum(all(alone[c][n]["from"] == "port" and
                               float(alone[c][n]["slack"]) - float(alone[c][n]["inside_hold"]) + extra >= args.margin
                               for c in CORNERS) for n in input_buffers)
            print(f"    minimum input delay {percent}%: {needless} of {len(input_buffers)} input buffers not needed alone")

    # The census ran against the flat mean's reference; against the top's own
    # reference a path to an output keeps the difference in that port's slack.
    hold_slack = {}
    for corner in CORNERS:
        for row in rows(args.runs / f"wab_top_{corner}" / "outputs.tsv"):
            if row["check"] == "hold":
                hold_slack[(corner, row["reference"], row["port"])] = float(row["slack"])
    top_stages = [("clock tree", hold_names(args.build / "wab_top" / "cts" / "cts.def")),
                  ("route", hold_names(args.build / "wab_top" / "route" / "route.def"))]
    counts = Counter()
    for name, row in census["fast"].items():
        if "/" in name:
            continue
        output = any(census[c][name]["to"] == "port" for c in CORNERS)
        stage = stage_of(name, top_stages)
        counts[(stage, "output port" if output else "register")] += 1
        if not output:
            continue
        for reference in ("flat_mean", "top_mean"):
            spare = []
            for corner in CORNERS:
                path = census[corner][name]
                if path["to"] != "port":
                    continue
                shift = hold_slack[(corner, reference, path["end"])] - hold_slack[(corner, "flat_mean", path["end"])]
                spare.append(float(path["slack"]) - float(path["inside_hold"]) + shift)
            for pad in (0, 15):
                if min(spare) >= pad:
                    counts[(stage, f"output port, not needed against {reference} with a pad of {pad}")] += 1
    print("  wab_top:")
    for key in sorted(counts):
        print(f"    {key[0]:17s} {key[1]:60s} {counts[key]:5d}")

    # Output ports with none of the top's hold buffers: their slack less the
    # longest chain of them that ends at the port
    chain = defaultdict(float)
    for corner in CORNERS:
        for name, row in census[corner].items():
            if "/" not in name and row["to"] == "port":
                chain[(corner, row["end"])] = max(chain[(corner, row["end"])], float(row["inside_hold"]))
    ports = sorted({port for (_, _, port) in hold_slack})
    for reference in ("top_mean", "flat_mean"):
        spare = [min(hold_slack[(c, reference, port)] - chain[(c, port)] for c in CORNERS) for port in ports]
        print(f"    outputs without the top's hold buffers against {reference}: {sum(x < 0 for x in spare)} below 0, "
              f"{sum(0 <= x < 15 for x in spare)} from 0 to 15 ps "
              f"({', '.join(p for p, x in zip(ports, spare) if x < 15) or 'none'}), {sum(x >= 15 for x in spare)} at 15 ps or more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
