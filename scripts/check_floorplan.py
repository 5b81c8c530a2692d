#!/usr/bin/env python3
"""Holds a placed level (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import def_file  # noqa: E402
import settings as settings_file  # noqa: E402

UTILIZATION_TARGET = 53.0
CHANNEL_MAX = 12.0
SPINE_MIN = 65.0
EAST_STRIP_MIN = 13.0
TOP_ASPECT = 2.2
CORNER_REACH = 30.0
INPUT_REGISTER_REACH = 20.0
SCAN_CHAINS = {"wab_bank": 2, "wab_seq": 2, "wab_top": 2}
TOP_LAYER = {"wab_bank": "M6", "wab_seq": "M6", "wab_top": "M7"}
EDGE_TOLERANCE = 1.0


class Checker:
    def __init__(self, level, design, config, sizes):
        self.level = level
        self.design = design
        self.config = config
        self.sizes = sizes
        self.units = design.units
        self.die = [v / self.units for v in design.die]
        self.core = [v / self.units for v in design.core()]
        self.passed = 0
        self.failed = 0
        self.macros = []
        for component in design.components.values():
            if component.master.startswith(("fakeram", "wab_")):
                if component.master not in sizes:
                    raise SystemExit("check_floorplan: no LEF gives the size of %s" % component.master)
                box = def_file.placed_box(component, sizes[component.master], self.units)
                self.macros.append((component, [v / self.units for v in box]))

    def result(self, name, ok, detail):
        state = "pass" if ok else "FAIL"
        print("%-5s %-26s %s" % (state, name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def pin_centre(self, pin):
        x0, y0, x1, y1 = pin.rect
        return ((pin.x + (x0 + x1) / 2) / self.units, (pin.y + (y0 + y1) / 2) / self.units)

    def pin_edge(self, pin):
        x, y = self.pin_centre(pin)
        distances = {"left": x - self.die[0], "right": self.die[2] - x,
                     "bottom": y - self.die[1], "top": self.die[3] - y}
        edge = min(distances, key=distances.get)
        return edge if distances[edge] <= EDGE_TOLERANCE else "inside"

    def signal_pins(self):
        return [p for p in self.design.pins.values() if p.use not in ("POWER", "GROUND")]

    # utilization of cells, taps and macros over the core
    def check_utilization(self):
        area = 0.0
        unknown = set()
        for component in self.design.components.values():
            size = self.sizes.get(component.master)
            if size is None:
                unknown.add(component.master)
                continue
            area += size[0] * size[1]
        core = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        utilization = 100.0 * area / core
        if unknown:
            self.result("utilization", False, "no size for %s" % " ".join(sorted(unknown)[:5]))
            return
        if self.level == "wab_top":
            self.result("utilization", True, "%.1f%% (no target at the top)" % utilization)
            return
        tolerance = self.config.number("utilization_tolerance")
        target = self.config.number("target_utilization")
        ok = target == UTILIZATION_TARGET and abs(utilization - UTILIZATION_TARGET) <= tolerance
        self.result("utilization", ok, "%.2f%% of a %.0f um2 core (target %.0f +- %.0f%%)"
                    % (utilization, core, UTILIZATION_TARGET, tolerance))

    # no rows and no cells within each macro's halo
    def check_keepouts(self):
        halo = self.config.number("macro_halo")
        faults = []
        for component, box in self.macros:
            keep = [box[0] - halo + 0.001, box[1] - halo + 0.001, box[2] + halo - 0.001, box[3] + halo - 0.001]
            for row in self.design.rows:
                rx0, ry0 = row.x / self.units, row.y / self.units
                rx1 = rx0 + row.count_x * row.step_x / self.units
                ry1 = ry0 + 0.27
                if rx0 < keep[2] and keep[0] < rx1 and ry0 < keep[3] and keep[1] < ry1:
                    faults.append("row %s enters the halo of %s" % (row.name, component.name))
                    break
        for other in self.design.components.values():
            if other.status == "UNPLACED" or other.master.startswith(("fakeram", "wab_")):
                continue
            size = self.sizes.get(other.master)
            if size is None:
                continue
            x0, y0 = other.x / self.units, other.y / self.units
            for component, box in self.macros:
                if x0 < box[2] + halo - 0.001 and box[0] - halo + 0.001 < x0 + size[0] \
                        and y0 < box[3] + halo - 0.001 and box[1] - halo + 0.001 < y0 + size[1]:
                    faults.append("cell %s lies in the halo of %s" % (other.name, component.name))
                    break
            if len(faults) > 5:
                break
        self.result("macro keep-outs", not faults and halo > 0,
                    faults[0] if faults else "%d macros with a %.2f um halo free of rows and cells" % (len(self.macros), halo))

    def check_pin_sides(self):
        pins = self.signal_pins()
        unplaced = [p.name for p in pins if p.status == "UNPLACED"]
        if unplaced:
            self.result("pin sides", False, "%d pins unplaced, such as %s" % (len(unplaced), unplaced[0]))
            return
        faults = []
        clock = self.design.pins.get("clk")
        if clock is None:
            self.result("pin sides", False, "no clk pin")
            return
        if self.level == "wab_bank":
            wanted = {p.name: "bottom" for p in pins}
            clock_edge = "bottom"
        elif self.level == "wab_seq":
            wanted = {p.name: ("right" if p.bus.startswith("media_") else "left") for p in pins}
            clock_edge = "left"
        else:
            wanted = {}
            for p in pins:
                if p.bus.startswith(("host_", "stat_")):
                    wanted[p.name] = "left"
                elif p.bus.startswith("media_"):
                    wanted[p.name] = "right"
        for pin in pins:
            if pin.name in wanted and self.pin_edge(pin) != wanted[pin.name]:
                faults.append("%s is on the %s edge, not the %s" % (pin.name, self.pin_edge(pin), wanted[pin.name]))
        if self.level in ("wab_bank", "wab_seq"):
            x, y = self.pin_centre(clock)
            along, low, high = (x, self.die[0], self.die[2]) if clock_edge == "bottom" else (y, self.die[1], self.die[3])
            if self.pin_edge(clock) != clock_edge or abs(along - (low + high) / 2) > 0.1 * (high - low):
                faults.append("clk at (%.1f %.1f) is not in the middle of the %s edge" % (x, y, clock_edge))
        else:
            middle = (self.die[1] + self.die[3]) / 2
            for pin in pins:
                if pin.bus.startswith("media_") and self.pin_centre(pin)[1] >= middle:
                    faults.append("%s lies in the north half of the east edge" % pin.name)
            for pin in pins:
                if pin.bus in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
                    x, y = self.pin_centre(pin)
                    if math.hypot(x - self.die[0], y - self.die[1]) > CORNER_REACH:
                        faults.append("%s at (%.1f %.1f) is not in the southwest corner" % (pin.name, x, y))
        self.result("pin sides", not faults,
                    "%s (%d more)" % (faults[0], len(faults) - 1) if faults else "%d pins on their edges" % len(pins))

    def check_orientation(self):
        faults = []
        if self.level == "wab_bank":
            # A fakeram has its pins on its west edge in R0 (N) and on its east edge in MY (FN).
            edges = []
            for component, box in self.macros:
                if component.orient == "N":
                    edges.append((component, box, box[0], "west"))
                elif component.orient == "FN":
                    edges.append((component, box, box[2], "east"))
                else:
                    faults.append("%s is placed %s" % (component.name, component.orient))
            for component, box, pin_x, side in edges:
                partners = [other for other, obox, ox, oside in edges
                            if other is not component and oside != side
                            and ((side == "east" and ox > pin_x) or (side == "west" and ox < pin_x))
                            and abs(ox - pin_x) < 40 and obox[1] < box[3] and box[1] < obox[3]]
                if not partners:
                    faults.append("%s faces no macro across a channel" % component.name)
            detail = "%d macros in facing pairs" % len(self.macros)
        elif self.level == "wab_seq":
            for component, box in self.macros:
                if component.orient != "FN" or box[0] - self.core[0] > EDGE_TOLERANCE:
                    faults.append("%s is not against the west edge with its pins east" % component.name)
            detail = "%d macros on the west edge, pins east" % len(self.macros)
        else:
            middle = (self.die[1] + self.die[3]) / 2
            for component, box in self.macros:
                if component.master != "wab_bank":
                    continue
                wanted = "FS" if (box[1] + box[3]) / 2 < middle else "N"
                if component.orient != wanted:
                    faults.append("%s is %s, not %s" % (component.name, component.orient, wanted))
            detail = "south banks mirrored, north banks upright"
        self.result("macro orientation", not faults, faults[0] if faults else detail)

    def check_channels(self):
        if self.level != "wab_top":
            return
        faults = []
        boxes = [(c, b) for c, b in self.macros]
        # Each partition against its nearest neighbour to the east (a channel)
        # and to the north (the spine).
        for a, abox in boxes:
            east = [(bbox[0] - abox[2], b) for b, bbox in boxes
                    if b is not a and bbox[0] >= abox[2] and abox[1] < bbox[3] and bbox[1] < abox[3]]
            if east:
                gap, b = min(east, key=lambda item: item[0])
                if gap > CHANNEL_MAX + 1e-6:
                    faults.append("channel of %.2f um between %s and %s" % (gap, a.name, b.name))
            north = [(bbox[1] - abox[3], b) for b, bbox in boxes
                     if b is not a and bbox[1] >= abox[3] and abox[0] < bbox[2] and bbox[0] < abox[2]]
            if north:
                gap, b = min(north, key=lambda item: item[0])
                if gap < SPINE_MIN - 1e-6:
                    faults.append("spine of %.2f um between %s and %s" % (gap, a.name, b.name))
        sequencer = [b for c, b in boxes if c.master == "wab_seq"]
        spares = 0
        if sequencer and self.die[2] - sequencer[0][2] < EAST_STRIP_MIN:
            faults.append("east strip of %.2f um" % (self.die[2] - sequencer[0][2]))
        if sequencer:
            east_x = max(b[2] for c, b in boxes if c.master == "wab_bank")
            middle_y = (self.die[1] + self.die[3]) / 2
            spare = [(sequencer[0][2], middle_y, self.core[2], self.core[3]),
                     (east_x, sequencer[0][3], sequencer[0][2], self.core[3])]
            for component in self.design.components.values():
                size = self.sizes.get(component.master)
                if size is None or component.master.startswith(("wab_", "TAPCELL")) or component.status == "UNPLACED":
                    continue
                if re.match(r"spare_(tie_)?\d+$", component.name):
                    spares += 1
                    continue
                x, y = component.x / self.units + size[0] / 2, component.y / self.units + size[1] / 2
                if any(b[0] < x < b[2] and b[1] < y < b[3] for b in spare):
                    faults.append("%s lies in the spare area northeast or north of the sequencer" % component.name)
                    break
        aspect = (self.die[2] - self.die[0]) / (self.die[3] - self.die[1])
        if abs(aspect - TOP_ASPECT) > 0.01:
            faults.append("aspect %.3f, not %.1f" % (aspect, TOP_ASPECT))
        self.result("channels and strips", not faults,
                    faults[0] if faults else "channels <= %.0f um, spine >= %.0f um, east strip >= %.0f um, spare area free but for %d spare cells, aspect %.3f"
                    % (CHANNEL_MAX, SPINE_MIN, EAST_STRIP_MIN, spares, aspect))

    def check_layers(self):
        wanted = TOP_LAYER[self.level]
        top = self.config.get("top_routing_layer", "")
        signal = settings_file.split_list(self.config.get("signal_layers", ""))
        faults = []
        if top != wanted:
            faults.append("top routing layer %s, not %s" % (top, wanted))
        if not signal or signal[-1] != wanted:
            faults.append("signal layers %s end below or above %s" % ("-".join(signal), wanted))
        if self.level != "wab_top" and self.config.get("pdn_pin_layer") != "M6":
            faults.append("supply pins on %s, not M6" % self.config.get("pdn_pin_layer"))
        limit = int(wanted[1:])
        high = [p.name for p in self.design.pins.values() if p.layer and int(re.sub(r"\D", "", p.layer)) > limit]
        if high:
            faults.append("pin %s is above %s" % (high[0], wanted))
        self.result("routing layers", not faults, faults[0] if faults else "M1-%s" % wanted)

    # scan chains from scan_in[k] to scan_out[k], through buffers and inverters
    def check_scan(self):
        nets = self.design.nets
        by_pin = {}
        drives = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                by_pin[(inst, pin)] = net
        components = self.design.components
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst != "PIN" and pin in ("Y", "QN"):
                    drives[inst] = net
        scan_flops = {c.name for c in components.values() if c.master.startswith("SDFH")}
        plain = [c.name for c in components.values() if re.match(r"(DFF|DHL|DLL)", c.master)]
        port_net = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    port_net[pin] = net

        def next_flops(net, seen):
            found = []
            frontier = [net]
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in nets.get(current, []):
                    if inst == "PIN":
                        continue
                    master = components[inst].master if inst in components else ""
                    if pin == "SI" and inst in scan_flops:
                        found.append(inst)
                    elif re.match(r"(BUF|INV|HB)", master) and pin == "A" and inst in drives:
                        frontier.append(drives[inst])
            return found

        def reaches(net, target, seen):
            frontier = [net]
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in nets.get(current, []):
                    if (inst, pin) == target:
                        return True
                    master = components[inst].master if inst in components else ""
                    if inst != "PIN" and re.match(r"(BUF|INV|HB)", master) and pin == "A" and inst in drives:
                        frontier.append(drives[inst])
            return False

        count = SCAN_CHAINS[self.level]
        faults = []
        if self.config.number("scan_chains") != count:
            faults.append("settings ask for %s chains, not %d" % (self.config["scan_chains"], count))
        if plain:
            faults.append("%d flops without scan, such as %s" % (len(plain), plain[0]))
        covered = set()
        lengths = []
        for chain in range(count):
            start = port_net.get("scan_in[%d]" % chain)
            if start is None:
                faults.append("scan_in[%d] drives nothing" % chain)
                continue
            net = start
            length = 0
            last = None
            while True:
                found = next_flops(net, set())
                if len(found) != 1:
                    if reaches(net, ("PIN", "scan_out[%d]" % chain), set()):
                        break
                    faults.append("chain %d breaks after %s (%d next flops)" % (chain, last, len(found)))
                    break
                last = found[0]
                if last in covered:
                    faults.append("chain %d runs through %s twice" % (chain, last))
                    break
                covered.add(last)
                length += 1
                net = by_pin.get((last, "QN"))
                if net is None:
                    faults.append("chain %d: %s drives nothing" % (chain, last))
                    break
            if last and "rst_meta_q" in last:
                faults.append("chain %d ends on the synchronizer's first stage %s" % (chain, last))
            lengths.append(length)
        # Every scan enable reaches scan_en through repeaters alone.
        driver_input = {}
        for inst, net in drives.items():
            master = components[inst].master if inst in components else ""
            if re.match(r"(BUF|INV|HB)", master):
                driver_input[net] = by_pin.get((inst, "A"))
        port_nets = {net for net, connections in nets.items() if ("PIN", "scan_en") in connections}
        loose = 0
        for flop in scan_flops:
            net = by_pin.get((flop, "SE"))
            steps = 0
            while net is not None and net not in port_nets and steps < 64:
                net = driver_input.get(net)
                steps += 1
            if net not in port_nets:
                loose += 1
        if loose:
            faults.append("%d scan flops have SE off the scan_en tree" % loose)
        if lengths and min(lengths) and max(lengths) > 1.1 * min(lengths) + 1:
            faults.append("chains of %s flops are unbalanced" % lengths)
        if self.level == "wab_top":
            partitions = sorted((c.name for c in components.values() if c.master in ("wab_bank", "wab_seq")),
                                key=def_file.natural_key)
            for index, name in enumerate(partitions):
                for bit in range(2):
                    port = "scan_in[%d]" % (2 + 2 * index + bit)
                    net = port_net.get(port)
                    if net is None or not reaches(net, (name, "scan_in[%d]" % bit), set()):
                        faults.append("%s does not reach %s/scan_in[%d]" % (port, name, bit))
                    # A partition chain reaches its scan_out port directly or
                    # through one flop of the top that the partition feeds.
                    port = "scan_out[%d]" % (2 + 2 * index + bit)
                    source = by_pin.get((name, "scan_out[%d]" % bit))
                    stages = [flop for flop in scan_flops - covered
                              if by_pin.get((flop, "QN")) and reaches(by_pin[(flop, "QN")], ("PIN", port), set())]
                    if source is None:
                        faults.append("%s/scan_out[%d] drives nothing" % (name, bit))
                    elif len(stages) > 1:
                        faults.append("%s is driven by %d flops" % (port, len(stages)))
                    elif stages:
                        if not reaches(source, (stages[0], "SI"), set()):
                            faults.append("%s/scan_out[%d] does not reach %s" % (name, bit, stages[0]))
                        covered.add(stages[0])
                    elif not reaches(source, ("PIN", port), set()):
                        faults.append("%s/scan_out[%d] does not reach %s" % (name, bit, port))
        missing = scan_flops - covered
        if missing:
            faults.append("%d scan flops are in no chain, such as %s" % (len(missing), sorted(missing)[0]))
        self.result("scan chains", not faults,
                    faults[0] if faults else "%d chains of %s flops, %d scan flops in all" % (count, lengths, len(scan_flops)))

    def check_input_registers(self):
        if self.level != "wab_top":
            return
        nets = self.design.nets
        components = self.design.components
        drives = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst != "PIN" and pin in ("Y", "QN"):
                    drives[inst] = net

        def centre(inst):
            component = components[inst]
            width, height = self.sizes.get(component.master, (0, 0))
            return (component.x / self.units + width / 2, component.y / self.units + height / 2)

        worst = (0.0, "")
        registers = 0
        for pin in self.signal_pins():
            if not pin.bus.startswith("host_") or pin.direction != "INPUT":
                continue
            px, py = self.pin_centre(pin)
            # Registers behind repeaters and at most one other gate count as input registers.
            stages = [(pin.net, 0, 0)]
            while stages:
                current, gates, steps = stages.pop()
                for inst, term in nets.get(current, []):
                    if inst == "PIN" or inst not in components or term in ("Y", "QN"):
                        continue
                    master = components[inst].master
                    if master.startswith("SDFH"):
                        if term == "D":
                            registers += 1
                            x, y = centre(inst)
                            distance = math.hypot(x - px, y - py)
                            if distance > worst[0]:
                                worst = (distance, "%s from %s" % (inst, pin.name))
                        continue
                    through = gates + (0 if re.match(r"(BUF|INV|HB)", master) else 1)
                    if through <= 1 and steps < 8 and inst in drives:
                        stages.append((drives[inst], through, steps + 1))
        ok = registers > 0 and worst[0] <= INPUT_REGISTER_REACH
        self.result("host input registers", ok, "%d registers, farthest %.1f um (%s)" % (registers, worst[0], worst[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(SCAN_CHAINS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--lef", action="append", default=[], help="views of partitions or other blocks")
    args = parser.parse_args()

    settings_path = args.settings or os.path.join(ROOT, "flow", args.level + ".tcl")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, "%s.lef" % m)
             for m in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeram7_256x32")]
    lefs += args.lef
    try:
        for path in [args.def_path] + lefs:
            if not os.path.isfile(path):
                raise FileNotFoundError("%s is missing" % path)
        config = settings_file.load(settings_path)
        design = def_file.read(args.def_path, need=("COMPONENTS", "PINS", "NETS"))
        if design.name != args.level:
            raise ValueError("%s holds %s, not %s" % (args.def_path, design.name, args.level))
        if not design.rows:
            raise ValueError("%s has no rows" % args.def_path)
        sizes = def_file.read_lef_sizes(lefs)
        checker = Checker(args.level, design, config, sizes)
        checker.check_utilization()
        checker.check_keepouts()
        checker.check_pin_sides()
        checker.check_orientation()
        checker.check_channels()
        checker.check_layers()
        checker.check_scan()
        checker.check_input_registers()
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        print("FAIL  %-26s %s" % ("inputs", error))
        print("check_floorplan %s: 0 passed, 1 failed" % args.level)
        return 1
    print("check_floorplan %s: %d passed, %d failed" % (args.level, checker.passed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
