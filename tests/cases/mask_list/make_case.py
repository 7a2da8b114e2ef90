#!/usr/bin/env python3
"""Write the mask list's cases: a small release GDS, a change on M2 alone and a change on the fin
layer as well."""

import argparse
import os

import klayout.db as db


def write(path, m2_shift, fin_shift):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    fin = layout.layer(2, 0)
    m2 = layout.layer(20, 0)
    via = layout.layer(21, 0)
    top.shapes(fin).insert(db.Box(0, fin_shift, 1000, 54 + fin_shift))
    top.shapes(m2).insert(db.Box(m2_shift, 0, 72 + m2_shift, 2000))
    top.shapes(via).insert(db.Box(0, 0, 72, 72))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    write(os.path.join(arguments.out, "release.gds"), 0, 0)
    write(os.path.join(arguments.out, "metal.gds"), 144, 0)
    write(os.path.join(arguments.out, "base.gds"), 144, 216)


if __name__ == "__main__":
    main()
