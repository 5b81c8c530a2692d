#!/usr/bin/env python3
"""Gather the kit's cell models for a gate-level simulation, in every Vt flavour."""

import argparse
import os
import re
import sys
from pathlib import Path

BLOCK = re.compile(r"^(primitive|module)\s+(\w+)\b.*?^end\1\b", re.M | re.S)
FLAVOURS = ("L", "SL")


def kit_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("gate_models: FLOW_HOME is not set")
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [folder / "empty.v"]
    missing = [str(path) for path in files if not path.is_file()]
    if len(files) < 6 or missing:
        sys.exit(f"gate_models: cell models missing under {folder}")
    return files


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True, help="file to write")
    parser.add_argument("--own", nargs="*", default=[], help="project models that take precedence")
    parser.add_argument("--netlist", nargs="*", default=[], help="netlists whose cells must all have a model")
    args = parser.parse_args()

    own = defined_modules(args.own)
    primitives = {}
    modules = {}
    for path in kit_models():
        for match in BLOCK.finditer(path.read_text()):
            kind, name, text = match.group(1), match.group(2), match.group(0)
            if kind == "primitive":
                primitives.setdefault(name, text)
                continue
            variants = {name: text}
            if name.endswith("_ASAP7_75t_R"):
                stem = name[: -len("R")]
                for flavour in FLAVOURS:
                    variants[stem + flavour] = text.replace(name, stem + flavour, 1)
            for variant, body in variants.items():
                if variant not in own:
                    modules.setdefault(variant, body)

    # Every cell of the netlists needs a model, from the kit or the project.
    needed = set()
    missing = [netlist for netlist in args.netlist if not Path(netlist).is_file()]
    if missing:
        sys.exit("gate_models: missing netlist " + ", ".join(missing))
    for netlist in args.netlist:
        text = Path(netlist).read_text()
        needed.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M))
    unknown = sorted(needed - set(modules) - own)
    if unknown:
        sys.exit("gate_models: no model for " + ", ".join(unknown))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.open("w") as handle:
        handle.write("`timescale 1ns/10ps\n`celldefine\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        for text in modules.values():
            handle.write(text + "\n\n")
        handle.write("`endcelldefine\n")
    print(f"gate_models: {len(modules)} cell models, {len(primitives)} primitives in {args.out}")


if __name__ == "__main__":
    main()
