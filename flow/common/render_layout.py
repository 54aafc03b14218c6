#!/usr/bin/env python3
# ---------------------------------------------------------------
# render_layout.py             Picture of a final GDS
# ---------------------------------------------------------------

"""Draw the routing layers of a GDS, in the platform's layer colours, into
a PNG. Only the drawing layers of M2 to M6 are shown, since the cells'
own layers hide the wiring at this scale."""

import argparse
import sys

import klayout.lay as lay

SHOWN = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current().dup()
        node.visible = (node.source_layer, node.source_datatype) in SHOWN
        view.set_layer_properties(layers, node)
        layers.next()
    view.max_hier()
    view.zoom_fit()

    box = view.cellview(index).layout().top_cell().dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.output, args.width, height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
