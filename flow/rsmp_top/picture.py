#!/usr/bin/env python3
# ---------------------------------------------------------------
# picture.py                   Draws the boxes of picture.tcl
# ---------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = {
    "u_ingest": 0x1F77B4,
    "u_coef": 0x17BECF,
    "u_warp": 0xD62728,
    "u_issue": 0xFF7F0E,
    "u_merge": 0x2CA02C,
    "u_ring": 0x9467BD,
    "u_setup": 0x8C564B,
}
OTHER_FLOP = 0xE377C2

# Kind: fill colour, frame colour, dither pattern (0 solid, 1 hollow)
STYLES = {
    "die": (0x000000, 0x000000, 1),
    "blockage": (0xBBBBBB, 0x888888, 5),
    "partition": (0xF2E6C9, 0x7A6A3A, 0),
    "memory": (0x9FB7D9, 0x2F4F7F, 0),
    "tap": (0xCCCCCC, 0xCCCCCC, 0),
    "cell": (0x9A9A9A, 0x9A9A9A, 0),
    "pin": (0xFF0000, 0xFF0000, 0),
    "label": (0x000000, 0x000000, 0),
    "M7:VDD": (0xC00000, 0xC00000, 0),
    "M7:VSS": (0x0000C0, 0x0000C0, 0),
    "M8:VDD": (0xF08080, 0xF08080, 0),
    "M8:VSS": (0x8080F0, 0x8080F0, 0),
    "M9:VDD": (0xE03030, 0xE03030, 2),
    "M9:VSS": (0x3030E0, 0x3030E0, 2),
}

PLACEMENT = ["blockage", "partition", "memory", "tap", "cell", "flop", "pin", "die", "label"]
GRID = ["partition", "memory", "M8:VDD", "M8:VSS", "M9:VDD", "M9:VSS", "M7:VDD", "M7:VSS", "die", "label"]


def read_shapes(path):
    units = 1000
    die = []
    boxes = {}
    labels = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "units":
                units = int(fields[1])
            elif fields[0] == "die":
                die = [int(value) for value in fields[1:]]
            else:
                kind = fields[0]
                box = tuple(int(value) for value in fields[1:5])
                boxes.setdefault(kind, []).append(box)
                if len(fields) > 5 and kind in ("partition", "memory"):
                    labels.append((fields[5].split(".")[-2] if kind == "memory" else fields[5], box))
    return units, die, boxes, labels


def style_of(kind):
    if kind.startswith("flop:"):
        colour = UNIT_COLOURS.get(kind[5:], OTHER_FLOP)
        return colour, colour, 0
    return STYLES[kind]


def render(units, die, boxes, labels, kinds, path):
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "4")
    index = view.create_layout(False)
    view.active_cellview_index = index
    cellview = view.cellview(index)
    cellview.layout().assign(layout)
    layout = cellview.layout()
    top = layout.cell("picture")
    cellview.cell = top

    number = 0
    for group in kinds:
        members = [kind for kind in boxes if kind == group or kind.startswith(group + ":")]
        if group == "die":
            members = ["die"]
        if group == "label":
            members = ["label"]
        for kind in sorted(members):
            number += 1
            layer = layout.layer(number, 0, kind)
            shapes = top.shapes(layer)
            if kind == "die":
                points = [db.Point(die[i], die[i + 1]) for i in range(0, len(die), 2)]
                shapes.insert(db.Polygon(points))
            elif kind == "label":
                for text, (x0, y0, x1, y1) in labels:
                    label = db.Text(text, db.Trans(db.Point((x0 + x1) // 2, (y0 + y1) // 2)))
                    label.halign = db.HAlign.HAlignCenter
                    label.valign = db.VAlign.VAlignCenter
                    shapes.insert(label)
            else:
                for x0, y0, x1, y1 in boxes[kind]:
                    shapes.insert(db.Box(x0, y0, x1, y1))
            fill, frame, dither = style_of(kind)
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@{index + 1}"
            properties.name = kind
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    view.zoom_fit()
    width = 1400
    height = int(width * (die_height(die) / die_width(die)))
    view.save_image(path, width, height)


def die_width(die):
    xs = die[0::2]
    return max(xs) - min(xs)


def die_height(die):
    ys = die[1::2]
    return max(ys) - min(ys)


def main():
    shapes_path, prefix = sys.argv[1], sys.argv[2]
    units, die, boxes, labels = read_shapes(shapes_path)
    render(units, die, boxes, labels, PLACEMENT, prefix + ".png")
    if any(kind.startswith("M9") for kind in boxes):
        render(units, die, boxes, labels, GRID, prefix + "_grid.png")


if __name__ == "__main__":
    main()
