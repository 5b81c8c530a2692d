#!/usr/bin/env python3
"""Run the short four-state reset bench of wab_top on its RTL or on a gate netlist."""

import argparse
import json
import sys
from pathlib import Path

from simulation import run_bench

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/fourstate/wab_fourstate_tb.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="*", help="gate netlists (top and partitions); RTL if absent")
    parser.add_argument("--models", nargs="*", default=[], help="cell models for the netlists")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--replace", action="append", default=[],
                        help="SOURCE=COPY: simulate a changed copy of one RTL file")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top} and {seed} in it")
    args = parser.parse_args()

    macros = sorted((ROOT / "sim/macros").glob("*.sv"))
    own_cells = sorted((ROOT / "sim/cells").glob("*.sv"))
    if args.netlist is None:
        design = json.loads((ROOT / "design.json").read_text())
        sources = [ROOT / name for name in design["files"]]
        for item in args.replace:
            original, copy = item.split("=", 1)
            if ROOT / original not in sources:
                sys.exit(f"fourstate: FAIL: {original} is not an RTL source")
            sources[sources.index(ROOT / original)] = Path(copy)
    else:
        if not args.netlist:
            sys.exit("fourstate: FAIL: no netlist given")
        sources = [Path(name) for name in args.models + args.netlist]
    files = sources + macros + own_cells + [BENCH]
    missing = [str(path) for path in files if not path.is_file()]
    if missing or not macros:
        sys.exit("fourstate: FAIL: missing input " + ", ".join(missing or ["sim/macros"]))

    args.work.mkdir(parents=True, exist_ok=True)
    passed, _ = run_bench(args.simulate, files, "wab_fourstate_tb", args.seed, {"seed": args.seed}, args.work,
                          "fourstate")
    if not passed:
        sys.exit("fourstate: FAIL")


if __name__ == "__main__":
    main()
