#!/usr/bin/env python3
# ---------------------------------------------------------------
# render_placement.py          Picture of a placed DEF
# ---------------------------------------------------------------

"""Draw the cells of a placed DEF by kind into a PNG.

OpenROAD's own picture needs a display, so the DEF is read with KLayout
and each instance is drawn as its outline, coloured by the kind of cell.
"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

KINDS = [
    ("macros", None, 0x4a6fa5),
    ("flops", re.compile(r"^(SDF|DFF)"), 0xd1495b),
    ("clock gates", re.compile(r"^ICG"), 0xffd23f),
    ("buffers", re.compile(r"^(BUF|HB)"), 0x66a182),
    ("taps and ties", re.compile(r"^(TAPCELL|TIE)"), 0x8d8d8d),
    ("logic", re.compile(r"."), 0xedae49),
]


KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def kind_of(cell_name):
    if not KIT_CELL.search(cell_name):
        return "macros"
    for kind, pattern, _ in KINDS[1:]:
        if pattern.search(cell_name):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    with open(args.def_file) as stream:
        text = stream.read()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]

    # A hardened block's abstract lies in the views of its own build folder,
    # beside the one that holds the DEF
    build_root = os.path.dirname(os.path.dirname(os.path.abspath(args.def_file)))
    lefs = list(args.lefs)
    for master in sorted(set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))):
        abstract = os.path.join(build_root, master, "views", master + ".lef")
        if os.path.isfile(abstract) and abstract not in lefs:
            lefs.append(abstract)

    sizes = {}
    for path in lefs:
        with open(path) as stream:
            lef = stream.read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M | re.S):
            sizes[name] = (float(width), float(height))

    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    # DIEAREA gives two corners of a rectangle or every corner of a polygon
    die_area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    points = [db.DPoint(float(x) / units, float(y) / units)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_area)]
    if len(points) == 2:
        outline = db.DPolygon(db.DBox(points[0], points[1]))
    else:
        outline = db.DPolygon(points)
    die = outline.bbox()

    picture = db.Layout()
    picture.dbu = 1.0 / units
    picture_top = picture.create_cell("placement")
    layers = {}
    for number, (kind, _, _) in enumerate(KINDS):
        layers[kind] = picture.layer(number + 1, 0, kind)
    die_layer = picture.layer(100, 0, "die")
    picture_top.shapes(die_layer).insert(outline)

    counts = {kind: 0 for kind, _, _ in KINDS}
    placement = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for entry in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", components, re.M):
        master = entry.group(2)
        place = placement.search(entry.group(3))
        if place is None or master not in sizes:
            continue
        x, y = (float(value) / units for value in place.group(1, 2))
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = kind_of(master)
        picture_top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
        counts[kind] += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        properties = node.dup()
        if node.source_layer == 100:
            properties.frame_color = 0x000000
            properties.fill_color = 0xffffff
            properties.dither_pattern = 1
            properties.width = 2
        else:
            for number, (kind, _, colour) in enumerate(KINDS):
                if node.source_layer == number + 1:
                    properties.fill_color = colour
                    properties.frame_color = colour
                    properties.dither_pattern = 0
        view.set_layer_properties(iterator, properties)
        iterator.next()

    view.zoom_box(die.enlarged(1.0, 1.0))
    height = int(args.width * (die.height() + 2) / (die.width() + 2))
    view.save_image(args.output, args.width, height)

    for kind, count in counts.items():
        print(f"{kind:<16}{count:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
