#!/usr/bin/env python3
# ---------------------------------------------------------------
# handoff_lef.py               Abstract obstructions cut to the outline
# ---------------------------------------------------------------

"""The abstract writer blocks every layer over the block's bounding box,
which would also claim the notch of an L-shaped outline for the block.
Each such obstruction is replaced by rectangles that tile the outline
from the DEF's DIEAREA, so the notch stays free on every layer. The
kit's technology LEF has no OVERLAP layer, so SIZE stays the bounding
box."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"handoff_lef: {message}")


def die_outline(def_path):
    units, points = None, None
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
    if units is None or not points:
        fail(f"{def_path} has no UNITS or DIEAREA line")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return units, points


def tiles(points):
    """Rectangles that tile a rectilinear polygon, one per band between
    successive y coordinates, merged where neighbouring bands match."""
    bands = []
    ys = sorted({y for _, y in points})
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges
                           if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
        if len(crossings) % 2:
            fail("the outline is not a closed rectilinear polygon")
        spans = list(zip(crossings[0::2], crossings[1::2]))
        if bands and bands[-1][2] == spans:
            bands[-1][1] = high
        else:
            bands.append([low, high, spans])
    return [(x0, low, x1, high) for low, high, spans in bands for x0, x1 in spans]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF whose DIEAREA gives the outline")
    parser.add_argument("lef", help="abstract to rewrite in place")
    arguments = parser.parse_args()

    units, points = die_outline(arguments.def_path)
    rectangles = tiles(points)
    lef_path = Path(arguments.lef)
    text = lef_path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if not size:
        fail(f"{lef_path} has no SIZE")
    width, height = size.group(1), size.group(2)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    if abs(float(width) - (max(xs) - min(xs)) / units) > 1e-6 or \
            abs(float(height) - (max(ys) - min(ys)) / units) > 1e-6:
        fail(f"{lef_path} is {width} by {height} um, the DIEAREA of {arguments.def_path} is not")

    # Whole-box obstructions only; pins and smaller shapes stay as written
    whole = re.compile(rf"^(\s*)RECT\s+0\s+0\s+{re.escape(width)}\s+{re.escape(height)}\s*;\s*$", re.MULTILINE)

    def cut(match):
        indent = match.group(1)
        return "\n".join(f"{indent}RECT  {x0 / units:g} {y0 / units:g} {x1 / units:g} {y1 / units:g} ;"
                         for x0, y0, x1, y1 in rectangles)

    rewritten, count = whole.subn(cut, text)
    if count == 0:
        fail(f"{lef_path} has no obstruction over the whole box")
    temporary = lef_path.with_suffix(".lef.tmp")
    temporary.write_text(rewritten)
    temporary.replace(lef_path)
    outline = " ".join(f"({x / units:g}, {y / units:g})" for x, y in points)
    print(f"handoff_lef: {count} layer obstructions cut to {len(rectangles)} rectangles of the outline {outline}")


if __name__ == "__main__":
    main()
