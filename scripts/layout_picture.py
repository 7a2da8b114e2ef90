#!/usr/bin/env python3
"""PNG picture of the routing layers of a layout's GDS."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_splice  # noqa: E402

PALETTE = [0x3060ff, 0x20c040, 0xff4040, 0xffd020, 0xd040ff, 0x20e0e0]
MARK_LAYER = (255, 0)


def marked_shapes(def_path, nets_path, width):
    """Boxes along the routed segments of the listed nets, drawn wide enough to see, and a box
    at each via, in database units of the DEF."""
    layout = def_splice.Def(def_path)
    units = def_splice.def_units(layout)
    nets = layout.by_name("NETS")
    boxes = []
    for name in def_splice.read_net_list(nets_path):
        if name not in nets:
            sys.exit(f"layout_picture: no net {name} in {def_path}")
        for statement in def_splice.Net(nets[name]).statements:
            points = [tuple(int(value) for value in point.split()[:2])
                      for point in statement.split("(")[1:] if ")" in point and "RECT" not in statement]
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                boxes.append(db.Box(min(x0, x1) - width, min(y0, y1) - width, max(x0, x1) + width, max(y0, y1) + width))
            for x, y in points:
                boxes.append(db.Box(x - width, y - width, x + width, y + width))
    return boxes, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800, help="pixels")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/KLayout/asap7.lyp"))
    parser.add_argument("--layers", default="20,30,40,50,60",
                        help="GDS layers to draw, with commas between them (default M2 to M6)")
    parser.add_argument("--marked", nargs=2, metavar=("DEF", "NETS"),
                        help="draw the routed wires of these nets (a file, one a line) over the layers, in white")
    parser.add_argument("--mark-width", type=float, default=0.4, help="half width of a marked wire, um")
    arguments = parser.parse_args()

    for path in (arguments.gds, arguments.lyp):
        if not os.path.isfile(path):
            sys.exit(f"layout_picture: {path} not found")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(arguments.gds, True)
    if arguments.marked:
        layout = view.active_cellview().layout()
        top = view.active_cellview().cell
        boxes, units = marked_shapes(*arguments.marked, round(arguments.mark_width * 1000))
        scale = 1.0 / (units * layout.dbu)
        mark = layout.layer(*MARK_LAYER)
        for box in boxes:
            top.shapes(mark).insert(box.transformed(db.ICplxTrans(scale)))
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

    if arguments.marked:
        view.add_missing_layers()
        properties = view.begin_layers()
        while not properties.at_end():
            layer = properties.current()
            if (layer.source_layer, layer.source_datatype) == MARK_LAYER:
                layer.visible = True
                layer.fill_color = 0xffffff
                layer.frame_color = 0xffffff
                layer.dither_pattern = 0
            elif layer.visible:
                layer.fill_color = (layer.fill_color >> 2) & 0x3f3f3f
                layer.frame_color = layer.fill_color
            properties.next()

    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(arguments.width * box.height() / box.width()))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.png)), exist_ok=True)
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 0, 0, db.DBox(), False)
    print(f"layout_picture: {arguments.png}, {arguments.width} x {height} px, {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()
