#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the standard cells' own layout."""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="GDS libraries of the standard cells")
    parser.add_argument("--empty", action="append", default=[],
                        help="cells that may keep their LEF view, such as macros shipped without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's own LEF paths count from the DEF's folder, so they are
    # replaced by full paths, or the vias would be lost with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    # Each cell of the DEF takes the content of the library cell of its name.
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        source = None
        for library in libraries:
            if library.has_cell(cell.name):
                source = library.cell(cell.name)
                break
        if source is None:
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)

    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    layout.write(args.out)
    print(f"gds_merge: {args.out}, top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
