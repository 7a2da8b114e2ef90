#!/usr/bin/env python3
"""Read each hand-off view once: LEF in OpenROAD, Liberty in OpenSTA, GDS in KLayout, and the pin order against the LEF."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

# ASAP7 GDS layers: metals M1 to M9 and vias V1 to V8 must be drawn, nothing on V9
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
VIAS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
ABOVE_TOP = {"V9": 95}

LEF_SCRIPT = r"""
read_lef {tech}
read_lef {lef}
set master [[ord::get_db] findMaster {top}]
if {{$master eq "NULL"}} {{
  puts "VIEW_ERROR no macro {top} in {lef}"
  exit 1
}}
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
puts "LEF_SIZE [expr {{[$master getWidth] / double($unit)}}] [expr {{[$master getHeight] / double($unit)}}]"
foreach term [$master getMTerms] {{
  foreach pin [$term getMPins] {{
    foreach box [$pin getGeometry] {{
      set layer [$box getTechLayer]
      if {{$layer eq "NULL"}} continue
      puts "LEF_PIN [$term getName] [$term getSigType] [$layer getName] [expr {{[$box xMin] / double($unit)}}] [expr {{[$box yMin] / double($unit)}}] [expr {{[$box xMax] / double($unit)}}] [expr {{[$box yMax] / double($unit)}}]"
    }}
  }}
}}
foreach box [$master getObstructions] {{
  set layer [$box getTechLayer]
  if {{$layer ne "NULL"}} {{
    puts "LEF_OBS [$layer getName]"
  }}
}}
puts "VIEW_DONE"
"""

LIB_SCRIPT = r"""
read_liberty {lib}
set cell [lindex [get_lib_cells -quiet */{top}] 0]
if {{$cell eq ""}} {{
  puts "VIEW_ERROR no cell {top} in {lib}"
  exit 1
}}
foreach port [get_lib_pins -of_objects $cell] {{
  if {{![$port is_bus] && ![$port is_pwr_gnd]}} {{
    puts "LIB_PIN [get_name $port] [get_property $port direction]"
  }}
}}
puts "VIEW_DONE"
"""

GDS_SCRIPT = r"""
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print(f"GDS_TOP {cell.name} {box.left} {box.bottom} {box.right} {box.top}")
for cell in layout.each_cell():
    print(f"GDS_CELL {cell.name}")
for info in layout.layer_infos():
    print(f"GDS_LAYER {info.layer} {info.datatype}")
print("VIEW_DONE")
"""

problems = []


def problem(message):
    problems.append(message)


def run(command, label, work):
    log_name = os.path.join(work, f"{label}.log")
    try:
        with open(log_name, "w") as log:
            completed = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        problem(f"{label}: cannot run {command[0]}: {error}")
        return []
    with open(log_name, errors="replace") as log:
        lines = log.read().splitlines()
    errors = [line for line in lines if line.startswith("VIEW_ERROR") or re.match(r"^(\[)?ERROR|^Error", line)]
    if errors or completed.returncode != 0 or "VIEW_DONE" not in lines:
        problem(f"{label}: {errors[0] if errors else f'stopped with code {completed.returncode}'} (see {log_name})")
        return []
    return lines


def tcl_file(work, name, text):
    path = os.path.join(work, name)
    with open(path, "w") as stream:
        stream.write(text)
    return path


def read_lef(arguments, work):
    script = tcl_file(work, "lef.tcl", LEF_SCRIPT.format(tech=arguments.tech_lef, lef=arguments.lef, top=arguments.top))
    lines = run([arguments.openroad, "-no_init", "-no_splash", "-exit", script], "lef", work)
    size = None
    pins = {}
    obstructions = set()
    for line in lines:
        fields = line.split()
        if fields[:1] == ["LEF_SIZE"]:
            size = (float(fields[1]), float(fields[2]))
        elif fields[:1] == ["LEF_PIN"]:
            name, use, layer = fields[1:4]
            pins.setdefault(name, {"use": use, "shapes": []})["shapes"].append((layer, *map(float, fields[4:8])))
        elif fields[:1] == ["LEF_OBS"]:
            obstructions.add(fields[1])
    if lines:
        print(f"lef: {arguments.top} {size[0]:g} x {size[1]:g} um, {len(pins)} pins, obstructions on {' '.join(sorted(obstructions))}")
    return size, pins, obstructions


def check_lef(arguments, size, pins, obstructions):
    if arguments.outline and size is not None:
        if max(abs(a - b) for a, b in zip(size, arguments.outline)) > 0.0005:
            problem(f"lef: size {size[0]:g} x {size[1]:g} um, expected {arguments.outline[0]:g} x {arguments.outline[1]:g}")
    for layer in arguments.supply_layers:
        for net in arguments.supplies:
            if net not in pins:
                problem(f"lef: no supply pin {net}")
            elif layer not in {shape[0] for shape in pins[net]["shapes"]}:
                problem(f"lef: supply pin {net} has no shape on {layer}")
    above = sorted(layer for layer in obstructions if layer in arguments.free_layers)
    if above:
        problem(f"lef: obstructions on {' '.join(above)}, which must stay free for the supply straps")


def check_libs(arguments, work, pins):
    signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for lib in arguments.lib:
        label = "lib_" + os.path.basename(lib).replace(".", "_")
        script = tcl_file(work, f"{label}.tcl", LIB_SCRIPT.format(lib=lib, top=arguments.top))
        lines = run([arguments.sta, "-no_init", "-no_splash", "-exit", script], label, work)
        if not lines:
            continue
        ports = {line.split()[1] for line in lines if line.startswith("LIB_PIN ")}
        print(f"lib: {os.path.basename(lib)}: {len(ports)} ports")
        if signal_pins and ports != signal_pins:
            missing = sorted(signal_pins - ports)[:5]
            extra = sorted(ports - signal_pins)[:5]
            problem(f"lib: {os.path.basename(lib)} ports differ from the LEF's: not in the Liberty {missing}, not in the LEF {extra}")


def read_def_outline(path):
    with open(path) as stream:
        head = stream.read(200000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", head, re.M)
    if not units or not die:
        problem(f"def: no UNITS or DIEAREA in {path}")
        return None
    return tuple(int(value) / int(units.group(1)) for value in die.groups())


def check_gds(arguments, work):
    script = tcl_file(work, "gds.py", GDS_SCRIPT)
    lines = run([arguments.python, script, arguments.gds], "gds", work)
    if not lines:
        return
    tops = [line.split()[1:] for line in lines if line.startswith("GDS_TOP ")]
    cells = {line.split()[1] for line in lines if line.startswith("GDS_CELL ")}
    layers = {tuple(map(int, line.split()[1:3])) for line in lines if line.startswith("GDS_LAYER ")}
    print(f"gds: top cells {' '.join(top[0] for top in tops)}, {len(cells)} cells, {len(layers)} layers")
    if [top[0] for top in tops] != [arguments.top]:
        problem(f"gds: top cells {[top[0] for top in tops]}, expected only {arguments.top}")
    for cell in arguments.cells:
        if cell not in cells:
            problem(f"gds: no cell {cell}")
    if arguments.def_file and tops and tops[0][0] == arguments.top:
        outline = read_def_outline(arguments.def_file)
        box = tuple(float(value) for value in tops[0][1:])
        if outline and max(abs(a - b) for a, b in zip(box, outline)) > 0.0005:
            problem(f"gds: {arguments.top} spans {box}, the DEF's die area is {outline}")
    drawn = {number for number, datatype in layers if datatype == 0}
    for name, number in {**METALS, **VIAS}.items():
        if number not in drawn:
            problem(f"gds: nothing drawn on {name} ({number}/0)")
    for name, number in ABOVE_TOP.items():
        if number in {layer for layer, _ in layers}:
            problem(f"gds: shapes on {name} ({number}), above the top metal")


def check_pin_order(arguments, pins, size):
    try:
        with open(arguments.pins) as stream:
            rows = [line.split() for line in stream if line.strip() and not line.startswith("#")]
    except OSError as error:
        problem(f"pins: cannot read {arguments.pins}: {error}")
        return
    signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    listed = set()
    for number, row in enumerate(rows, 1):
        if len(row) != 5:
            problem(f"pins: line {number} has {len(row)} fields, expected edge, order, pin, layer and position")
            continue
        edge, _, name, layer, position = row
        listed.add(name)
        if name not in pins:
            problem(f"pins: {name} is not a pin of the LEF")
            continue
        shapes = [shape for shape in pins[name]["shapes"] if shape[0] == layer]
        if not shapes:
            problem(f"pins: {name} is on {layer} in the pin order, on {pins[name]['shapes'][0][0]} in the LEF")
            continue
        _, x0, y0, x1, y1 = shapes[0]
        width, height = size
        touches = {"west": x0 <= 0.0005, "east": x1 >= width - 0.0005, "south": y0 <= 0.0005, "north": y1 >= height - 0.0005}
        if not touches.get(edge, False):
            problem(f"pins: {name} is on the {edge} edge in the pin order, but its LEF shape {x0:g} {y0:g} {x1:g} {y1:g} is not")
            continue
        centre = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        if abs(centre - float(position)) > 0.0005:
            problem(f"pins: {name} at {float(position):g} um along the {edge} edge in the pin order, at {centre:g} in the LEF")
    if listed != signal_pins:
        problem(f"pins: {len(signal_pins - listed)} LEF pins missing from the pin order, such as {sorted(signal_pins - listed)[:3]}")
    print(f"pins: {len(rows)} rows against the LEF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="mac_column")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                           "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="expected size, um")
    parser.add_argument("--supplies", nargs="*", default=["VDD", "VSS"])
    parser.add_argument("--supply-layers", nargs="*", default=[], help="layers that each supply pin must have")
    parser.add_argument("--free-layers", nargs="*", default=[], help="layers that no obstruction may use")
    parser.add_argument("--lib", nargs="*", default=[])
    parser.add_argument("--gds")
    parser.add_argument("--def", dest="def_file", help="DEF whose die area the GDS must match")
    parser.add_argument("--cells", nargs="*", default=[], help="cells that the GDS must hold")
    parser.add_argument("--pins", help="pin order to check against the LEF")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--python", default=os.environ.get("PYTHON_EXE", "python3"))
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    for path in [arguments.lef, arguments.gds, arguments.def_file, arguments.pins, *arguments.lib]:
        if path and not os.path.isfile(path):
            problem(f"missing view {path}")
    if problems:
        print("\n".join(problems))
        print(f"read_views: FAIL: {len(problems)} problem(s)")
        sys.exit(1)

    with tempfile.TemporaryDirectory(dir=arguments.work) as work:
        size, pins, obstructions = read_lef(arguments, work)
        if size is not None:
            check_lef(arguments, size, pins, obstructions)
            check_libs(arguments, work, pins)
            if arguments.pins:
                check_pin_order(arguments, pins, size)
        if arguments.gds:
            check_gds(arguments, work)
        if problems:
            for log in os.listdir(work):
                os.replace(os.path.join(work, log), os.path.join(arguments.work, log))

    if problems:
        print("\n".join(problems))
        print(f"read_views: FAIL: {len(problems)} problem(s)")
        sys.exit(1)
    print("read_views: PASS")


if __name__ == "__main__":
    main()
