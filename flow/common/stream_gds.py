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


# DEF orientation to KLayout's fixed-point transformation
ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M135, "FE": db.Trans.M45}


def block_sizes(lef_files):
    """Size in microns of each LEF macro of class BLOCK."""
    sizes = {}
    for path in lef_files:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) and size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def place_blocks(layout, top, def_file, sizes):
    """Place every block-class macro of the DEF as the DEF says.

    The DEF reader left flipped-south partitions one height too low (their
    lower left at the DEF point, mirrored below it), so the instances of
    block macros are made anew from the DEF's components: the DEF point is
    the lower left of the macro's box after its orientation.
    """
    with open(def_file) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        print(f"stream_gds: no UNITS DISTANCE in {def_file}", file=sys.stderr)
        return None
    per_micron = float(units.group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        print(f"stream_gds: no COMPONENTS in {def_file}", file=sys.stderr)
        return None
    wanted = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for match in pattern.finditer(section.group(1)):
        name, macro, x, y, orient = match.groups()
        if macro in sizes:
            wanted.append((name, macro, int(x) / per_micron, int(y) / per_micron, orient))

    names = {macro for _, macro, _, _, _ in wanted}
    for instance in list(top.each_inst()):
        if instance.cell.name in names:
            instance.delete()
    for name, macro, x, y, orient in wanted:
        cell = layout.cell(macro)
        if cell is None:
            print(f"stream_gds: no cell {macro} for {name}", file=sys.stderr)
            return None
        width, height = sizes[macro]
        turn = db.Trans(ORIENTATIONS[orient], 0, 0)
        box = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)).transformed(turn)
        shift = db.Vector(round(x / layout.dbu) - box.left, round(y / layout.dbu) - box.bottom)
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(ORIENTATIONS[orient], shift)))
    return len(wanted)


def merge_block(layout, path):
    """Fill a hardened block's cell with the block's own final layout.

    The block's standard cells are the kit's and stand in the layout
    already, so they are mapped onto those. The block's other cells (its
    vias, its top) are copied under the block's name as a prefix, so that
    they cannot merge with the design's own cells of the same name.
    """
    block = db.Layout()
    block.read(path)
    if abs(block.dbu - layout.dbu) > 1e-12:
        print(f"stream_gds: {path} has a database unit of {block.dbu}, not {layout.dbu}", file=sys.stderr)
        return 1
    tops = list(block.each_top_cell())
    if len(tops) != 1:
        print(f"stream_gds: {path} has {len(tops)} top cells, expected one", file=sys.stderr)
        return 1
    block_top = block.cell(tops[0])
    target_top = layout.cell(block_top.name)
    if target_top is None:
        print(f"stream_gds: {block_top.name} of {path} is placed nowhere", file=sys.stderr)
        return 1

    mapping = {}
    copies = []
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index():
            mapping[cell.cell_index()] = target_top.cell_index()
            copies.append(cell)
            continue
        existing = layout.cell(cell.name)
        if existing is not None and not existing.is_empty() and not cell.name.startswith("VIA_") \
                and not cell.name.endswith("_DEF_FILL"):
            mapping[cell.cell_index()] = existing.cell_index()
            continue
        if cell.is_empty():
            # A macro without layout inside the block stays empty under
            # its own name, where the check for empty cells finds it
            if existing is None:
                existing = layout.cell(layout.add_cell(cell.name))
            mapping[cell.cell_index()] = existing.cell_index()
            continue
        mapping[cell.cell_index()] = layout.add_cell(f"{block_top.name}_{cell.name}")
        copies.append(cell)

    layers = {index: layout.layer(block.get_info(index)) for index in block.layer_indexes()}
    for cell in copies:
        target = layout.cell(mapping[cell.cell_index()])
        for index, target_index in layers.items():
            target.shapes(target_index).insert(cell.shapes(index))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            target.insert(array)
    print(f"stream_gds: {block_top.name} from {path}, {len(copies)} cells copied")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without layout")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[],
                        help="final layouts of hardened blocks, each named by its top cell")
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
    for path in args.blocks:
        errors = merge_block(layout, path)
        if errors:
            return 1
    placed = place_blocks(layout, top, args.def_file, block_sizes(args.lefs))
    if placed is None:
        return 1
    print(f"stream_gds: {placed} block macros placed from the DEF")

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
    # No time stamps, so that the same layout gives the same bytes and the
    # stages that read it run again only when it changes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    result.write(args.output, save)
    return 0


if __name__ == "__main__":
    sys.exit(main())
