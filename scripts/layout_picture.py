#!/usr/bin/env python3
"""PNG picture of the routing layers of a layout's GDS."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

PALETTE = [0x3060ff, 0x20c040, 0xff4040, 0xffd020, 0xd040ff, 0x20e0e0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800, help="pixels")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/KLayout/asap7.lyp"))
    parser.add_argument("--layers", default="20,30,40,50,60",
                        help="GDS layers to draw, with commas between them (default M2 to M6)")
    arguments = parser.parse_args()

    for path in (arguments.gds, arguments.lyp):
        if not os.path.isfile(path):
            sys.exit(f"layout_picture: {path} not found")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(arguments.gds, True)
    view.load_layer_props(arguments.lyp)
    view.max_hier()

    # Only the drawn routing layers, in strong colours, since the platform's are too pale at this
    # scale. The cells' own layers would cover the picture.
    shown = [int(number) for number in arguments.layers.split(",") if number]
    properties = view.begin_layers()
    while not properties.at_end():
        layer = properties.current()
        layer.visible = layer.source_layer in shown and layer.source_datatype == 0
        if layer.visible:
            colour = PALETTE[shown.index(layer.source_layer) % len(PALETTE)]
            layer.fill_color = colour
            layer.frame_color = colour
            layer.dither_pattern = 0
        properties.next()

    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(arguments.width * box.height() / box.width()))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.png)), exist_ok=True)
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 0, 0, db.DBox(), False)
    print(f"layout_picture: {arguments.png}, {arguments.width} x {height} px, {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()
