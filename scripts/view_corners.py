#!/usr/bin/env python3
"""Corner order of a block's Liberty views.

Each output's clock-to-output arcs must be faster at FF than at TT, and at TT than at SS. A
view written in a session with several corners loaded takes the slow corner's clock-to-output
into the fast view, which hides hold misses at the level above; this check fails on such a
view. Every arc is compared by the smallest entry of each of its delay tables (the smallest
input slew and load), since the corners' table indices need not agree.

Fails on a missing or unreadable file, a view without clock-to-output arcs, arcs that differ
between the views, and any arc out of order.
"""
import argparse
import re
import sys

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        value = match.group(0)
        if value.isspace() or value == "\\\n" or value.startswith("/*"):
            continue
        yield value


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ValueError("the file ends inside a group")
        value = stream[position]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} at token {position}")
        position += 1
        return value

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            following = take()
            if following == ":":
                value = []
                while stream[position] != ";":
                    value.append(take())
                take(";")
                group.attributes[name] = " ".join(value).strip('"')
            elif following == "(":
                args = []
                while stream[position] != ")":
                    value = take()
                    if value != ",":
                        args.append(value.strip('"'))
                take(")")
                if stream[position] == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if stream[position] == ";":
                        take(";")
                    group.attributes.setdefault(name, args)
            else:
                raise ValueError(f"unexpected {following!r} after {name!r} at token {position}")

    root = Group("file", [])
    take("library")
    take("(")
    while stream[position] != ")":
        take()
    take(")")
    take("{")
    body(root)
    return root


def smallest(table):
    values = []
    for row in table.attributes.get("values", []):
        values.extend(float(number) for number in row.split(",") if number.strip())
    if not values:
        raise ValueError("a delay table without values")
    return min(values)


def clock_to_output(path):
    with open(path) as handle:
        library = parse(handle.read())
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the view, not one")
    arcs = {}

    def visit(group, owner):
        for child in group.groups:
            if child.kind in ("pin", "bus"):
                pin = child.args[0]
                if child.attributes.get("direction") == "output" or child.kind == "bus":
                    visit(child, pin)
            elif child.kind == "timing" and owner is not None:
                kind = child.attributes.get("timing_type", "")
                if kind not in ("rising_edge", "falling_edge"):
                    continue
                related = child.attributes.get("related_pin", "")
                for table in child.groups:
                    if table.kind in ("cell_rise", "cell_fall"):
                        arcs[(owner, related, kind, table.kind)] = smallest(table)

    visit(cells[0], None)
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--ss", required=True)
    parser.add_argument("--tt", required=True)
    parser.add_argument("--ff", required=True)
    parser.add_argument("--label", default="view")
    arguments = parser.parse_args()
    corners = {}
    for corner, path in (("SS", arguments.ss), ("TT", arguments.tt), ("FF", arguments.ff)):
        try:
            corners[corner] = clock_to_output(path)
        except (OSError, ValueError, IndexError) as error:
            print(f"view_corners: {arguments.label}: FAIL, {corner} view {path}: {error}")
            return 1
        if not corners[corner]:
            print(f"view_corners: {arguments.label}: FAIL, {corner} view {path} has no clock-to-output arc")
            return 1
    keys = set(corners["SS"])
    for corner in ("TT", "FF"):
        if set(corners[corner]) != keys:
            missing = sorted(keys ^ set(corners[corner]))[:3]
            print(f"view_corners: {arguments.label}: FAIL, the {corner} view's arcs differ from the SS view's, "
                  f"for example {missing}")
            return 1
    failures = []
    for key in sorted(keys):
        ss, tt, ff = corners["SS"][key], corners["TT"][key], corners["FF"][key]
        if not ff < tt < ss:
            failures.append(f"{key[0]} from {key[1]} ({key[2]}, {key[3]}): SS {ss:.2f}, TT {tt:.2f}, FF {ff:.2f} ps")
    ratios = [corners["FF"][key] / corners["SS"][key] for key in keys]
    if failures:
        for failure in failures[:10]:
            print(f"view_corners: {arguments.label}: out of order: {failure}")
        print(f"view_corners: {arguments.label}: FAIL, {len(failures)} of {len(keys)} clock-to-output arcs "
              f"not faster at FF than at TT and at TT than at SS")
        return 1
    print(f"view_corners: {arguments.label}: PASS, {len(keys)} clock-to-output arcs faster at FF than TT than SS; "
          f"FF/SS {min(ratios):.3f} to {max(ratios):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
