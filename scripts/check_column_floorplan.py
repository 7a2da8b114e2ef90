#!/usr/bin/env python3
"""Floorplan rules of mac_column, read from a placed DEF and the tile's LEF."""
import argparse
import re
import sys
import tomllib

BUMP_PITCH = 50.0
BUMP_FIRST = 25.0
BUMP_RADIUS = 10.0
MAX_CHANNEL = 10.0
TILES = 8


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[name.replace("\\", "")] = (master, float(x) / dbu, float(y) / dbu, orient)

    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        if name and place:
            pins[name.group(1).replace("\\", "")] = (float(place.group(1)) / dbu, float(place.group(2)) / dbu,
                                                     layer.group(1) if layer else "")

    straps = {"VDD": [], "VSS": []}
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            net = re.search(r"-\s+(\S+)", entry)
            if not net or net.group(1) not in straps:
                continue
            for width, x0, y0, x1, y1 in re.findall(
                    r"M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry):
                x0, y0 = float(x0) / dbu, float(y0) / dbu
                x1 = x0 if x1 == "*" else float(x1) / dbu
                y1 = y0 if y1 == "*" else float(y1) / dbu
                straps[net.group(1)].append((float(width) / dbu, x0, y0, x1, y1))
    return die, components, pins, straps


def read_lef_pins(path, macro):
    text = open(path).read()
    body = re.search(r"MACRO %s\b(.*?)\nEND %s" % (macro, macro), text, re.S).group(1)
    size = [float(v) for v in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups()]
    pins = {}
    for name, pin in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
        rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin)
        if rect:
            layer, x0, y0, x1, y1 = rect.groups()
            pins[name] = (layer, (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("tile_lef")
    parser.add_argument("--config", help="signoff configuration whose [power] sources are checked")
    parser.add_argument("--flow-config", help="flow settings (config.mk) whose routing layers are checked")
    args = parser.parse_args()

    die, components, pins, straps = read_def(args.def_file)
    (tile_w, tile_h), tile_pins = read_lef_pins(args.tile_lef, "mac_tile")
    faults = []

    # Tiles: eight, R0, one stack, south to north by index, narrow channels
    tiles = sorted((int(re.search(r"u_tile_(\d+)$", n).group(1)), c) for n, c in components.items()
                   if c[0] == "mac_tile" and re.search(r"u_tile_(\d+)$", n))
    if len(tiles) != TILES:
        faults.append(f"{len(tiles)} tiles placed, expected {TILES}")
    for index, (master, x, y, orient) in tiles:
        if orient != "N":
            faults.append(f"u_tile_{index} is placed {orient}, not R0")
        if abs(x - tiles[0][1][1]) > 0.001:
            faults.append(f"u_tile_{index} at x {x:.3f}, out of the stack at x {tiles[0][1][1]:.3f}")
    channels = []
    for (index, below), (_, above) in zip(tiles, tiles[1:]):
        channel = above[2] - (below[2] + tile_h)
        channels.append(channel)
        if channel < 0 or channel > MAX_CHANNEL:
            faults.append(f"channel above u_tile_{index} is {channel:.3f} um, outside 0 to {MAX_CHANNEL} um")
    if channels and max(channels) - min(channels) > 0.001:
        faults.append(f"channels differ, from {min(channels):.3f} to {max(channels):.3f} um")

    # Column outline: whole 100 um in height, origin on a VDD bump point, the south band below the
    # stack deeper than the north margin above it, and strips on both sides of the tiles
    width, height = die[2] - die[0], die[3] - die[1]
    if tiles:
        south = tiles[0][1][2] - die[1]
        north = die[3] - (tiles[-1][1][2] + tile_h)
        west = tiles[0][1][1] - die[0]
        east = die[2] - (tiles[0][1][1] + tile_w)
        if south <= north:
            faults.append(f"south band {south:.3f} um is not deeper than the north margin {north:.3f} um")
        if west <= 0 or east <= 0:
            faults.append(f"strips of {west:.3f} um (west) and {east:.3f} um (east) beside the tiles")
    if abs(height / 100.0 - round(height / 100.0)) > 1e-6:
        faults.append(f"column height {height:.3f} um is no whole number of 100 um")
    if die[0] != 0.0 or die[1] != 0.0:
        faults.append(f"die origin at ({die[0]}, {die[1]}), not (0, 0)")

    # Bumps: each one overlapping the die covers an M9 strap of its own rail
    i = 0
    while BUMP_FIRST + BUMP_PITCH * i - BUMP_RADIUS < width:
        j = 0
        while BUMP_FIRST + BUMP_PITCH * j - BUMP_RADIUS < height:
            bx, by = BUMP_FIRST + BUMP_PITCH * i, BUMP_FIRST + BUMP_PITCH * j
            rail = "VDD" if (i + j) % 2 == 0 else "VSS"
            covered = [s for s in straps[rail] if s[1] == s[3] and abs(s[1] - bx) < BUMP_RADIUS
                       and min(s[2], s[4]) < by and max(s[2], s[4]) > by]
            if len(covered) < 1:
                faults.append(f"bump ({bx:.0f}, {by:.0f}) of {rail} covers no {rail} M9 strap")
            j += 1
        i += 1

    # Pin sides and the cascade lined up with the end tiles' chain pins
    sides = {"west": lambda x, y: abs(x - die[0]) < 0.5, "east": lambda x, y: abs(x - die[2]) < 0.5,
             "south": lambda x, y: abs(y - die[1]) < 0.5, "north": lambda x, y: abs(y - die[3]) < 0.5}
    for name, (x, y, layer) in pins.items():
        if name.startswith("op_"):
            side = "west"
        elif name.startswith("res_"):
            side = "east"
        elif name.startswith("casc_out"):
            side = "north"
        else:
            side = "south"
        if not sides[side](x, y):
            faults.append(f"port {name} at ({x:.3f}, {y:.3f}) is not on the {side} edge")
    # Operand and result ports in front of the block that they belong to (block k is the south
    # half of tile k / 2 when k is even)
    bits_per_block = {"op_data": 96, "op_ctrl": 8, "res_data": 74}
    stack = dict(tiles)
    for name, (x, y, layer) in pins.items():
        found = re.match(r"(op_data|op_ctrl|res_data)\[(\d+)\]$", name)
        if not found or int(found.group(2)) // bits_per_block[found.group(1)] // 2 not in stack:
            continue
        block = int(found.group(2)) // bits_per_block[found.group(1)]
        y0 = stack[block // 2][2] + (block % 2) * tile_h / 2
        if not y0 - 0.5 <= y <= y0 + tile_h / 2 + 0.5:
            faults.append(f"port {name} at y {y:.3f} is not in front of block {block} ({y0:.3f} to {y0 + tile_h / 2:.3f})")

    for port, tile_index in (("casc_in", 0), ("casc_out", TILES - 1)):
        if not tiles:
            break
        tile = dict(tiles).get(tile_index)
        if tile is None:
            continue
        for name, (x, y, layer) in pins.items():
            if not name.startswith(port + "["):
                continue
            expected = tile[1] + tile_pins[name][1]
            if abs(x - expected) > 0.05:
                faults.append(f"port {name} at x {x:.3f} is not in line with u_tile_{tile_index}/{name} at x {expected:.3f}")

    # Supply sources: every point lies on an M9 strap of its rail, inside a bump of that rail, and
    # every bump that overlaps the die has points
    if args.config:
        sources = tomllib.load(open(args.config, "rb")).get("power", {}).get("sources", {})
        fed = set()
        for rail in ("VDD", "VSS"):
            for layer, x, y in sources.get(rail, []):
                on_strap = any(layer == "M9" and abs(x - s[1]) <= s[0] / 2 and min(s[2], s[4]) <= y <= max(s[2], s[4])
                               for s in straps[rail] if s[1] == s[3])
                i, j = round((x - BUMP_FIRST) / BUMP_PITCH), round((y - BUMP_FIRST) / BUMP_PITCH)
                bx, by = BUMP_FIRST + BUMP_PITCH * i, BUMP_FIRST + BUMP_PITCH * j
                in_bump = (x - bx) ** 2 + (y - by) ** 2 <= BUMP_RADIUS ** 2 and ((i + j) % 2 == 0) == (rail == "VDD")
                if not on_strap:
                    faults.append(f"{rail} source ({x}, {y}) lies on no {rail} M9 strap")
                if not in_bump:
                    faults.append(f"{rail} source ({x}, {y}) lies in no {rail} bump")
                fed.add((i, j))
        for i in range(int((width + BUMP_RADIUS - BUMP_FIRST) // BUMP_PITCH) + 1):
            for j in range(int((height + BUMP_RADIUS - BUMP_FIRST) // BUMP_PITCH) + 1):
                if (i, j) not in fed:
                    faults.append(f"bump ({BUMP_FIRST + BUMP_PITCH * i:.0f}, {BUMP_FIRST + BUMP_PITCH * j:.0f}) has no source")

    # Routing layers: the top's signals stay on M7 and below, M8 and M9 carry power only
    if args.flow_config:
        settings = dict(re.findall(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", open(args.flow_config).read(), re.M))
        if settings.get("MAX_ROUTING_LAYER") != "M7":
            faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M7")
    text = open(args.def_file).read()
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if nets:
        for layer in sorted(set(re.findall(r"\b(M8|M9)\b", nets.group(1)))):
            faults.append(f"a signal net is routed on {layer}")

    for fault in faults[:40]:
        print("FAIL", fault)
    if len(faults) > 40:
        print(f"FAIL ... {len(faults) - 40} more")
    if tiles and channels:
        print(f"column floorplan: channels {min(channels):.3f} um, south band {south:.3f} um, north margin {north:.3f} um, "
              f"west strip {west:.3f} um, east strip {east:.3f} um")
    print(f"column floorplan: {len(tiles)} tiles, die {width:.3f} x {height:.3f} um, {len(pins)} ports, "
          f"{len(straps['VDD'])} + {len(straps['VSS'])} M9 straps: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
