#!/usr/bin/env python3
"""Check that two abstract LEF files describe the same macro: the same header, pins and
obstructions, whatever the order of the pins."""

import argparse
import re
import sys


def blocks(path):
    """The file's statements outside pins, and each PIN block by name."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"lef_same: FAIL cannot read {path}: {error}")
    other = []
    pins = {}
    name = None
    for line in lines:
        text = line.strip()
        if name is None:
            match = re.match(r"PIN\s+(\S+)$", text)
            if match:
                name = match.group(1)
                if name in pins:
                    raise SystemExit(f"lef_same: FAIL {path}: pin {name} twice")
                pins[name] = []
                continue
            other.append(text)
        elif text == f"END {name}":
            name = None
        else:
            pins[name].append(text)
    if name is not None:
        raise SystemExit(f"lef_same: FAIL {path}: pin {name} has no END")
    if not any(text.startswith("MACRO ") for text in other):
        raise SystemExit(f"lef_same: FAIL {path}: no MACRO")
    return other, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release")
    parser.add_argument("change")
    arguments = parser.parse_args()
    release_other, release_pins = blocks(arguments.release)
    change_other, change_pins = blocks(arguments.change)
    problems = []
    if release_other != change_other:
        problems.append("the statements outside the pins differ")
    for name in sorted(set(release_pins) | set(change_pins)):
        if name not in change_pins:
            problems.append(f"pin {name} is missing")
        elif name not in release_pins:
            problems.append(f"pin {name} is new")
        elif release_pins[name] != change_pins[name]:
            problems.append(f"pin {name} differs")
    for problem in problems[:20]:
        print(f"lef_same: FAIL {problem}")
    if problems:
        return 1
    print(f"lef_same: PASS, {len(release_pins)} pins and the obstructions the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
