#!/usr/bin/env python3
"""List the RTL files of one level, the package first."""

import argparse
import re
import sys
from pathlib import Path


def strip_comments(text):
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--blackbox", action="append", default=[],
                        help="module kept as an instance; its file is listed, its children are not")
    parser.add_argument("--package", default="wab_pkg")
    parser.add_argument("--stamp", action="store_true",
                        help="print arguments for stamp.py: black boxes count by their ports only")
    parser.add_argument("rtl", type=Path)
    args = parser.parse_args()

    # One module per file, named after the file.
    files = {path.stem: path for path in sorted(args.rtl.glob("*.sv"))}
    if args.top not in files:
        sys.exit(f"rtl_files: {args.rtl}/{args.top}.sv is missing")
    if args.package not in files:
        sys.exit(f"rtl_files: {args.rtl}/{args.package}.sv is missing")
    words = {name: set(re.findall(r"\b\w+\b", strip_comments(path.read_text())))
             for name, path in files.items()}

    # Walk the hierarchy from the top
    needed = []
    pending = [args.top]
    while pending:
        name = pending.pop()
        if name in needed:
            continue
        needed.append(name)
        if name in args.blackbox:
            continue
        children = sorted(other for other in files if other != name and other in words[name])
        pending.extend(children)

    for box in args.blackbox:
        if box not in needed:
            sys.exit(f"rtl_files: black box {box} is not instantiated below {args.top}")

    ordered = [args.package] + sorted(name for name in needed if name != args.package)
    for name in ordered:
        if args.stamp and name in args.blackbox:
            print("--ports", files[name])
        else:
            print(files[name])


if __name__ == "__main__":
    main()
