#!/usr/bin/env python3
"""Count the cells of a flat gate netlist by kind and threshold voltage."""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule"}
LIB_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
LIB_AREA = re.compile(r"\barea\s*:\s*([0-9.eE+-]+)")
VT_SUFFIX = {"L": "lvt", "R": "rvt", "SL": "slvt"}


def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    areas = {}
    starts = [(match.start(), match.group(1)) for match in LIB_CELL.finditer(text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        area = LIB_AREA.search(text, start, end)
        areas[name] = float(area.group(1)) if area else 0.0
    return areas


def kind_of(cell):
    base = cell.split("_ASAP7")[0]
    if cell.startswith("fakeram"):
        return "macros"
    if base.startswith(("DFF", "SDF")):
        return "flops"
    if base.startswith("ICG"):
        return "clock_gates"
    if base.startswith(("BUF", "HB")):
        return "buffers"
    if base.startswith("TIE"):
        return "ties"
    if base.startswith("INV"):
        return "inverters"
    return "gates"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lib", action="append", default=[], type=Path, required=True)
    parser.add_argument("--json", type=Path, help="write the counts here as well")
    parser.add_argument("--slvt-limit", type=float, help="fail above this share of SLVT cells, in percent")
    args = parser.parse_args()

    areas = {}
    for path in args.lib:
        for name, area in read_liberty(path).items():
            areas.setdefault(name, area)

    text = args.netlist.read_text()
    modules = set(re.findall(r"^\s*module\s+(\\\S+|\w+)", text, re.M))
    counts = {key: 0 for key in ("cells", "logic", "flops", "clock_gates", "macros", "buffers",
                                 "inverters", "ties", "gates", "partitions", "physical")}
    vt = {"lvt": 0, "rvt": 0, "slvt": 0}
    area = 0.0
    unknown = set()
    for cell, _ in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        if cell in modules:
            continue
        if cell not in areas:
            if re.match(r"wab_", cell):
                counts["partitions"] += 1
            else:
                counts["physical"] += 1
                unknown.add(cell)
            continue
        kind = kind_of(cell)
        counts[kind] += 1
        area += areas[cell]
        suffix = cell.rsplit("_", 1)[-1]
        if kind != "macros" and suffix in VT_SUFFIX:
            vt[VT_SUFFIX[suffix]] += 1

    counts["cells"] = sum(counts[key] for key in ("flops", "clock_gates", "macros", "buffers",
                                                   "inverters", "ties", "gates"))
    counts["logic"] = counts["cells"] - counts["buffers"] - counts["ties"] - counts["macros"]
    standard = sum(vt.values())
    result = {
        "netlist": str(args.netlist),
        **counts,
        "area_um2": round(area, 1),
        "lvt": vt["lvt"], "rvt": vt["rvt"], "slvt": vt["slvt"],
        "slvt_pct": round(100.0 * vt["slvt"] / standard, 1) if standard else 0.0,
        "cells_without_liberty": sorted(unknown),
    }
    if counts["cells"] == 0 and counts["partitions"] == 0:
        sys.exit(f"cell_counts: no cells found in {args.netlist}")

    print(f"cells {counts['cells']}  logic {counts['logic']}  flops {counts['flops']}  "
          f"clock gates {counts['clock_gates']}  macros {counts['macros']}  "
          f"partitions {counts['partitions']}  buffers {counts['buffers']}  "
          f"area {area:.1f} um2  SLVT {result['slvt_pct']}%")
    if args.json:
        args.json.write_text(json.dumps(result, indent=1) + "\n")
    if args.slvt_limit is not None and result["slvt_pct"] > args.slvt_limit:
        sys.exit(f"cell_counts: SLVT is {result['slvt_pct']}% of the cells, over {args.slvt_limit}%")


if __name__ == "__main__":
    main()
