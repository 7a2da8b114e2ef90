#!/usr/bin/env python3
"""Writes small GDS cases for scripts/gds_top_compare.py: a release, a change inside the tile
alone, a change in the top as well, and a copy with nothing changed."""

import os
import sys

import klayout.db as db


def layout(tile_box, top_box):
    result = db.Layout()
    result.dbu = 0.001
    m2 = result.layer(20, 0)
    cell = result.create_cell("std")
    cell.shapes(m2).insert(db.Box(0, 0, 100, 50))
    tile = result.create_cell("tile")
    tile.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
    tile.shapes(m2).insert(tile_box)
    top = result.create_cell("top")
    for index in range(2):
        top.insert(db.CellInstArray(tile.cell_index(), db.Trans(0, index * 2000)))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(5000, 0)))
    top.shapes(m2).insert(top_box)
    return result


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    release_tile, changed_tile = db.Box(0, 100, 400, 120), db.Box(0, 100, 600, 120)
    top_box, moved_top_box = db.Box(0, 5000, 3000, 5020), db.Box(0, 5040, 3000, 5060)
    layout(release_tile, top_box).write(os.path.join(out, "release.gds"))
    layout(changed_tile, top_box).write(os.path.join(out, "tile_changed.gds"))
    layout(changed_tile, moved_top_box).write(os.path.join(out, "top_changed.gds"))
    layout(release_tile, top_box).write(os.path.join(out, "unchanged.gds"))
    print(f"make_case: four GDS cases in {out}")


if __name__ == "__main__":
    main()
