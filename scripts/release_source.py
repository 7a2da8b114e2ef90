#!/usr/bin/env python3
"""A design description for a release built from patched copies of rtl/ and tb/.

Every path under rtl/ or tb/ in the description is moved under the copy's folder, and the
other paths (spec, flow, constraints, data read from the project root) are kept. Fails when a
file that the result names is missing.
"""
import argparse
import json
import os
import sys

MOVED = ("rtl/", "tb/")


def moved(value, source):
    if isinstance(value, str) and value.startswith(MOVED):
        return f"{source}/{value}"
    if isinstance(value, list):
        return [moved(item, source) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, source) for key, item in value.items()}
    return value


def named_files(design):
    bench = design.get("bench") or {}
    paths = list(design.get("files") or []) + list(design.get("verilog") or [])
    paths += list(bench.get("files") or []) + list(bench.get("data") or [])
    for key in ("spec", "model"):
        if design.get(key):
            paths.append(design[key])
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--src", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("design", help="design description to rewrite")
    parser.add_argument("out", help="rewritten description")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = moved(json.load(handle), args.src.rstrip("/"))

    missing = [path for path in named_files(design) if not os.path.isfile(path)]
    if missing:
        print(f"release_source: FAIL {args.design}: missing {' '.join(missing)}", file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"release_source: {args.out} from {args.design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
