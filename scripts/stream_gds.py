#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts, cells kept as instances."""

import argparse
import sys

import klayout.db as db


def merge_copies(layout):
    """Point the instances of a block's own copies of kit cells at the kit's cells.

    A hardened block's GDS brings the cells it was built from, and the reader names
    them NAME$1 and so on beside the kit's NAME. A copy with the same outline is
    dropped, so that every cell of one name has one layout.
    """
    copies = {}
    for cell in layout.each_cell():
        name, dollar, number = cell.name.rpartition("$")
        original = layout.cell(name) if dollar and number.isdigit() else None
        if original is not None and original.bbox() == cell.bbox():
            copies[cell.cell_index()] = original.cell_index()
    parents = {parent for index in copies for parent in layout.cell(index).each_parent_cell()}
    for parent in parents:
        for instance in list(layout.cell(parent).each_inst()):
            if instance.cell_index in copies:
                instance.cell_index = copies[instance.cell_index]
    for index in copies:
        layout.cell(index).delete()
    return len(copies)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="GDS of cell libraries")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="macro that the kit ships without a layout; its cell stays empty")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.macro_resolution_mode = 0

    # Cell layouts are looked up by the LEF's FOREIGN names
    libraries = []
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    merge_copies(layout)

    # Every placed cell must have come with a layout, but for the kit's macros
    # without one: sign-off takes those as black boxes, as the stock flow does.
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.bbox().empty()
                   and cell.name not in arguments.allow_empty)
    if empty:
        print("cells without layout: %s" % ", ".join(empty), file=sys.stderr)
        return 1

    layout.write(arguments.output)
    print("wrote %s: top cell %s, %d cells" % (arguments.output, top.name, layout.cells()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
