#!/usr/bin/env python3
"""Layers on which two GDS files of one level differ (the mask list of a change), with a failure
when any of them is not a metal or via layer of ASAP7 from M1 and V1 up."""

import argparse
import os
import sys

import klayout.db as db

# GDS layer numbers of ASAP7's routing stack (every datatype: drawing, pin, label, net, blockage)
METAL_VIA = {19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
             50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9"}


class MaskError(Exception):
    pass


def read(path, top):
    if not os.path.isfile(path):
        raise MaskError(f"cannot read {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"cannot read {path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise MaskError(f"{path} has no cell {top}")
    return layout, cell


def name(layer, datatype):
    return f"{METAL_VIA.get(layer, 'layer')} {layer}/{datatype}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="GDS of the release")
    parser.add_argument("change", help="GDS after the change")
    parser.add_argument("--top", required=True, help="top cell of both files")
    parser.add_argument("--out", help="write the list here, one layer a line")
    arguments = parser.parse_args()
    try:
        release, release_top = read(arguments.release, arguments.top)
        change, change_top = read(arguments.change, arguments.top)
    except MaskError as error:
        print(f"mask_list: FAIL {error}")
        return 1
    if abs(release.dbu - change.dbu) > 1e-12:
        print(f"mask_list: FAIL database units differ ({release.dbu} and {change.dbu})")
        return 1

    layers = {}
    for layout, which in ((release, 0), (change, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[which] = index

    # Hierarchical XOR, so that the column's eight tiles and its cells are compared once each
    store = db.DeepShapeStore()
    differ = []
    for key in sorted(layers):
        release_index, change_index = layers[key]
        before = db.Region(release_top.begin_shapes_rec(release_index), store) if release_index is not None else db.Region()
        after = db.Region(change_top.begin_shapes_rec(change_index), store) if change_index is not None else db.Region()
        if before.is_empty() and after.is_empty():
            continue
        texts_before = db.Texts(release_top.begin_shapes_rec(release_index)) if release_index is not None else db.Texts()
        texts_after = db.Texts(change_top.begin_shapes_rec(change_index)) if change_index is not None else db.Texts()
        if not (before ^ after).is_empty() or sorted(map(str, texts_before.each())) != sorted(map(str, texts_after.each())):
            differ.append(key)

    lines = [name(*key) for key in differ]
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    print(f"mask_list: {len(layers)} layers compared, {len(differ)} differ: " + (", ".join(lines) or "none"))
    base = [name(*key) for key in differ if key[0] not in METAL_VIA]
    if base:
        print(f"mask_list: FAIL base layers differ: {', '.join(base)}")
        return 1
    print("mask_list: PASS, only metal and via layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
