#!/usr/bin/env python3
"""Macro and pin placement of one level, written as Tcl for the floorplan stage."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_file  # noqa: E402
import settings as settings_file  # noqa: E402

SITE_WIDTH = 0.054
# Macro pins sit on M4 at 0.06 um plus multiples of 0.288 from the macro's
# origin, so a macro whose y is a multiple of the M4 pitch has them on track.
MACRO_Y_STEP = 0.048
# Partitions go on a grid that keeps their edge pins on the top's tracks
# (M3 and M5 across x, M4 and M6 across y).
PARTITION_X_STEP = 0.144
PARTITION_Y_STEP = 0.192
PIN_TRACK_STEP = 2
PIN_CORNER_GAP = 2.0
PIN_LEAST_GAP = 0.04

# Highest layer that each kind of macro obstructs; pins on that layer or below
# can't be reached where the macro lies along the edge.
MACRO_TOP_OBSTRUCTION = {"fakeram": 4, "wab_": 6}


def layer_number(layer):
    return int(re.sub(r"\D", "", layer))


def read_tracks(path):
    tracks = {}
    pattern = re.compile(r"make_tracks\s+(M\d+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match and match.group(1) not in tracks:
                tracks[match.group(1)] = tuple(float(v) for v in match.groups()[1:])
    return tracks


def snap_up(value, origin, step):
    return origin + math.ceil(round((value - origin) / step, 6)) * step


def snap_down(value, origin, step):
    return origin + math.floor(round((value - origin) / step, 6)) * step


class Floorplan:
    def __init__(self, design, config, sizes, tracks):
        self.design = design
        self.config = config
        self.sizes = sizes
        self.tracks = tracks
        units = design.units
        self.die = [v / units for v in design.die]
        self.core = [v / units for v in design.core()]
        self.macros = []
        self.blockages = []
        self.anchors = {}
        self.commands = []

    def take(self, pools, master):
        if not pools.get(master):
            raise SystemExit("floorplan: no unplaced instance of %s is left" % master)
        return pools[master].pop(0)

    def pools(self, masters):
        return {m: list(self.design.by_master(re.escape(m))) for m in set(masters)}

    def add_macro(self, component, x, y, orient):
        width, height = self.sizes[component.master]
        if orient in ("R90", "R270"):
            width, height = height, width
        self.macros.append((component, x, y, x + width, y + height, orient))

    def place_pairs(self):
        pairs = [settings_file.split_list(p) for p in self.config.list("macro_pairs")]
        pools = self.pools([m for pair in pairs for m in pair])
        if self.config["macro_channel"] == "fill":
            # Shares the width left beside the macros out among the channels.
            widths = sum(self.sizes[m][0] for pair in pairs for m in pair)
            spare = self.core[2] - self.core[0] - widths - 2 * SITE_WIDTH * len(pairs)
            channel = snap_down(spare / len(pairs), 0, SITE_WIDTH)
        else:
            channel = self.config.number("macro_channel")
        edge = self.config["macro_edge"]
        x = self.core[0]
        for index, (left_master, right_master) in enumerate(pairs):
            left = self.take(pools, left_master)
            right = self.take(pools, right_master)
            left_width = self.sizes[left_master][0]
            right_x = snap_up(x + left_width + channel, self.core[0], SITE_WIDTH)
            for component, cx, orient in ((left, x, "MY"), (right, right_x, "R0")):
                height = self.sizes[component.master][1]
                if edge == "top":
                    y = snap_down(self.core[3] - height, 0, MACRO_Y_STEP)
                else:
                    y = snap_up(self.core[1], 0, MACRO_Y_STEP)
                self.add_macro(component, cx, y, orient)
            self.anchors["pair%d" % index] = (x + left_width + right_x) / 2
            x = snap_up(right_x + self.sizes[right_master][0], self.core[0], SITE_WIDTH)
        if x > self.core[2] + 1e-6:
            raise SystemExit("floorplan: macro pairs need %.2f um, the core ends at %.2f" % (x, self.core[2]))
        for master, rest in pools.items():
            if rest:
                raise SystemExit("floorplan: %d instances of %s have no place" % (len(rest), master))

    def place_column(self):
        masters = self.config.list("macro_column")
        pools = self.pools(masters)
        orient = self.config["macro_orientation"]
        heights = [self.sizes[m][1] for m in masters]
        free = (self.core[3] - self.core[1]) - sum(heights)
        if free < 0:
            raise SystemExit("floorplan: the macro column is taller than the core")
        gap = free / (len(masters) - 1) if len(masters) > 1 else 0
        y = self.core[1]
        for master in masters:
            component = self.take(pools, master)
            y_snapped = snap_up(y, 0, MACRO_Y_STEP)
            if y_snapped + self.sizes[master][1] > self.core[3]:
                y_snapped = snap_down(self.core[3] - self.sizes[master][1], 0, MACRO_Y_STEP)
            self.add_macro(component, self.core[0], y_snapped, orient)
            y += self.sizes[master][1] + gap

    def place_partitions(self):
        slots = [settings_file.split_list(s) for s in self.config.list("partition_slots")]
        masters = [s[0] for s in slots]
        pools = self.pools(masters)
        spine = self.config.number("spine_height")
        host = self.config.number("host_strip_width")
        bank_channel = self.config.number("bank_channel")
        sequencer_channel = self.config.number("sequencer_channel")
        core = self.core
        bank_width, bank_height = self.sizes[masters[0]]
        columns = [snap_up(core[0] + host, 0, PARTITION_X_STEP)]
        columns.append(snap_down(columns[0] + bank_width + bank_channel, 0, PARTITION_X_STEP))
        rows = {"south": snap_up(core[1], 0, PARTITION_Y_STEP),
                "north": snap_down(core[3] - bank_height, 0, PARTITION_Y_STEP)}
        if rows["north"] - (rows["south"] + bank_height) < spine - 1e-6:
            raise SystemExit("floorplan: the spine is narrower than %.1f um" % spine)
        east_of_banks = columns[1] + bank_width
        for master, column, row, orient in slots:
            component = self.take(pools, master)
            width, height = self.sizes[master]
            if column == "east":
                x = snap_down(east_of_banks + sequencer_channel, 0, PARTITION_X_STEP)
                y = snap_down((core[1] + core[3] - height) / 2, 0, PARTITION_Y_STEP)
                strip = self.die[2] - (x + width)
                if strip < self.config.number("east_strip_width"):
                    raise SystemExit("floorplan: the east strip is %.1f um wide" % strip)
            else:
                x = columns[int(column)]
                y = rows[row]
            self.add_macro(component, x, y, orient)
        self.anchors["spine"] = (rows["south"] + bank_height + rows["north"]) / 2

        # The change order moves the media write bus to the north half of the
        # east edge. Its spare cells and longer wires need the north half of
        # the east strip and the area north of the sequencer, so no cell is
        # placed there. The south half keeps the base's media port buffers
        # beside the sequencer's pins.
        sequencer = next(box for box in self.macros if box[0].master == "wab_seq")
        east_of_banks_x = columns[1] + bank_width
        middle_y = (self.die[1] + self.die[3]) / 2
        self.blockages.append((sequencer[3], middle_y, core[2], core[3]))
        self.blockages.append((east_of_banks_x, sequencer[4], sequencer[3], core[3]))

    def pin_slots(self, edge, layers):
        horizontal_edge = edge in ("top", "bottom")
        if horizontal_edge:
            low, high = self.die[0], self.die[2]
        else:
            low, high = self.die[1], self.die[3]
        low += PIN_CORNER_GAP
        high -= PIN_CORNER_GAP
        blocked = []
        for component, x0, y0, x1, y1, orient in self.macros:
            top = next((v for k, v in MACRO_TOP_OBSTRUCTION.items() if component.master.startswith(k)), 0)
            near = {"bottom": y0 - self.die[1], "top": self.die[3] - y1,
                    "left": x0 - self.die[0], "right": self.die[2] - x1}[edge]
            if near < 2.0:
                span = (x0, x1) if horizontal_edge else (y0, y1)
                blocked.append((span, top))
        slots = []
        for layer in layers:
            x_offset, x_pitch, y_offset, y_pitch = self.tracks[layer]
            offset, pitch = (x_offset, x_pitch) if horizontal_edge else (y_offset, y_pitch)
            step = pitch * PIN_TRACK_STEP
            position = snap_up(low, offset, step)
            while position <= high:
                if not any(s[0] - 0.5 <= position <= s[1] + 0.5 and layer_number(layer) <= top
                           for s, top in blocked):
                    slots.append((round(position, 4), layer))
                position += step
        slots.sort()
        merged = []
        for slot in slots:
            if not merged or slot[0] - merged[-1][0] >= PIN_LEAST_GAP:
                merged.append(slot)
        return merged

    def edge_position(self, edge, anchor):
        """Place along the edge of an anchor: a named place or a fraction of the edge.
        A leading < or > packs the group below or above it instead of around it."""
        anchor = anchor.lstrip("<>")
        horizontal_edge = edge in ("top", "bottom")
        low, high = (self.die[0], self.die[2]) if horizontal_edge else (self.die[1], self.die[3])
        if anchor in self.anchors:
            return self.anchors[anchor]
        return low + float(anchor) * (high - low)

    def place_pins(self):
        layers = dict(zip(*[iter(self.config.list("pin_layers"))] * 2))
        layers = {edge: settings_file.split_list(v) for edge, v in layers.items()}
        ports = {name: pin for name, pin in self.design.pins.items() if pin.use == "SIGNAL"}
        taken = set()
        slots = {edge: self.pin_slots(edge, layer_list) for edge, layer_list in layers.items()}
        placed = []

        clock_edge, clock_anchor, clock_name = self.config.list("clock_pin")
        if clock_name not in ports:
            raise SystemExit("floorplan: no clock port %s" % clock_name)
        centre = self.edge_position(clock_edge, clock_anchor)
        edge_slots = slots[clock_edge]
        best = min(range(len(edge_slots)), key=lambda i: (edge_slots[i][1] != layers[clock_edge][0],
                                                           abs(edge_slots[i][0] - centre)))
        placed.append((clock_name, clock_edge, edge_slots.pop(best)))
        taken.add(clock_name)

        groups = []
        for order, text in enumerate(self.config.list("pin_groups")):
            words = settings_file.split_list(text)
            edge, anchor, buses = words[0], words[1], settings_file.split_list(words[2])
            first = int(words[3]) if len(words) > 3 else None
            last = int(words[4]) if len(words) > 4 else None
            groups.append((edge, anchor, buses, first, last, order))

        members = {}
        for edge, anchor, buses, first, last, order in groups:
            if buses == ["*"]:
                continue
            chosen = []
            for bus_order, bus in enumerate(buses):
                for name, pin in ports.items():
                    if name in taken or pin.bus != bus:
                        continue
                    bit = def_file.bit_index(name)
                    if first is not None and not first <= bit <= last:
                        continue
                    chosen.append((bit, bus_order, name))
            if not chosen:
                raise SystemExit("floorplan: pin group %s matches no port" % " ".join(buses))
            chosen.sort()
            members[order] = [name for _, _, name in chosen]
            taken.update(members[order])
        for edge, anchor, buses, first, last, order in groups:
            if buses == ["*"]:
                rest = sorted((n for n in ports if n not in taken), key=def_file.natural_key)
                members[order] = rest
                taken.update(rest)

        # Groups that share an anchor are packed as one block, in the order given.
        blocks = {}
        for edge, anchor, buses, first, last, order in groups:
            blocks.setdefault((edge, anchor), []).extend(members[order])

        for edge in slots:
            edge_blocks = sorted(((anchor, names) for (block_edge, anchor), names in blocks.items()
                                  if block_edge == edge and names),
                                 key=lambda block: self.edge_position(edge, block[0]))
            edge_slots = slots[edge]
            spans = []
            previous_end = 0
            for anchor, names in edge_blocks:
                count = len(names)
                centre = self.edge_position(edge, anchor)
                nearest = min(range(len(edge_slots)), key=lambda i: abs(edge_slots[i][0] - centre))
                if anchor.startswith("<"):
                    start = max(nearest - count, previous_end)
                elif anchor.startswith(">"):
                    start = max(nearest, previous_end)
                else:
                    start = max(nearest - count // 2, previous_end)
                spans.append([start, start + count])
                previous_end = start + count
            limit = len(edge_slots)
            for span in reversed(spans):
                if span[1] > limit:
                    span[0] -= span[1] - limit
                    span[1] = limit
                limit = span[0]
            if spans and spans[0][0] < 0:
                need = sum(len(names) for _, names in edge_blocks)
                raise SystemExit("floorplan: %d pins don't fit the %s edge (%d places)" % (need, edge, len(edge_slots)))
            for (anchor, names), span in zip(edge_blocks, spans):
                for name, slot in zip(names, edge_slots[span[0]:span[1]]):
                    placed.append((name, edge, slot))

        missing = sorted(set(ports) - {p[0] for p in placed})
        if missing:
            raise SystemExit("floorplan: ports without a place: %s" % " ".join(missing[:10]))
        for name, edge, (position, layer) in placed:
            if edge == "bottom":
                x, y = position, self.die[1]
            elif edge == "top":
                x, y = position, self.die[3]
            elif edge == "left":
                x, y = self.die[0], position
            else:
                x, y = self.die[2], position
            self.commands.append("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -force_to_die_boundary"
                                 % (name, layer, x, y))

    def write(self, path):
        lines = ["# macros"]
        for component, x0, y0, x1, y1, orient in self.macros:
            lines.append("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation %s -exact"
                         % (component.name, x0, y0, orient))
        if self.blockages:
            # An exclusive region with no members keeps every movable cell
            # out, while the taps in it stay for the spare cells to come.
            lines.append("")
            lines.append("# areas kept free of cells")
            lines.append("set spare_region [odb::dbRegion_create [ord::get_db_block] spare]")
            lines.append("$spare_region setRegionType EXCLUSIVE")
            lines.append("odb::dbGroup_create $spare_region spare")
            for box in self.blockages:
                lines.append("odb::dbBox_create $spare_region %d %d %d %d"
                             % tuple(round(v * self.design.units) for v in box))
        lines.append("")
        lines.append("# pins")
        lines.extend(self.commands)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = settings_file.load(args.settings)
    design = def_file.read(args.def_path)
    sizes = def_file.read_lef_sizes(args.lef)
    floorplan = Floorplan(design, config, sizes, read_tracks(args.tracks))

    style = config.get("macro_style", "none")
    if style == "pairs":
        floorplan.place_pairs()
    elif style == "column":
        floorplan.place_column()
    elif style == "partitions":
        floorplan.place_partitions()
    elif style != "none":
        raise SystemExit("floorplan: unknown macro style %s" % style)
    floorplan.place_pins()
    floorplan.write(args.out)
    print("floorplan: %d macros, %d pins" % (len(floorplan.macros), len(floorplan.commands)))


if __name__ == "__main__":
    main()
