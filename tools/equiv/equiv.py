#!/usr/bin/env python3
"""Prove a gate netlist of one level equal to its RTL with eqcheck."""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Findings of gatesyn ref after which an x of the reference may take any value
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def liberty_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cells.update(re.findall(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", handle.read()))
    return cells


def drop_output(text, top, port):
    """Turn an output port of the top module into a plain wire."""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, flags=re.S)
    if not header:
        sys.exit(f"equiv: module {top} not found in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"equiv: the netlist's {top} has no port {port}")
    # An escaped name ends at white space, so it keeps one before the comma.
    kept = ", ".join(name + " " if name.startswith("\\") else name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"equiv: no output declaration of {port}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--sources", required=True, type=Path, help="file list, one a line")
    parser.add_argument("--lib", action="append", required=True, type=Path)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--stages", type=Path, help="folder of synthesize -stages")
    parser.add_argument("--scan", action="store_true",
                        help="the netlist has scan: hold scan_en at 0 and compare without scan_out")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--wall", type=int, default=1800, help="wall budget in seconds")
    parser.add_argument("--strict-wall", type=int, default=240,
                        help="wall budget of the first try, where a looser one follows")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reset", action="append", default=[], metavar="NAME=VALUE",
                        help="compare from a reset: hold NAME at VALUE for --reset-cycles ticks (mode reset)")
    parser.add_argument("--reset-cycles", type=int, default=8)
    args = parser.parse_args()
    resets = {}
    for item in args.reset:
        name, _, value = item.partition("=")
        if not re.fullmatch(r"[A-Za-z_]\w*", name) or value not in ("0", "1"):
            sys.exit(f"equiv: --reset wants NAME=0 or NAME=1, not {item}")
        resets[name] = value

    # eqcheck refuses paths through links and inputs in its own folder.
    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    libs = [Path(os.path.realpath(lib)) for lib in args.lib]
    sources = [Path(os.path.realpath(line.strip()))
               for line in args.sources.read_text().splitlines() if line.strip()]

    # Reference
    command = ["gatesyn", "ref", "--top", args.top, "-o", str(inputs / "ref.v"),
               "--findings", str(inputs / "ref.findings"), "--threads", str(args.threads)]
    for lib in libs:
        command += ["--lib", str(lib)]
    for box in args.blackbox:
        command += ["--blackbox", box]
    if args.scan:
        command += ["--remove-port", "scan_out"]
    result = subprocess.run(command + [str(source) for source in sources],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "ref.log").write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout)
        sys.exit(f"equiv: gatesyn ref failed with exit {result.returncode}")
    kinds = {line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()}
    loose = sorted(kinds & LOOSE_FINDINGS)

    # Candidate
    netlist = args.netlist.read_text()
    if args.scan:
        netlist = drop_output(netlist, args.top, "scan_out")
    (inputs / "net.v").write_text(netlist)
    known = liberty_cells(libs) | set(args.blackbox)
    modules = set(re.findall(r"^\s*module\s+(\S+)", netlist, re.M))
    physical = sorted({cell for cell, _ in INSTANCE.findall(netlist)
                       if cell not in KEYWORDS and cell not in known and cell not in modules})

    hints = []
    if args.stages and args.stages.is_dir():
        shutil.copytree(args.stages, inputs / "stages")
        hints = ["in/stages"]

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        # replace: each power-up of the netlist acts as one of the reference's.
        # reset: both start from the reset held for the given ticks.
        "mode: reset" if resets else "mode: replace",
        "coarse_cells: true",
        "clock: ['clk']",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if resets:
        job.append("reset: {" + ", ".join(f"{name}: {value}" for name, value in resets.items()) + "}")
        job.append(f"reset_cycles: {args.reset_cycles}")
    if hints:
        job.append(f"hints: {quoted(hints)}")
    if args.scan:
        job.append("constants: {scan_en: 0}")
    if physical:
        job.append(f"ignored_cells: {quoted(physical)}")

    # The netlist must first agree whatever an x of the reference holds. Only
    # where the reference has an x (a read past an end, say) and that fails may
    # the x take any value.
    tries = ["free", "dont_care"] if loose else ["free"]
    for golden_x in tries:
        if golden_x == "dont_care":
            print(f"equiv: the reference holds {', '.join(loose)}; trying again with golden_x: dont_care")
        wall = args.wall if golden_x == tries[-1] else min(args.wall, args.strict_wall)
        (work / "job.yaml").write_text("\n".join(job + [f"golden_x: {golden_x}", f"budget_wall_s: {wall}"]) + "\n")
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        (work / f"eqcheck.{golden_x}.out").write_text(result.stdout)
        verdict = [line for line in result.stdout.splitlines() if "Verdict" in line]
        print("\n".join(verdict) if verdict else result.stdout[-3000:])
        if result.returncode == 0:
            break
    (work / "verdict.json").write_text(json.dumps({"top": args.top, "exit": result.returncode,
                                                    "golden_x": golden_x, "verdict": verdict},
                                                   indent=1) + "\n")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
