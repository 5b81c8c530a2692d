#!/usr/bin/env python3
"""Count a final layout's general spare cells by kind, with their area and leakage."""

import argparse
import gzip
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import def_file  # noqa: E402

SPARE = re.compile(r"spare_c(\d+)_(tie|[a-z0-9]+_\d+)$")


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def lef_areas(paths):
    areas = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", read_text(path), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return areas


def liberty_leakage(paths, masters):
    """Mean of each cell's leakage states towards VDD, in nW."""
    leakage = {}
    for path in paths:
        text = read_text(path)
        unit = re.search(r'leakage_power_unit : "1(\w+)"', text)
        scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3}.get(unit.group(1) if unit else "", None)
        if scale is None:
            raise SystemExit("spare report: no leakage unit in %s" % path)
        for master in masters:
            start = text.find("cell (%s)" % master)
            if start < 0 or master in leakage:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            values = [float(v) for v, pin in re.findall(
                r"leakage_power \(\) \{\s*value : ([-\d.eE+]+);\s*when : \"[^\"]*\";\s*related_pg_pin : (VDD);", body)]
            if not values:
                raise SystemExit("spare report: no leakage states for %s in %s" % (master, path))
            leakage[master] = scale * sum(values) / len(values)
    return leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    design = def_file.read(args.def_path)
    kinds = {}
    clusters = set()
    ties = []
    for component in design.components.values():
        match = SPARE.match(component.name)
        if not match:
            continue
        clusters.add(match.group(1))
        if match.group(2) == "tie":
            ties.append((component.x / design.units, component.y / design.units))
        kind = match.group(2).rsplit("_", 1)[0] if match.group(2) != "tie" else "tie"
        kinds.setdefault((kind, component.master), []).append(component.name)
    if not clusters:
        raise SystemExit("spare report: %s has no general spare cells" % args.def_path)

    masters = sorted({master for _, master in kinds})
    areas = lef_areas(args.lef)
    leakage = liberty_leakage(args.lib, masters)
    missing = [m for m in masters if m not in areas or m not in leakage]
    if missing:
        raise SystemExit("spare report: no size or leakage for %s" % ", ".join(missing))

    total_area = 0.0
    total_leakage = 0.0
    print("spare report: %s, %d clusters" % (args.level, len(clusters)))
    for (kind, master), names in sorted(kinds.items()):
        area = areas[master] * len(names)
        power = leakage[master] * len(names)
        total_area += area
        total_leakage += power
        print("spare report: %-6s %-22s %4d  %7.2f um2  %7.2f nW" % (kind, master, len(names), area, power))
    # cluster pitch: each tie cell's distance to the nearest other one
    if len(ties) > 1:
        nearest = [min(math.hypot(x - u, y - v) for u, v in ties if (u, v) != (x, y)) for x, y in ties]
        print("spare report: %s cluster pitch %.1f um on average, %.1f to %.1f um" % (
            args.level, sum(nearest) / len(nearest), min(nearest), max(nearest)))
    print("spare report: %s total %d cells, %.2f um2, %.2f nW at TT" % (
        args.level, sum(len(n) for n in kinds.values()), total_area, total_leakage))


if __name__ == "__main__":
    main()
