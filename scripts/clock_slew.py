#!/usr/bin/env python3
"""Find clock-path slew limits in each level's constraints, and measure the tree against them."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$")
RELATIVE = re.compile(r"^\[file join \[file dirname \[info script\]\] (\S+)\]$")


def sdc_lines(path, seen):
    """Commands of an SDC and of every file it sources, continuation lines joined."""
    if path in seen:
        return []
    seen.add(path)
    if not path.is_file():
        raise ValueError(f"missing constraints file {path}")
    text = path.read_text().replace("\\\n", " ")
    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        match = SOURCE.match(line)
        if not match:
            lines.append((path, number, line))
            continue
        target = match.group(1)
        relative = RELATIVE.match(target)
        if relative:
            lines.extend(sdc_lines(path.parent / relative.group(1), seen))
        elif re.fullmatch(r"[\w./$-]+", target) and "$" not in target:
            lines.extend(sdc_lines(Path(target) if target.startswith("/") else ROOT / target, seen))
        else:
            raise ValueError(f"{path}:{number}: cannot follow '{line.strip()}'")
    return lines


def limits_of(config_dir, level):
    config = tomllib.loads((config_dir / f"{level}.toml").read_text())
    modes = config.get("mode", [])
    if not modes:
        raise ValueError(f"signoff/{level}.toml names no mode")
    found = {}
    for mode in modes:
        seen = set()
        for name in mode["sdc"]:
            for path, number, line in sdc_lines(ROOT / name, seen):
                words = line.split()
                if not words or words[0] != "set_max_transition" or "-clock_path" not in words:
                    continue
                values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
                if not values:
                    raise ValueError(f"{path}:{number}: no value in '{line.strip()}'")
                limit = float(values[0])
                found[mode["name"]] = min(limit, found.get(mode["name"], limit))
                print(f"clock slew: {level} {mode['name']}: {path.relative_to(ROOT)}:{number} sets {limit} ps "
                      f"on clock paths")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", nargs="+", default=["wab_bank", "wab_seq", "wab_top"])
    parser.add_argument("--config-dir", type=Path, default=ROOT / "signoff", help="sign-off configurations")
    parser.add_argument("--timer", required=True, help="timer command that runs a Tcl script given last")
    parser.add_argument("--final-dir", default="build")
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--report-dir", type=Path, required=True)
    args = parser.parse_args()

    failed = False
    measured = 0
    for level in args.levels:
        try:
            limits = limits_of(args.config_dir, level)
        except (ValueError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
            print(f"clock slew: FAIL: {error}")
            failed = True
            continue
        if not limits:
            print(f"clock slew: {level}: no constraint sets set_max_transition -clock_path, "
                  "so the check does not apply")
            continue
        for mode, limit in limits.items():
            for corner in ("slow", "fast"):
                environment = dict(os.environ, LEVEL=level, MODE=mode, CORNER=corner,
                                   FINAL_DIR=args.final_dir, SIGNOFF_DIR=args.signoff_dir,
                                   REPORT_DIR=str(args.report_dir / level), CLOCK_SLEW_LIMIT=str(limit))
                command = shlex.split(args.timer) + [str(ROOT / "scripts/clock_tree_report.tcl")]
                result = subprocess.run(command, env=environment, capture_output=True, text=True)
                lines = [line for line in (result.stdout + result.stderr).splitlines()
                         if line.startswith(("clock slew", "clock tree", "Error"))]
                print("\n".join(lines))
                measured += 1
                if result.returncode != 0 or not any(line.startswith("clock slew:") for line in lines):
                    failed = True

    if failed:
        sys.exit("clock slew: FAIL")
    print(f"clock slew: PASS ({measured} measured)" if measured else "clock slew: PASS (does not apply)")


if __name__ == "__main__":
    main()
