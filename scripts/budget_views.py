#!/usr/bin/env python3
"""Write Liberty and LEF views of a partition that hold only its port budgets.

The top is synthesized and checked before the partitions have layouts. These
views give every partition pin the partition side of its budget: an input
needs that time before the clock edge (setup), and an output is valid that
long after it.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)


def ports_of(netlist, top):
    text = netlist.read_text()
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, flags=re.S)
    if not body:
        sys.exit(f"budget_views: module {top} not found in {netlist}")
    ports = []
    for direction, high, low, name in PORT.findall(body.group(1)):
        name = name.lstrip("\\")
        width = int(high) - int(low) + 1 if high else 0
        ports.append((name, direction, width))
    if not ports:
        sys.exit(f"budget_views: no ports in {top}")
    return ports


def share_of(name, shares, default):
    for pattern, share in shares:
        if fnmatch.fnmatchcase(name, pattern):
            return share
    return default


def timing(direction, time):
    if direction == "input":
        return (f'      timing () {{ related_pin : "clk"; timing_type : setup_rising;\n'
                f'        rise_constraint (scalar) {{ values ("{time:.1f}"); }}\n'
                f'        fall_constraint (scalar) {{ values ("{time:.1f}"); }} }}\n')
    return (f'      timing () {{ related_pin : "clk"; timing_type : rising_edge;\n'
            f'        cell_rise (scalar) {{ values ("{time:.1f}"); }}\n'
            f'        cell_fall (scalar) {{ values ("{time:.1f}"); }}\n'
            f'        rise_transition (scalar) {{ values ("20.0"); }}\n'
            f'        fall_transition (scalar) {{ values ("20.0"); }} }}\n')


def liberty(top, ports, period, share, shares):
    widths = sorted({width for _, _, width in ports if width})
    lines = [
        f"library ({top}_budget) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1pW";',
        "  capacitive_load_unit (1, ff);",
        "  nom_process : 1;",
        "  nom_voltage : 0.63;",
        "  nom_temperature : 100;",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
    ]
    for width in widths:
        lines += [f"  type (bus{width}) {{ base_type : array; data_type : bit; bit_width : {width};",
                  f"    bit_from : {width - 1}; bit_to : 0; downto : true; }}"]
    lines += [f"  cell ({top}) {{", "    area : 1;", "    dont_use : true;", "    dont_touch : true;"]
    for name, direction, width in ports:
        head = f"    bus ({name}) {{ bus_type : bus{width};" if width else f"    pin ({name}) {{"
        lines.append(f"{head} direction : {direction};")
        if direction == "input":
            lines.append("      capacitance : 1.0;")
        if name == "clk":
            lines.append("      clock : true;")
        else:
            time = share_of(name, shares, share) * period
            lines.append(timing(direction, time).rstrip("\n"))
        lines.append("    }")
    lines += ["  }", "}"]
    return "\n".join(lines) + "\n"


def lef(top, ports):
    bits = []
    for name, direction, width in ports:
        names = [f"{name}[{bit}]" for bit in range(width)] if width else [name]
        bits += [(bit, direction) for bit in names]
    height = 0.2 * len(bits) + 2.0
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {top}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE 20 BY {height:.1f} ;"]
    for index, (bit, direction) in enumerate(bits):
        y = 1.0 + 0.2 * index
        lines += [f"  PIN {bit}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;",
                  "    PORT", "      LAYER M4 ;",
                  f"        RECT 0 {y:.3f} 0.1 {y + 0.05:.3f} ;", "    END", f"  END {bit}"]
    lines += [f"END {top}", "", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path, help="the partition's netlist, for its ports")
    parser.add_argument("--top", required=True)
    parser.add_argument("--period", type=float, required=True, help="ps")
    parser.add_argument("--share", type=float, default=0.20, help="partition side of a port")
    parser.add_argument("--port-share", action="append", default=[], metavar="PATTERN=SHARE",
                        help="another share for the ports that match")
    parser.add_argument("--out", type=Path, required=True, help="writes OUT.lib and OUT.lef")
    args = parser.parse_args()

    shares = []
    for item in args.port_share:
        pattern, _, share = item.partition("=")
        shares.append((pattern, float(share)))
    ports = ports_of(args.netlist, args.top)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.with_suffix(".lib").write_text(liberty(args.top, ports, args.period, args.share, shares))
    args.out.with_suffix(".lef").write_text(lef(args.top, ports))


if __name__ == "__main__":
    main()
