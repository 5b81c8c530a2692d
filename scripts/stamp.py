#!/usr/bin/env python3
"""Rewrite a stage's stamp only when the content of its inputs changes.

make compares dates, so a stage depends on its stamp, whose date moves only
when the hash differs. Touching or checking out a file again rebuilds nothing.
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path


def module_header(text, path):
    """Text of the first module header (name, parameters, ports), comments removed."""
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\b.*?\)\s*;", text, flags=re.S)
    if not match:
        sys.exit(f"stamp: no module header in {path}")
    return " ".join(match.group(0).split())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", type=Path)
    parser.add_argument("files", nargs="*", type=Path, help="files hashed whole")
    parser.add_argument("--ports", action="append", default=[], type=Path,
                        help="files of which only the module header counts (black boxes)")
    parser.add_argument("--text", action="append", default=[],
                        help="settings that count as input (versions, options)")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for path in args.files:
        if not path.is_file():
            sys.exit(f"stamp: missing input {path}")
        digest.update(f"file {path}\n".encode())
        digest.update(hashlib.sha256(path.read_bytes()).hexdigest().encode())
    for path in args.ports:
        if not path.is_file():
            sys.exit(f"stamp: missing input {path}")
        digest.update(f"ports {path}\n".encode())
        digest.update(module_header(path.read_text(), path).encode())
    for text in args.text:
        digest.update(f"text {text}\n".encode())

    line = digest.hexdigest() + "\n"
    if args.stamp.is_file() and args.stamp.read_text() == line:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(line)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
