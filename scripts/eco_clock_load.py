#!/usr/bin/env python3
"""Clock load of a metal-only ECO: every clock net's capacitance before and after the change.

The clock nets are those of the release DEF with USE CLOCK. Their total capacitance (ground and
coupling, as the extraction writes it in each *D_NET line) is read from a SPEF of the release and
one of the ECO's result, both extracted the same way. A clock net that is missing from either
SPEF, a SPEF without nets, or a clock net that gains more than the limit fails the check. Prints
the clock nets that changed, largest gain first.
"""

import argparse
import re
import sys

D_NET = re.compile(r"^\*D_NET\s+(\S+)\s+(\S+)")
NAME_MAP = re.compile(r"^(\*\d+)\s+(\S+)")
USE_CLOCK = re.compile(r"\+\s*USE\s+CLOCK\b")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def clock_nets(def_path):
    """Names of the nets in the NETS section that carry USE CLOCK."""
    names = set()
    in_nets = False
    statement = []
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if not in_nets:
                if words[:1] == ["NETS"]:
                    in_nets = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                head = text.split()
                if len(head) < 2 or head[0] != "-":
                    raise CheckError(f"{def_path}: unparsed net statement: {text[:80]}")
                if USE_CLOCK.search(text):
                    names.add(plain(head[1]))
    if not in_nets:
        raise CheckError(f"{def_path}: no NETS section")
    if not names:
        raise CheckError(f"{def_path}: no net with USE CLOCK")
    return names


def net_loads(spef_path):
    """Total capacitance of each net in pF, by the net's own name."""
    names = {}
    loads = {}
    unit = None
    in_map = False
    with open(spef_path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper()) if len(words) == 3 else None
                if scale is None:
                    raise CheckError(f"{spef_path}: unparsed unit line: {line.strip()}")
                unit = float(words[1]) * scale
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = NAME_MAP.match(line)
                if match:
                    names[match.group(1)] = plain(match.group(2))
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                match = D_NET.match(line)
                if not match:
                    raise CheckError(f"{spef_path}: unparsed net line: {line.strip()}")
                key = match.group(1)
                name = names.get(key, plain(key)) if key.startswith("*") else plain(key)
                if key.startswith("*") and key not in names:
                    raise CheckError(f"{spef_path}: {key} is not in the name map")
                try:
                    loads[name] = float(match.group(2))
                except ValueError:
                    raise CheckError(f"{spef_path}: unparsed capacitance: {line.strip()}")
    if unit is None:
        raise CheckError(f"{spef_path}: no *C_UNIT line")
    if not loads:
        raise CheckError(f"{spef_path}: no *D_NET")
    return {name: value * unit for name, value in loads.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the release DEF")
    parser.add_argument("--release", required=True, help="SPEF of the release")
    parser.add_argument("--eco", required=True, help="SPEF of the ECO's result")
    parser.add_argument("--limit", type=float, required=True, help="largest gain of a clock net, fF")
    parser.add_argument("--label", default="ECO")
    args = parser.parse_args()

    try:
        clocks = clock_nets(args.def_path)
        before = net_loads(args.release)
        after = net_loads(args.eco)
    except (CheckError, OSError) as error:
        print(f"{args.label} clock load: FAIL. {error}")
        return 1

    problems = []
    changes = []
    for name in sorted(clocks):
        if name not in before or name not in after:
            where = "release" if name not in before else "ECO"
            problems.append(f"clock net {name} is not in the {where} SPEF")
            continue
        gain = (after[name] - before[name]) * 1e3
        if abs(gain) >= 0.0005:
            changes.append((gain, name, before[name] * 1e3, after[name] * 1e3))
    changes.sort(reverse=True)
    for gain, name, old, new in changes:
        mark = "  over the limit" if gain > args.limit else ""
        print(f"  {name}: {old:.3f} -> {new:.3f} fF ({gain:+.3f} fF){mark}")
        if gain > args.limit:
            problems.append(f"clock net {name} gains {gain:.3f} fF")
    largest = changes[0][0] if changes else 0.0
    if problems:
        print(f"{args.label} clock load: FAIL. {len(problems)} of {len(clocks)} clock nets: "
              + "; ".join(problems[:10]) + f" (limit {args.limit} fF)")
        return 1
    print(f"{args.label} clock load: PASS. {len(clocks)} clock nets, {len(changes)} changed, largest gain "
          f"{largest:+.3f} fF (limit {args.limit} fF)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
