#!/usr/bin/env python3
"""Compare two GDS files of one level everywhere but inside one changed cell.

A change made inside the tile alone leaves the column's own layout as it was: every cell but the
tile (the top, and each standard cell) must hold the same shapes on every layer and the same
instances in the same places, and the tile must be the only cell whose contents differ. This
stands in for sign-off's frozen check of the column, which cannot compare the column's top with
itself, and cannot look inside the tile's cell.
"""

import argparse
import os
import sys

import klayout.db as db


class CompareError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise CompareError(f"cannot read {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    return layout


def instances(layout, cell):
    """Each instance of a cell as (child name, transformation, array), sorted."""
    result = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        result.append((layout.cell(array.cell_index).name, str(array.trans if not array.is_complex()
                                                                   else array.cplx_trans),
                       array.a.to_s(), array.b.to_s(), array.na, array.nb))
    return sorted(result)


def shapes(layout, cell):
    """The cell's own shapes, layer by layer, as merged regions and sorted texts."""
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.shapes(index))
        texts = sorted(f"{shape.text_string}@{shape.text_trans}" for shape in cell.shapes(index).each()
                       if shape.is_text())
        if region.is_empty() and not texts:
            continue
        result[(info.layer, info.datatype)] = (region, texts)
    return result


def compare_cell(old_layout, old_cell, new_layout, new_cell):
    problems = []
    if instances(old_layout, old_cell) != instances(new_layout, new_cell):
        problems.append("instances differ")
    old_shapes = shapes(old_layout, old_cell)
    new_shapes = shapes(new_layout, new_cell)
    for key in sorted(set(old_shapes) | set(new_shapes)):
        if key not in old_shapes or key not in new_shapes:
            problems.append(f"layer {key[0]}/{key[1]} in one file only")
            continue
        (old_region, old_texts), (new_region, new_texts) = old_shapes[key], new_shapes[key]
        if not (old_region ^ new_region).is_empty():
            problems.append(f"shapes differ on layer {key[0]}/{key[1]}")
        if old_texts != new_texts:
            problems.append(f"labels differ on layer {key[0]}/{key[1]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("release", help="GDS of the release")
    parser.add_argument("changed", help="GDS with the changed cell")
    parser.add_argument("--top", required=True, help="top cell of both files")
    parser.add_argument("--cell", required=True, help="the one cell whose contents may differ, and must")
    arguments = parser.parse_args()
    try:
        old_layout, new_layout = read(arguments.release), read(arguments.changed)
        problems = []
        for layout, path in ((old_layout, arguments.release), (new_layout, arguments.changed)):
            for name in (arguments.top, arguments.cell):
                if not layout.has_cell(name):
                    raise CompareError(f"{path} has no cell {name}")
        old_names = {cell.name for cell in old_layout.each_cell()}
        new_names = {cell.name for cell in new_layout.each_cell()}
        for name in sorted(old_names ^ new_names):
            problems.append(f"cell {name} is in {'the release' if name in old_names else 'the changed file'} only")
        compared = 0
        for name in sorted(old_names & new_names):
            if name == arguments.cell:
                continue
            for problem in compare_cell(old_layout, old_layout.cell(name), new_layout, new_layout.cell(name)):
                problems.append(f"{name}: {problem}")
            compared += 1
        changed = compare_cell(old_layout, old_layout.cell(arguments.cell), new_layout, new_layout.cell(arguments.cell))
        if not changed:
            problems.append(f"{arguments.cell}: no difference, so this is not the changed layout")
        top = old_layout.cell(arguments.top)
        print(f"gds_top_compare: {compared} cells compared, {arguments.top} with {top.child_instances()} instances; "
              f"{arguments.cell}: {', '.join(changed) if changed else 'unchanged'}")
    except CompareError as error:
        print(f"gds_top_compare: FAIL {error}")
        return 1
    if problems:
        for problem in problems:
            print(f"gds_top_compare: FAIL {problem}")
        return 1
    print(f"gds_top_compare: PASS, every cell but {arguments.cell} equal to the release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
