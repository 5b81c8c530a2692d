#!/usr/bin/env python3
"""Put the wiring of the rerouted nets from the scratch session's DEF into the patched DEF."""

import argparse
import re
import sys


def read_lines(path):
    with open(path) as handle:
        return handle.readlines()


def section(lines, name):
    """First and last line index (inclusive) of a DEF section such as NETS."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    if start is None:
        return None
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def entries(lines, span):
    """Entries of a section by name: the line range of each."""
    found = {}
    start, end = span
    i = start + 1
    while i < end:
        match = re.match(r"^\s*- (\S+)", lines[i])
        if not match:
            sys.exit(f"eco mask splice: unexpected line {i + 1}: {lines[i].rstrip()}")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        found[match.group(1)] = (first, i)
        i += 1
    return found


def connections(text):
    """The pin list of a net entry, before its first '+'."""
    return " ".join(text.split("+", 1)[0].split())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="names of the rerouted nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    patched = read_lines(args.patched)
    routed = read_lines(args.routed)

    patched_nets = entries(patched, section(patched, "NETS"))
    routed_nets = entries(routed, section(routed, "NETS"))
    replacements = {}
    for name in names:
        if name not in patched_nets or name not in routed_nets:
            sys.exit(f"eco mask splice: net {name} is missing from "
                     f"{args.patched if name not in patched_nets else args.routed}")
        first, last = patched_nets[name]
        old = "".join(patched[first:last + 1])
        first, last = routed_nets[name]
        new = "".join(routed[first:last + 1])
        if connections(old) != connections(new):
            sys.exit(f"eco mask splice: {name} has other pins in the scratch session")
        if "+ ROUTED" in old:
            sys.exit(f"eco mask splice: {name} is still routed in {args.patched}")
        replacements[patched_nets[name][0]] = (patched_nets[name][1], new)

    # Vias that the router made for the scratch session go into the VIAS section.
    via_lines = []
    via_span = section(patched, "VIAS")
    routed_via_span = section(routed, "VIAS")
    known = entries(patched, via_span) if via_span else {}
    if routed_via_span:
        for name, (first, last) in entries(routed, routed_via_span).items():
            if name not in known:
                via_lines.extend(routed[first:last + 1])
    if via_lines and not via_span:
        sys.exit("eco mask splice: the patched DEF has no VIAS section for the router's new vias")

    out = []
    i = 0
    while i < len(patched):
        if via_span and i == via_span[0]:
            count = len(known) + sum(1 for line in via_lines if re.match(r"^\s*- ", line))
            out.append(f"VIAS {count} ;\n")
        elif via_span and i == via_span[1]:
            out.extend(via_lines)
            out.append(patched[i])
        elif i in replacements:
            last, text = replacements[i]
            out.append(text)
            i = last
        else:
            out.append(patched[i])
        i += 1
    with open(args.out, "w") as handle:
        handle.writelines(out)
    new_vias = sum(1 for line in via_lines if re.match(r"^\s*- ", line))
    print(f"eco mask splice: wiring of {len(replacements)} nets taken from {args.routed}, {new_vias} new vias")


if __name__ == "__main__":
    main()
