#!/usr/bin/env python3
"""Pin moves of the change order revision, written as Tcl for its layout stage."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_file  # noqa: E402
from floorplan import PIN_TRACK_STEP, read_tracks  # noqa: E402


def read_pins(path):
    """Die, units and pins of a DEF, read without its other sections."""
    units, die, statements = 1000, None, []
    with open(path) as handle:
        inside = False
        buffer = []
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = tuple(int(v) for v in re.findall(r"-?\d+", line)[:4])
                elif re.match(r"PINS\s+\d+\s*;", line):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            buffer.append(line.strip())
            if line.rstrip().endswith(";"):
                statements.append(" ".join(buffer))
                buffer = []
    if die is None or not statements:
        raise SystemExit("eco pins: %s has no DIEAREA or no PINS" % path)

    pins = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        pin = def_file.Pin(words[1], words[1])
        layer = re.search(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        where = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not layer or not where:
            continue
        pin.layer = layer.group(1)
        pin.rect = tuple(int(v) for v in layer.groups()[1:])
        pin.status = where.group(1)
        pin.x, pin.y, pin.orient = int(where.group(2)), int(where.group(3)), where.group(4)
        pins[pin.name] = pin
    return units, die, pins


def centre(pin):
    x0, y0, x1, y1 = pin.rect
    return pin.x + (x0 + x1) // 2, pin.y + (y0 + y1) // 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the base revision's routed top")
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--bus", action="append", required=True, help="bus to move, such as media_wr_data")
    parser.add_argument("--clearance", type=float, default=1.0,
                        help="least distance in um from the die's middle to the lowest pin moved")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_path)
    moved = sorted((pin for pin in pins.values() if pin.bus in args.bus), key=lambda pin: centre(pin)[1])
    missing = sorted(set(args.bus) - {pin.bus for pin in moved})
    if missing:
        raise SystemExit("eco pins: no placed pin of %s" % " ".join(missing))
    if any(centre(pin)[0] < die[2] - units for pin in moved):
        raise SystemExit("eco pins: a pin to move is not on the east edge")

    # The bus keeps its order and its pitch on each layer, so it moves by a
    # whole number of the period that puts every layer's pins back on track.
    tracks = read_tracks(args.tracks)
    layers = sorted({pin.layer for pin in moved})
    steps = [round(tracks[layer][3] * PIN_TRACK_STEP * units) for layer in layers]
    period = math.lcm(*steps)
    middle = (die[1] + die[3]) / 2
    lowest = centre(moved[0])[1]
    shift = math.ceil((middle + args.clearance * units - lowest) / period) * period
    highest = centre(moved[-1])[1] + shift
    if highest > die[3] - 2 * units:
        raise SystemExit("eco pins: the bus would end %.3f um from the north corner" % ((die[3] - highest) / units))

    lines = ["# %d pins of %s, %.3f um north" % (len(moved), " ".join(args.bus), shift / units)]
    for pin in moved:
        lines.append("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -force_to_die_boundary"
                     % (pin.name, pin.layer, die[2] / units, (centre(pin)[1] + shift) / units))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("eco pins: %d pins from %.3f-%.3f um to %.3f-%.3f um, layers %s, step %.3f um"
          % (len(moved), lowest / units, (highest - shift) / units, (lowest + shift) / units, highest / units,
             " ".join(layers), period / units))


if __name__ == "__main__":
    main()
