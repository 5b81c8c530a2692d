#!/usr/bin/env python3
"""Append one synthesis row to the run table."""

import argparse
import csv
import datetime
import json
import re
import subprocess
import sys
from pathlib import Path

COLUMNS = ["run", "date", "commit", "level", "stage", "wns_ps", "tns_ps", "hold_ps",
           "overflow", "drc", "area_um2", "cells", "note"]


def slack(path):
    """The number in a report such as 'wns max -15.71'."""
    match = re.search(r"(-?[0-9.]+)\s*$", path.read_text().strip()) if path.is_file() else None
    if not match:
        sys.exit(f"runs_row: no figure in {path}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, type=Path, help="the level's synthesis folder")
    parser.add_argument("--note", default="")
    parser.add_argument("--commit", help="the commit that was built, if not this checkout's HEAD")
    parser.add_argument("table", type=Path)
    args = parser.parse_args()

    counts = json.loads((args.folder / "counts.json").read_text())
    commit = args.commit or subprocess.run(["git", "rev-parse", "--short", "HEAD"], stdout=subprocess.PIPE,
                                           text=True, check=True).stdout.strip()
    row = {
        "run": args.run,
        "date": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d"),
        "commit": commit,
        "level": args.level,
        "stage": "synth",
        "wns_ps": slack(args.folder / "timing_func" / "wns.txt"),
        "tns_ps": slack(args.folder / "timing_func" / "tns.txt"),
        "hold_ps": "",
        "overflow": "",
        "drc": "",
        "area_um2": counts["area_um2"],
        "cells": counts["cells"],
        "note": "; ".join(part for part in (
            f"estimated slack with wires {(args.folder / 'estimate_slack.txt').read_text().strip()} ps",
            f"ideal worst slack {slack(args.folder / 'timing_func' / 'worst.txt')} ps",
            f"SLVT {counts['slvt_pct']}%",
            args.note) if part),
    }

    new_table = not args.table.is_file() or args.table.stat().st_size == 0
    if not new_table:
        with args.table.open() as handle:
            header = next(csv.reader(handle))
        if header != COLUMNS:
            sys.exit(f"runs_row: {args.table} has other columns: {header}")
    with args.table.open("a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        if new_table:
            writer.writeheader()
        writer.writerow(row)
    print(f"runs_row: {args.level} {row['cells']} cells, WNS {row['wns_ps']} ps")


if __name__ == "__main__":
    main()
