#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of each level, from its netlist or DEF."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader  # noqa: E402

CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"slvt_share: FAIL: {message}")
    sys.exit(2)


def masters_from_def(path):
    masters = []
    inside = False
    expected = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside, expected = True, int(words[1])
                continue
            if inside and words[:2] == ["END", "COMPONENTS"]:
                break
            if inside and words[0] == "-":
                if len(words) < 3:
                    fail(f"{path}:{number}: cannot read component line")
                masters.append(words[2])
    if expected is None:
        fail(f"{path} has no COMPONENTS section")
    if len(masters) != expected:
        fail(f"{path}: COMPONENTS says {expected}, read {len(masters)}")
    return masters


def masters_from_netlist(path, top):
    try:
        modules = netlist_reader.read([path])
        if top is None:
            used = {cell for module in modules.values() for cell, _, _ in module.instances}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                fail(f"{path}: cannot tell the top among {sorted(tops)}; give LEVEL:TOP=FILE")
            top = tops[0]
        flat = netlist_reader.Flat(modules, top)
    except netlist_reader.NetlistError as error:
        fail(str(error))
    return [cell for cell, _, _ in flat.cells]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="LEVEL[:TOP]=FILE", help="a netlist (.v) or a DEF of each level")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, percent")
    arguments = parser.parse_args()

    failed = []
    print("level         cells    SLVT   share   (LVT, RVT, other)")
    for entry in arguments.levels:
        if "=" not in entry:
            fail(f"{entry}: expected LEVEL=FILE")
        level, path = entry.split("=", 1)
        top = None
        if ":" in level:
            level, top = level.split(":", 1)
        if not os.path.isfile(path):
            fail(f"missing file {path}")
        masters = masters_from_def(path) if path.endswith(".def") else masters_from_netlist(path, top)

        counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
        others = set()
        for master in masters:
            match = CELL.match(master)
            if not match:
                others.add(master)
                continue
            if PHYSICAL.match(match.group("base")):
                continue
            counts[match.group("flavour")] += 1
        total = sum(counts.values())
        if total == 0:
            fail(f"{level}: no standard cells found in {path}")
        share = 100.0 * counts["SL"] / total
        print(f"{level:12} {total:6d}  {counts['SL']:6d}  {share:5.1f}%  ({counts['L']}, {counts['R']}, {counts['SRAM']})")
        if others:
            print(f"    not counted: {len(others)} other masters, such as {', '.join(sorted(others)[:3])}")
        if share > arguments.limit:
            failed.append(f"{level}: SLVT share {share:.1f}% is above {arguments.limit:g}%")
    if failed:
        for line in failed:
            print(f"slvt_share: FAIL: {line}")
        sys.exit(1)
    print("slvt_share: PASS")


if __name__ == "__main__":
    main()
