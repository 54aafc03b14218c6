#!/usr/bin/env python3
# ---------------------------------------------------------------
# stream_gds.py                GDS of a routed DEF with cell layouts
# ---------------------------------------------------------------

"""Stream a routed DEF to GDS with the platform's KLayout technology.

The DEF is read with the LEF files given (technology first, so that the
router's vias resolve), every cell is then replaced by its layout from the
kit's GDS files, and only the design's tree is written. A cell that stays
empty fails the run unless its name matches the allowed pattern.
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without layout")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    args = parser.parse_args()

    # Absolute LEF paths, so that nothing depends on the DEF's folder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"stream_gds: no cell {args.top} in {args.def_file}", file=sys.stderr)
        return 1

    # The LEF abstracts give way to the kit's layouts; vias and fill stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
                and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"stream_gds: {cell.name} has no layout and stays empty")
            else:
                print(f"stream_gds: {cell.name} has no layout", file=sys.stderr)
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream_gds: {cell.name} is placed nowhere", file=sys.stderr)
            errors += 1

    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
    print(f"stream_gds: {result.cells()} cells, {vias} via cells")
    if errors:
        return 1
    result.write(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
