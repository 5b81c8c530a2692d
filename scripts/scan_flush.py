#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist and flush a pattern through each of them."""

import argparse
import re
import sys
from pathlib import Path

from simulation import run_bench

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
BENCH = Path(__file__).resolve().parent.parent / "tests/scan/scan_flush_tb.sv"


class Failure(Exception):
    pass


def clean(name):
    return name[1:] if name.startswith("\\") else name


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def read_port_directions(path, modules):
    """Directions and widths of ports from cell and macro models, in either port style."""
    items = tokens(Path(path).read_text())
    module = None
    direction = None
    width = 1
    position = 0
    while position < len(items):
        item = items[position]
        if item == "module":
            module = modules.setdefault(clean(items[position + 1]), Module(clean(items[position + 1])))
            direction = None
            position += 2
            continue
        if item in ("input", "output", "inout"):
            direction = item
            width = 1
        elif item in ("endmodule", "primitive"):
            module = None
            direction = None
        elif item in (";", ")"):
            direction = None
        elif direction and item == "[":
            width = abs(int(items[position + 1]) - int(items[position + 3])) + 1
            position += 5
            continue
        elif direction and module and re.fullmatch(r"\\\S+|[A-Za-z_]\w*", item) \
                and item not in ("wire", "logic", "reg", "signed"):
            module.direction[clean(item)] = direction
            module.width[clean(item)] = width
        position += 1


def parse_netlist(path, modules):
    """Structural Verilog as written by the layout: declarations, instances, assigns."""
    items = tokens(Path(path).read_text())
    position = 0
    names = []

    def expect(value):
        nonlocal position
        if items[position] != value:
            raise Failure(f"{path}: expected '{value}' near token {position} ('{items[position]}')")
        position += 1

    def until(stop):
        nonlocal position
        start = position
        depth = 0
        while depth or items[position] not in stop:
            if items[position] in "({":
                depth += 1
            elif items[position] in ")}":
                depth -= 1
            position += 1
        return items[start:position]

    while position < len(items):
        if items[position] != "module":
            raise Failure(f"{path}: unexpected '{items[position]}' outside a module")
        position += 1
        module = Module(clean(items[position]))
        modules[module.name] = module
        names.append(module.name)
        position += 1
        if items[position] == "(":
            position += 1
            module.ports = [clean(item) for item in until(")") if item != ","]
            position += 1
        expect(";")
        while items[position] != "endmodule":
            word = items[position]
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                position += 1
                statement = until(";")
                position += 1
                width = 1
                if statement and statement[0] == "[":
                    width = abs(int(statement[1]) - int(statement[3])) + 1
                    statement = statement[5:]
                for item in statement:
                    if item != ",":
                        module.width[clean(item)] = width
                        if word in ("input", "output", "inout"):
                            module.direction[clean(item)] = word
            elif word == "assign":
                position += 1
                left = until(("=",))
                position += 1
                right = until((";",))
                position += 1
                module.assigns.append((left, right))
            else:
                cell = clean(word)
                position += 1
                instance = clean(items[position])
                position += 1
                expect("(")
                pins = {}
                while items[position] != ")":
                    if items[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = clean(items[position])
                    position += 1
                    expect("(")
                    pins[pin] = until((")",))
                    position += 1
                position += 1
                expect(";")
                module.instances.append((cell, instance, pins))
        position += 1
    return names


def constant(item):
    size, value = item.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        text = digits
    elif set(digits) & set("xz"):
        text = "x" * width
    else:
        text = format(int(digits, 16 if base == "h" else 10), "b")
    return [f"const:{digit}" for digit in text.zfill(width)[-width:]]


def bits(expression, module):
    """Single-bit names of an expression, most significant first."""
    result = []
    position = 0

    def term():
        nonlocal position
        item = expression[position]
        if item == "{":
            position += 1
            inner = []
            while expression[position] != "}":
                if expression[position] == ",":
                    position += 1
                    continue
                inner.extend(term())
            position += 1
            return inner
        position += 1
        if "'" in item:
            return constant(item)
        name = clean(item)
        if position < len(expression) and expression[position] == "[":
            high = int(expression[position + 1])
            if expression[position + 2] == ":":
                low = int(expression[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            position += 3
            return [f"{name}[{high}]"]
        width = module.width.get(name, 1)
        if width == 1 and f"{name}[0]" not in module.width:
            return [name]
        return [f"{name}[{index}]" for index in range(width - 1, -1, -1)]

    while position < len(expression):
        result.extend(term())
    return result


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.loads = {}

    def drivers_of(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        for left, right in module.assigns:
            for target, source in zip(bits(left, module), bits(right, module)):
                drivers[target] = ("assign", source)
        for cell, instance, pins in module.instances:
            master = self.modules.get(cell)
            if master is None:
                raise Failure(f"{name}: no model or netlist for cell {cell} ({instance})")
            for pin, expression in pins.items():
                if master.direction.get(pin) != "output" or not expression:
                    continue
                width = master.width.get(pin, 1)
                pin_bits = [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
                for pin_bit, net in zip(pin_bits, bits(expression, module)):
                    drivers[net] = ("cell", cell, instance, pin_bit, pins)
        self.drivers[name] = drivers
        return drivers

    def connection(self, module_name, pins, pin_bit):
        module = self.modules[module_name]
        pin, _, index = pin_bit.partition("[")
        connected = bits(pins[pin], module) if pin in pins else []
        if not index:
            return connected[0] if connected else None
        position = len(connected) - 1 - int(index.rstrip("]"))
        return connected[position] if 0 <= position < len(connected) else None

    def trace(self, module_name, net, prefix=""):
        """Walk from a scan output back to its scan input: flops in shift order and inversions."""
        module = self.modules[module_name]
        drivers = self.drivers_of(module_name)
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise Failure(f"{module_name}: the chain loops at {net}")
            seen.add(net)
            base = net.partition("[")[0]
            if module.direction.get(base) == "input":
                flops.reverse()
                return net, flops, inversions
            if net.startswith("const:"):
                raise Failure(f"{module_name}: the chain is tied to a constant ({net})")
            driver = drivers.get(net)
            if driver is None:
                raise Failure(f"{module_name}: net {net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, cell, instance, pin, pins = driver
            if cell.startswith(("SDFH", "SDFL")) and pin == "QN":
                flops.append(prefix + instance)
                inversions += 1
                net = self.connection(module_name, pins, "SI")
            elif cell.startswith(("BUF", "HB")):
                net = self.connection(module_name, pins, "A")
            elif cell.startswith(("INV", "CKINVDC")):
                inversions += 1
                net = self.connection(module_name, pins, "A")
            elif cell in self.modules and self.modules[cell].instances and pin.startswith("scan_out"):
                port, inner, inner_inversions = self.trace(cell, pin, f"{prefix}{instance}/")
                flops.extend(reversed(inner))
                inversions += inner_inversions
                net = self.connection(module_name, pins, port)
            else:
                raise Failure(f"{module_name}: {cell} {instance} pin {pin} sits on a scan path at net {net}")
            if net is None:
                raise Failure(f"{module_name}: {instance} leaves its scan input open")

    def scan_flops(self, module_name, prefix=""):
        found = []
        for cell, instance, _ in self.modules[module_name].instances:
            if cell.startswith(("SDF", "DFF")):
                found.append((prefix + instance, cell))
            elif cell in self.modules and self.modules[cell].instances:
                found.extend(self.scan_flops(cell, f"{prefix}{instance}/"))
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--margin", type=int, default=48)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top} and {seed} in it")
    args = parser.parse_args()

    try:
        for path in args.netlist + args.models:
            if not Path(path).is_file():
                raise Failure(f"missing input {path}")
        modules = {}
        for path in args.models:
            read_port_directions(path, modules)
        for path in args.netlist:
            parse_netlist(path, modules)
        if args.top not in modules or not modules[args.top].instances:
            raise Failure(f"no netlist of {args.top}")
        design = Design(modules)
        top = modules[args.top]
        chains = top.width.get("scan_out", 0)
        if chains == 0 or top.width.get("scan_in", 0) != chains:
            raise Failure(f"{args.top} has no matching scan_in and scan_out buses")

        # Chains, in order from scan_in
        traced = []
        on_chain = set()
        for chain in range(chains):
            port, flops, inversions = design.trace(args.top, f"scan_out[{chain}]")
            if port != f"scan_in[{chain}]":
                raise Failure(f"scan_out[{chain}] is reached from {port}, not scan_in[{chain}]")
            if not flops:
                raise Failure(f"chain {chain} holds no flop")
            traced.append((len(flops), inversions % 2))
            on_chain.update(flops)
            print(f"scan flush: chain {chain} has {len(flops)} flops, inverts {inversions % 2}, "
                  f"from {flops[0]} to {flops[-1]}")
        every_flop = design.scan_flops(args.top)
        outside = [f"{name} ({cell})" for name, cell in every_flop if name not in on_chain]
        if outside:
            raise Failure(f"{len(outside)} flops on no chain, such as " + ", ".join(outside[:5]))

        # Wrapper that ties every other input low
        args.work.mkdir(parents=True, exist_ok=True)
        connections = []
        for port in top.ports:
            if port in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
                connections.append(f".{port}({port})")
            elif top.direction.get(port) == "input":
                # Escaped, since a port may be named by a keyword (release).
                connections.append(f".\\{port} ('0)")
        wrapper = args.work / "scan_flush_dut.sv"
        wrapper.write_text(
            f"package scan_flush_config;\n  localparam int CHAINS = {chains};\nendpackage\n\n"
            "module scan_flush_dut (\n  input logic clk, rst_n, scan_en,\n"
            f"  input logic [{chains - 1}:0] scan_in,\n  output logic [{chains - 1}:0] scan_out\n);\n"
            f"  {args.top} u_dut (\n    " + ",\n    ".join(connections) + "\n  );\nendmodule\n")

        table = args.work / "chains.hex"
        table.write_text("".join(f"{(parity << 20) | length:06x}\n" for length, parity in traced))
        files = [*args.models, *args.netlist, wrapper, BENCH]
        plusargs = {"chains": table.resolve(), "margin": args.margin, "seed": args.seed}
        passed, log = run_bench(args.simulate, files, "scan_flush_tb", args.seed, plusargs, args.work, "scan flush")
        if not passed:
            raise Failure(f"the flush failed, see {log}")
    except Failure as failure:
        sys.exit(f"scan flush: FAIL: {failure}")


if __name__ == "__main__":
    main()
