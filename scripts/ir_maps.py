#!/usr/bin/env python3
"""Static IR drop maps per rail from the sign-off run's ir folder (NET.voltage.csv), as PNG."""

import argparse
import csv
import math
import os
import struct
import sys
import zlib


def fail(message):
    print(f"ir_maps: FAIL: {message}")
    sys.exit(2)


def read_rail(path, net, supply):
    """Drop at each supply pin as (x, y, drop in V, instance)."""
    points = []
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            columns = {"Instance", "X location", "Y location", "Voltage"}
            if reader.fieldnames is None or not columns <= {name.strip() for name in reader.fieldnames}:
                fail(f"{path}: expected the columns {sorted(columns)}, found {reader.fieldnames}")
            for number, row in enumerate(reader, 2):
                row = {key.strip(): value for key, value in row.items() if key is not None}
                try:
                    x = float(row["X location"])
                    y = float(row["Y location"])
                    voltage = float(row["Voltage"])
                except (TypeError, ValueError):
                    fail(f"{path}:{number}: cannot read {row}")
                if not all(math.isfinite(value) for value in (x, y, voltage)):
                    fail(f"{path}:{number}: value not finite")
                drop = supply - voltage if net != "VSS" else voltage
                if drop < -1e-6:
                    fail(f"{path}:{number}: {voltage} V lies beyond the rail's own {supply if net != 'VSS' else 0.0} V, "
                         f"so --supply does not match the run")
                points.append((x, y, max(drop, 0.0), row["Instance"].replace("\\", "")))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not points:
        fail(f"{path} has no rows")
    return points


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (20, 30, 140)), (0.35, (30, 170, 200)), (0.6, (60, 200, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def draw(points, scale, bin_um, pixels_per_bin, path):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    left, bottom = min(xs), min(ys)
    columns = int((max(xs) - left) / bin_um) + 1
    rows = int((max(ys) - bottom) / bin_um) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop, _ in points:
        column = int((x - left) / bin_um)
        row = rows - 1 - int((y - bottom) / bin_um)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    image = []
    for row in worst:
        line = []
        for value in row:
            pixel = (200, 200, 200) if value is None else colour(value / scale if scale > 0 else 0.0)
            line += [pixel] * pixels_per_bin
        image += [list(line) for _ in range(pixels_per_bin)]

    # scale bar on the right, low drop at the bottom
    bar_width = max(6, pixels_per_bin * 2)
    height = len(image)
    for index, line in enumerate(image):
        line += [(255, 255, 255)] * 2 + [colour(1.0 - index / max(height - 1, 1))] * bar_width
    write_png(path, image)
    return columns, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the run's ir folder, with NET.voltage.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.63, help="the VDD voltage that the drop was solved at")
    parser.add_argument("--nominal", type=float, default=0.7, help="voltage that the percentages refer to")
    parser.add_argument("--bin", type=float, default=2.0, help="map resolution, um")
    parser.add_argument("--pixels", type=int, default=4, help="pixels for each bin")
    parser.add_argument("--scale-mv", type=float, help="drop at full colour; default the worst of all rails")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if not os.path.isdir(arguments.folder):
        fail(f"missing folder {arguments.folder}")
    rails = {}
    for net in arguments.nets:
        rails[net] = read_rail(os.path.join(arguments.folder, f"{net}.voltage.csv"), net, arguments.supply)
    os.makedirs(arguments.out, exist_ok=True)
    scale = arguments.scale_mv / 1e3 if arguments.scale_mv else max(max(p[2] for p in points) for points in rails.values())

    summary = [f"rail  pins     worst drop  of {arguments.nominal:g} V  of {arguments.supply:g} V  where"]
    for net, points in rails.items():
        x, y, drop, instance = max(points, key=lambda point: point[2])
        image = os.path.join(arguments.out, f"{net}.ir.png")
        columns, rows = draw(points, scale, arguments.bin, arguments.pixels, image)
        summary.append(f"{net:4} {len(points):6d}  {drop * 1e3:8.2f} mV  {100 * drop / arguments.nominal:6.2f} %  "
                       f"{100 * drop / arguments.supply:6.2f} %  {instance} ({x:g}, {y:g})")
        summary.append(f"     map {image}: {columns} x {rows} bins of {arguments.bin:g} um, red at {scale * 1e3:.2f} mV")
    text = "\n".join(summary) + "\n"
    with open(os.path.join(arguments.out, "ir_summary.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
