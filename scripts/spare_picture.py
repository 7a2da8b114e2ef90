#!/usr/bin/env python3
"""PNG map of a level's spare pools from its sign-off DEF: cells in grey by density, pools in red,
and in blue any cell that lies farther than the reach from every pool's centre."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_maps import write_png  # noqa: E402
from spare_cells import InputError, Layout  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("png")
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--reach", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--pixel", type=float, default=0.5, help="um a pixel")
    arguments = parser.parse_args()
    try:
        layout = Layout(arguments.def_file)
    except InputError as error:
        sys.exit(f"spare_picture: FAIL {error}")
    columns = int(arguments.width / arguments.pixel) + 1
    rows = int(arguments.height / arguments.pixel) + 1
    density = [[0] * columns for _ in range(rows)]
    pools = {}
    for name, (master, status, x, y, orient) in layout.components.items():
        if x is None or master.startswith(("FILLER", "TAPCELL", "DECAP")) or "FILL" in master:
            continue
        column = min(columns - 1, int(x / layout.dbu / arguments.pixel))
        row = min(rows - 1, int(y / layout.dbu / arguments.pixel))
        if name.startswith("spare_"):
            pools.setdefault(name.split("_")[1], []).append((column, row))
        else:
            density[row][column] += 1
    if not pools:
        sys.exit(f"spare_picture: FAIL {arguments.def_file} holds no spare pools")
    centres = [(sum(c for c, _ in cells) / len(cells), sum(r for _, r in cells) / len(cells))
               for cells in pools.values()]
    reach = arguments.reach / arguments.pixel
    top = max(max(line) for line in density) or 1
    image = []
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            level = min(255, 90 + int(165 * density[row][column] / top)) if density[row][column] else 0
            pixel = (level, level, level)
            if density[row][column] and min(abs(column - cx) + abs(row - cy) for cx, cy in centres) > reach:
                pixel = (60, 120, 255)
            line.append(pixel)
        image.append(line)
    for cells in pools.values():
        for column, row in cells:
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    x, y = column + dx, rows - 1 - row + dy
                    if 0 <= x < columns and 0 <= y < rows:
                        image[y][x] = (255, 40, 40)
    write_png(arguments.png, image)
    print(f"spare_picture: {arguments.png}, {columns} x {rows} px, {len(pools)} pools")


if __name__ == "__main__":
    main()
