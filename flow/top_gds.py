#!/usr/bin/env python3
"""Stream the routed top to GDS with the standard cells' layout and the partitions' own GDS."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def read_def(def_file, tech, lefs):
    # LEF paths count from the DEF's folder, so every one is given in full.
    # A partition's LEF that is not found only warns, and its mirrored copies
    # are then placed as if it had no height.
    technology = db.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def cell_signature(cell):
    layout = cell.layout()
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return (cell.bbox().to_s(), shapes, cell.child_instances())


def merge_partition(layout, partition, library_names):
    """Put the partition's GDS into the cell of its name.

    Standard cells inside the partition are mapped onto the top's cells of the
    same name, which take the library's layout afterwards, so that no cell is
    copied under a second name (such as INVx2_ASAP7_75t_L$1).
    """
    source = db.Layout()
    source.read(partition)
    if abs(source.dbu - layout.dbu) > 1e-12:
        sys.exit(f"top_gds: {partition} has a database unit of {source.dbu}, the top {layout.dbu}")
    if len(source.top_cells()) != 1:
        sys.exit(f"top_gds: {partition} has {len(source.top_cells())} top cells")
    source_top = source.top_cell()
    if not layout.has_cell(source_top.name):
        sys.exit(f"top_gds: the top has no instance of {source_top.name}")

    mapping = {}
    copied = 0
    for source_cell in source.each_cell_bottom_up():
        cell = source.cell(source_cell)
        if cell.cell_index() == source_top.cell_index():
            target = layout.cell(cell.name)
            target.clear()
        elif cell.name in library_names:
            mapping[cell.cell_index()] = layout.cell(cell.name).cell_index() if layout.has_cell(cell.name) \
                else layout.create_cell(cell.name).cell_index()
            continue
        elif layout.has_cell(cell.name):
            target = layout.cell(cell.name)
            if cell_signature(target) != cell_signature(cell):
                sys.exit(f"top_gds: {cell.name} differs between {partition} and the top")
            mapping[cell.cell_index()] = target.cell_index()
            continue
        else:
            target = layout.create_cell(cell.name)
        for layer in source.layer_indexes():
            info = source.get_info(layer)
            target.shapes(layout.layer(info)).insert(cell.shapes(layer))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[instance.cell_index]
            target.insert(array)
        mapping[cell.cell_index()] = target.cell_index()
        copied += 1
    return source_top.name, copied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and partitions")
    parser.add_argument("--gds", action="append", default=[], help="GDS libraries of the standard cells")
    parser.add_argument("--partition", action="append", default=[], help="GDS of a routed partition")
    parser.add_argument("--empty", action="append", default=[],
                        help="cells that may keep their LEF view, such as macros shipped without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.tech, args.lef)
    top = layout.top_cell()

    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    library_names = {cell.name for library in libraries for cell in library.each_cell()}

    partitions = set()
    for path in args.partition:
        name, copied = merge_partition(layout, path, library_names)
        partitions.add(name)
        print(f"top_gds: {name} from {path}, {copied} cells of its own")

    # Standard cells, the partitions' too, take the library's layout.
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name in partitions:
            continue
        source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
        if source is None:
            if not (cell.name.startswith("VIA") or any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty)):
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)

    if missing:
        sys.exit(f"top_gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
    renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name]
    if renamed:
        sys.exit(f"top_gds: {len(renamed)} cells were copied under a second name, such as {', '.join(renamed[:5])}")

    layout.write(args.out)
    print(f"top_gds: {args.out}, top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
