#!/usr/bin/env python3
"""Spare-cell pools of one level, read from its placed or sign-off DEF: count, area, reach, scan chains and power."""

import argparse
import collections
import os
import re
import sys

# The distance sums need no BLAS, whose thread pool would otherwise take every core of the machine
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy  # noqa: E402

# Pool contents as instance stems (master less "_ASAP7_75t_")
POOL = ["NAND2x1_R", "NOR2x1_R", "AOI21x1_R", "OAI21x1_R", "AOI22x1_R", "OAI22x1_R", "AO22x1_R",
        "XOR2x1_R", "XNOR2x1_R", "INVx2_R", "INVx4_R", "BUFx2_R", "BUFx4_R", "SDFHx1_R",
        "NAND2x1_L", "NOR2x1_L", "INVx2_L", "TIEHIx1_R", "TIELOx1_R"]
TIED_HIGH = ("NOR2", "OAI21", "OAI22")
SPARE = re.compile(r"^spare_(\d\d)_(\S+)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")


class InputError(Exception):
    pass


def stem(master):
    return master.replace("_ASAP7_75t_", "_")


def master_of(stem_name):
    base, flavour = stem_name.rsplit("_", 1)
    return f"{base}_ASAP7_75t_{flavour}"


def kind(stem_name):
    if stem_name.startswith("SDFH"):
        return "scan flop"
    if TIE.match(stem_name):
        return "tie cell"
    return "combinational"


def plain(name):
    return name.replace("\\", "")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# LEF: sizes, classes and pin directions
def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            with open(path) as stream:
                lines = stream.readlines()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        macro = pin = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"size": None, "class": "", "pins": {}}
                macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words == ["END", name]:
                if macro["size"] is None:
                    raise InputError(f"{path}:{number}: {name} has no SIZE")
                macro = pin = None
            elif pin is None and words[0] == "CLASS":
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif pin is None and words[0] == "SIZE":
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: cannot read SIZE of {name}")
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                macro["pins"][pin] = "INOUT"
            elif pin and words[0] == "DIRECTION":
                macro["pins"][pin] = words[1]
            elif pin and words == ["END", pin]:
                pin = None
    if not macros:
        raise InputError(f"no MACRO in {', '.join(paths)}")
    return macros


# DEF: components, ports and net connections; wiring is skipped
class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.uses = {}
        counts = {}
        try:
            stream = open(path)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        with stream:
            section = net = None
            statement = []
            inside = connecting = False
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    try:
                        if words[0] == "DESIGN" and len(words) >= 2:
                            self.design = words[1]
                        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                            self.dbu = float(words[3])
                        elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                            section = words[0]
                            counts[section] = (int(words[1]), number)
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: cannot read {words[0]}")
                    continue
                if words == ["END", section]:
                    section = None
                    continue
                # A net's connections come before its first "+"; its wiring is skipped
                if section == "NETS":
                    if words[0] == "-":
                        if inside or len(words) < 2:
                            raise InputError(f"{path}:{number}: cannot read a net here")
                        net = words[1]
                        if net in self.nets:
                            raise InputError(f"{path}:{number}: net {plain(net)} appears twice")
                        self.nets[net] = []
                        words = words[2:]
                        inside = connecting = True
                    elif not inside:
                        raise InputError(f"{path}:{number}: cannot read NETS here")
                    if connecting:
                        for token in words:
                            if token in ("+", ";"):
                                connecting = False
                                break
                            statement.append(token)
                        if not connecting:
                            self._connections(net, statement, number)
                            statement = []
                    if "+ USE" in line:
                        self.uses[net] = re.search(r"\+ USE (\w+)", line).group(1)
                    if line.rstrip().endswith(";"):
                        inside = False
                    continue
                statement.extend(words)
                if words[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    self._component(statement, number)
                else:
                    self._port(statement, number)
                statement = []
            if section is not None:
                raise InputError(f"{path}: section {section} has no END")
        if self.design is None or self.dbu is None:
            raise InputError(f"{path}: no DESIGN or UNITS line")
        found = {"COMPONENTS": self.components, "PINS": self.ports, "NETS": self.nets}
        for section in found:
            if section not in counts:
                raise InputError(f"{path}: no {section} section")
            expected, number = counts[section]
            if len(found[section]) != expected:
                raise InputError(f"{path}:{number}: {section} says {expected}, read {len(found[section])}")
        self._index()

    def _component(self, words, number):
        if len(words) < 3 or words[0] != "-":
            raise InputError(f"{self.path}:{number}: cannot read component")
        name, master = words[1], words[2]
        status = x = y = orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[index - 1] == "+":
                try:
                    status, x, y, orient = word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
                except (IndexError, ValueError):
                    raise InputError(f"{self.path}:{number}: cannot read the placement of {plain(name)}")
        self.components[name] = (master, status, x, y, orient)

    def _port(self, words, number):
        if len(words) < 2 or words[0] != "-":
            raise InputError(f"{self.path}:{number}: cannot read pin")
        net = direction = None
        for index, word in enumerate(words[:-1]):
            if word == "NET":
                net = words[index + 1]
            elif word == "DIRECTION":
                direction = words[index + 1]
        self.ports[words[1]] = (net or words[1], direction)

    def _connections(self, net, tokens, number):
        if len(tokens) % 4:
            raise InputError(f"{self.path}:{number}: cannot read the connections of net {plain(net)}")
        for index in range(0, len(tokens), 4):
            group = tokens[index:index + 4]
            if group[0] != "(" or group[3] != ")":
                raise InputError(f"{self.path}:{number}: cannot read the connections of net {plain(net)}")
            self.nets[net].append((group[1], group[2]))

    def _index(self):
        self.pins = collections.defaultdict(dict)
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance != "PIN":
                    self.pins[instance][pin] = net


class Level:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        missing = sorted({master for master, *_ in layout.components.values() if master not in macros})
        if missing:
            raise InputError(f"no LEF for {len(missing)} masters of {layout.path}, such as {missing[0]}")
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    port = layout.ports.get(pin)
                    if port is None:
                        raise InputError(f"{layout.path}: net {plain(net)} names the undeclared port {pin}")
                    (self.drivers if port[1] == "INPUT" else self.loads)[net].append(("PIN", pin))
                    continue
                component = layout.components.get(instance)
                if component is None:
                    raise InputError(f"{layout.path}: net {plain(net)} names the undeclared cell {plain(instance)}")
                direction = macros[component[0]]["pins"].get(pin)
                if direction is None:
                    raise InputError(f"{layout.path}: net {plain(net)} names pin {pin}, "
                                     f"which {component[0]} does not have")
                (self.drivers if direction == "OUTPUT" else self.loads)[net].append((instance, pin))

    def master(self, instance):
        return self.layout.components[instance][0]

    def inputs(self, instance):
        pins = self.macros[self.master(instance)]["pins"]
        return [pin for pin, direction in pins.items() if direction == "INPUT"]

    def outputs(self, instance):
        pins = self.macros[self.master(instance)]["pins"]
        return [pin for pin, direction in pins.items() if direction == "OUTPUT"]

    def is_block(self, instance):
        return self.macros[self.master(instance)]["class"].startswith("BLOCK")

    def is_buffer(self, instance):
        return (not self.is_block(instance) and bool(BUFFER.match(self.master(instance)))
                and len(self.inputs(instance)) == 1 and len(self.outputs(instance)) == 1)

    def net_of(self, instance, pin):
        return self.layout.pins[instance].get(pin)

    def centre(self, instance):
        master, status, x, y, orient = self.layout.components[instance]
        if status is None:
            raise InputError(f"{self.layout.path}: {plain(instance)} is not placed")
        width, height = self.macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.layout.dbu + width / 2, y / self.layout.dbu + height / 2

    def box(self, instance):
        x, y = self.centre(instance)
        width, height = self.macros[self.master(instance)]["size"]
        if self.layout.components[instance][4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x - width / 2, y - height / 2, x + width / 2, y + height / 2

    # Scan chains
    def forward(self, net):
        """Scan inputs, tile scan pins and scan outputs that a net reaches through buffers and inverters."""
        found, waiting, seen = [], [net], set()
        while waiting:
            current = waiting.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                elif self.is_block(instance):
                    if pin.startswith("scan_in"):
                        found.append(("block", instance, pin))
                elif pin == "SI":
                    found.append(("flop", instance))
                elif self.is_buffer(instance):
                    waiting.append(self.net_of(instance, self.outputs(instance)[0]))
        return found

    def chains(self):
        chains = []
        starts = sorted((port for port, (_, direction) in self.layout.ports.items()
                         if port.startswith("scan_in") and direction == "INPUT"), key=natural)
        for port in starts:
            flops, blocks, seen = [], [], set()
            net, end, fault = self.layout.ports[port][0], None, None
            while True:
                last = plain(flops[-1]) if flops else port
                found = self.forward(net)
                steps = [item for item in found if item[0] != "port"]
                if len(steps) > 1:
                    names = [plain(item[1]) + (f"/{item[2]}" if item[0] == "block" else "") for item in steps[:3]]
                    fault = f"forks after {len(flops)} flops, behind {last}, into {', '.join(names)}"
                    break
                if not steps:
                    ports = [item[1] for item in found]
                    if len(ports) == 1:
                        end = ports[0]
                    else:
                        fault = (f"ends after {len(flops)} flops, at {last}, "
                                 + ("without a scan_out port" if not ports else f"on {len(ports)} scan_out ports"))
                    break
                step = steps[0]
                if step[1:] in seen:
                    fault = f"loops back to {plain(step[1])} after {len(flops)} flops"
                    break
                seen.add(step[1:])
                if step[0] == "flop":
                    flops.append(step[1])
                    outputs = [self.net_of(step[1], pin) for pin in ("QN", "Q") if self.net_of(step[1], pin)]
                    if not outputs:
                        fault = f"stops after {len(flops)} flops, at {plain(step[1])}, whose output is open"
                        break
                    net = outputs[0]
                else:
                    blocks.append(step[1])
                    exit_pin = step[2].replace("scan_in", "scan_out", 1)
                    net = self.net_of(step[1], exit_pin)
                    if net is None:
                        fault = f"stops after {len(flops)} flops, in {plain(step[1])}, whose {exit_pin} is open"
                        break
            if fault:
                fault = f"the chain from {port} {fault}"
            chains.append({"start": port, "end": end, "flops": flops, "blocks": blocks, "fault": fault})
        return chains

    def scan_enable_nets(self):
        """Nets that carry scan_en in its own polarity, from the port through buffers and inverter pairs."""
        port = self.layout.ports.get("scan_en")
        if port is None:
            return None
        parity, waiting = {port[0]: 0}, [port[0]]
        while waiting:
            net = waiting.pop()
            for instance, pin in self.loads.get(net, []):
                if instance == "PIN" or not self.is_buffer(instance):
                    continue
                output = self.net_of(instance, self.outputs(instance)[0])
                if output is not None and output not in parity:
                    parity[output] = parity[net] ^ bool(INVERTER.match(self.master(instance)))
                    waiting.append(output)
        return {net for net, odd in parity.items() if not odd}

    def is_clock(self, net):
        """A net marked as a clock, or one that clocks a register or clock gate other than a spare.

        Nets are marked only once the clock tree is built, so a placed layout is judged by its loads."""
        if self.layout.uses.get(net) == "CLOCK":
            return True
        return any(pin == "CLK" and instance != "PIN" and not instance.startswith("spare_")
                   for instance, pin in self.loads.get(net, []))

    def clock_fault(self, net):
        """Why a flop's clock net is not a clock net, or None."""
        if net is None:
            return "open"
        drivers = self.drivers.get(net, [])
        if not drivers:
            return f"open (net {plain(net)} has no driver)"
        if len(drivers) > 1:
            return f"on net {plain(net)} with {len(drivers)} drivers"
        instance, pin = drivers[0]
        if instance == "PIN":
            return None if self.is_clock(net) else f"on port {pin}, which is not a clock"
        master = self.master(instance)
        if TIE.match(master):
            return f"tied (net {plain(net)} from {plain(instance)})"
        if not (self.is_buffer(instance) or CLOCK_GATE.match(master)):
            return f"on net {plain(net)} from {plain(instance)} ({master}), not a clock buffer or gate"
        start, seen = net, set()
        while net not in seen:
            seen.add(net)
            if self.is_clock(net):
                return None
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1 or drivers[0][0] == "PIN":
                break
            instance = drivers[0][0]
            if CLOCK_GATE.match(self.master(instance)):
                net = self.net_of(instance, "CLK")
            elif self.is_buffer(instance):
                net = self.net_of(instance, self.inputs(instance)[0])
            else:
                break
        drivers = self.drivers.get(net, [])
        origin = (f"port {drivers[0][1]}" if drivers and drivers[0][0] == "PIN"
                  else f"{plain(drivers[0][0])}" if drivers else f"the undriven net {plain(net)}")
        return f"on net {plain(start)}, which leads back through buffers to {origin}, not to a clock"


# Power table of the sign-off run
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != POWER_COLUMNS:
        raise InputError(f"{path}:1: expected the columns {' '.join(POWER_COLUMNS)}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(POWER_COLUMNS):
            raise InputError(f"{path}:{number}: cannot read, {len(fields)} fields")
        try:
            power[fields[0]] = (fields[1], [float(value) for value in fields[2:]])
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read a power figure")
    return power


def nearest(points, targets):
    """Manhattan distance from each point to its nearest target, and that target's index."""
    distance = numpy.empty(len(points))
    which = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), 4096):
        block = points[start:start + 4096]
        matrix = (numpy.abs(block[:, None, 0] - targets[None, :, 0])
                  + numpy.abs(block[:, None, 1] - targets[None, :, 1]))
        which[start:start + len(block)] = matrix.argmin(axis=1)
        distance[start:start + len(block)] = matrix.min(axis=1)
    return distance, which


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="sign-off DEF of the level")
    parser.add_argument("--lef", required=True, nargs="+", help="cell and block LEFs")
    parser.add_argument("--level", help="design name of the level (default: the DEF's)")
    parser.add_argument("--reach", type=float, help="fail when a cell is farther than this from a spare type (um)")
    parser.add_argument("--pools", type=int, default=1, help="fail below this many pools")
    parser.add_argument("--power", help="per-instance power table of the sign-off run (TSV)")
    parser.add_argument("--out", help="write the summary to this TSV")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except InputError as error:
        print(f"spare_cells: FAIL: {error}")
        sys.exit(2)


def run(arguments):
    macros = read_lefs(arguments.lef)
    layout = Layout(arguments.def_file)
    level = Level(layout, macros)
    power = read_power(arguments.power) if arguments.power else None
    name = arguments.level or layout.design
    faults = []
    if layout.design != name:
        faults.append(f"{arguments.def_file} holds {layout.design}, not {name}")
    print(f"spare_cells: {name} from {arguments.def_file}")

    # Pools by name, each spare checked against its master
    pools = collections.defaultdict(dict)
    spares, pool_of = {}, {}
    for instance, (master, status, *_) in layout.components.items():
        if not instance.startswith("spare_"):
            continue
        found = SPARE.match(instance)
        if not found:
            faults.append(f"{plain(instance)} does not follow spare_NN_STEM")
            continue
        number, own = found.groups()
        if stem(master) != own:
            faults.append(f"{instance} is a {master}")
        if stem(master) not in POOL:
            faults.append(f"{instance} ({master}) is not a pool type")
            continue
        if stem(master) in pools[number]:
            faults.append(f"pool {number} holds two {stem(master)}")
        pools[number].setdefault(stem(master), instance)
        spares[instance] = stem(master)
        pool_of[instance] = number
        if status != "FIXED":
            faults.append(f"{instance} is {status or 'not placed'}, not FIXED")
    for number in sorted(pools):
        missing = [item for item in POOL if item not in pools[number]]
        if missing:
            faults.append(f"pool {number} lacks {' '.join(missing)}")
    if not pools:
        faults.append(f"{name} holds no spare pools (spare_NN_STEM), {arguments.pools} needed")
    elif len(pools) < arguments.pools:
        faults.append(f"{name} holds {len(pools)} spare pools, fewer than {arguments.pools}")

    # Ties and open pins
    in_use = []
    for number, pool in sorted(pools.items()):
        for tie, cell in ((f"spare_{number}_tie_hi", "TIEHIx1_R"), (f"spare_{number}_tie_lo", "TIELOx1_R")):
            if cell not in pool or tie not in layout.nets:
                continue
            drivers = level.drivers.get(tie, [])
            if [driver[0] for driver in drivers] != [pool[cell]]:
                names = ", ".join(plain(driver[0]) for driver in drivers) or "nothing"
                faults.append(f"{tie} is driven by {names}, not by {pool[cell]}")
        for instance in sorted(instance for instance in spares if pool_of[instance] == number):
            item = spares[instance]
            if kind(item) == "tie cell":
                continue
            free = True
            for pin in level.inputs(instance):
                net = level.net_of(instance, pin)
                if kind(item) == "scan flop" and pin != "D":
                    continue
                if net is None:
                    faults.append(f"input {pin} of {instance} is open")
                    free = False
                elif net != f"spare_{number}_tie_{'hi' if item.startswith(TIED_HIGH) else 'lo'}":
                    free = False
            if kind(item) == "combinational":
                output = level.net_of(instance, level.outputs(instance)[0])
                if output is not None and len(layout.nets[output]) > 1:
                    free = False
            if not free:
                in_use.append(instance)

    # Count and area by master
    print(f"pools: {len(pools)}" + (f" ({min(pools)} to {max(pools)})" if pools else ""))
    counts = collections.Counter(spares.values())
    area = {}
    for item in counts:
        width, height = macros[master_of(item)]["size"]
        area[item] = counts[item] * width * height

    # Spares' own power
    spare_power = {}
    if power is not None:
        absent = []
        for instance in sorted(spares, key=natural):
            row = power.get(instance)
            if row is None:
                absent.append(instance)
            elif row[0] != level.master(instance):
                faults.append(f"{instance} is a {row[0]} in {arguments.power}")
            else:
                spare_power[instance] = row[1]
        if absent:
            faults.append(f"{len(absent)} spares are not in {arguments.power}, such as {absent[0]}")
    power_by = collections.defaultdict(lambda: [0.0, 0.0])
    for instance, figures in spare_power.items():
        for key in (spares[instance], kind(spares[instance]), "total"):
            power_by[key][0] += figures[3]
            power_by[key][1] += figures[2]

    # Reach from every other standard cell
    cells = [instance for instance in layout.components
             if instance not in spares and not PHYSICAL.match(level.master(instance)) and not level.is_block(instance)
             and not instance.startswith("spare_")]
    reach = {}
    worst = None
    if spares and cells:
        points = numpy.array([level.centre(instance) for instance in cells])
        for item in POOL:
            targets = [instance for instance, own in spares.items() if own == item]
            if not targets:
                continue
            distance, which = nearest(points, numpy.array([level.centre(instance) for instance in targets]))
            index = int(distance.argmax())
            reach[item] = (float(distance[index]), cells[index], targets[which[index]])
            if worst is None or reach[item][0] > worst[0]:
                worst = (*reach[item], item)

    def power_text(key):
        if power is None:
            return f"{'-':>9} {'-':>11}"
        return f"{power_by[key][0] * 1e3:9.4f} {power_by[key][1] * 1e3:11.5f}"

    print(f"{'master':12} {'kind':14} {'cells':>6} {'area um2':>9} {'power mW':>9} {'leakage mW':>11} {'reach um':>9}")
    for item in POOL:
        if counts[item]:
            distance = f"{reach[item][0]:9.2f}" if item in reach else f"{'-':>9}"
            print(f"{item:12} {kind(item):14} {counts[item]:6d} {area[item]:9.3f} {power_text(item)} {distance}")
    for label in ("scan flop", "combinational", "tie cell"):
        members = [item for item in counts if kind(item) == label]
        print(f"{label:27} {sum(counts[item] for item in members):6d} "
              f"{sum(area[item] for item in members):9.3f} {power_text(label)}")
    total_area = sum(area.values())
    print(f"{'total':27} {len(spares):6d} {total_area:9.3f} {power_text('total')}")

    if pools:
        print()
        print(f"{'pool':5} {'cells':>5} {'x0 um':>8} {'y0 um':>8} {'x1 um':>8} {'y1 um':>8}")
    for number, pool in sorted(pools.items()):
        members = [instance for instance in spares if pool_of[instance] == number]
        boxes = [level.box(instance) for instance in members if layout.components[instance][1]]
        if boxes:
            print(f"{number:5} {len(members):5d} {min(b[0] for b in boxes):8.2f} {min(b[1] for b in boxes):8.2f} "
                  f"{max(b[2] for b in boxes):8.2f} {max(b[3] for b in boxes):8.2f}")

    if worst:
        print()
        print(f"reach: {worst[0]:.2f} um over {len(cells)} cells, from {plain(worst[1])} "
              f"({level.master(worst[1])}) to {plain(worst[2])}, the nearest {worst[3]}")
        if arguments.reach is not None:
            far = [item for item in POOL if item in reach and reach[item][0] > arguments.reach]
            for item in far:
                faults.append(f"reach of {item} is {reach[item][0]:.2f} um, from {plain(reach[item][1])}, "
                              f"above {arguments.reach:g} um")
    if spares and len(reach) < len(POOL):
        faults.append(f"no spare of {' '.join(item for item in POOL if item not in reach)}")
    if in_use:
        print(f"spares connected beyond their ties: {len(in_use)}, such as {', '.join(in_use[:5])}")
    used = collections.Counter(spares[instance] for instance in in_use)
    print("in use and free by master: " + ", ".join(
        f"{item} {used[item]}/{counts[item] - used[item]}" for item in sorted(counts, key=natural)
        if kind(item) != "tie cell"))
    tie_loads = []
    for number in sorted(pools):
        for tie in (f"spare_{number}_tie_hi", f"spare_{number}_tie_lo"):
            others = [connection for connection in layout.nets.get(tie, [])
                      if not str(connection[0]).startswith("spare_")] if tie in layout.nets else []
            if others:
                tie_loads.append(f"{tie} {len(others)}")
    if tie_loads:
        print(f"pool ties on other cells' pins: {', '.join(tie_loads)}")

    # Spare flops on the scan chains, scan enable and clock
    flops = sorted(instance for instance, item in spares.items() if kind(item) == "scan flop")
    chains = level.chains()
    on_chain = {}
    for chain in chains:
        for flop in chain["flops"]:
            on_chain[flop] = chain
        if chain["fault"]:
            faults.append(chain["fault"])
    complete = [chain for chain in chains if not chain["fault"]]
    print(f"scan chains: {len(complete)} of {len(chains)} from scan_in to scan_out, "
          f"{sum(len(chain['flops']) for chain in complete)} flops, "
          f"{sum(len(chain['blocks']) for chain in complete)} passes through blocks; "
          f"spare flops on them: {sum(1 for flop in flops if flop in on_chain and not on_chain[flop]['fault'])} "
          f"of {len(flops)}")
    if flops and not chains:
        faults.append(f"{name} has no scan_in port")
    enable = level.scan_enable_nets()
    if flops and enable is None:
        faults.append(f"{name} has no scan_en port")
    for flop in flops:
        if flop not in on_chain:
            faults.append(f"spare flop {flop} is on no scan chain")
        se = level.net_of(flop, "SE")
        if enable is not None and se not in enable:
            faults.append(f"SE of {flop} is on {plain(se) if se else 'no net'}, not on scan_en")
        clock = level.clock_fault(level.net_of(flop, "CLK"))
        if clock:
            faults.append(f"CLK of {flop} is {clock}")

    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write("level\tpools\tmaster\tkind\tcells\tarea_um2\tpower_mw\tleakage_mw\treach_um\treach_from\n")

            def row(key, label, cells_count, cells_area, distance, origin):
                figures = power_by[key] if power is not None and key in power_by else None
                stream.write(f"{name}\t{len(pools)}\t{key}\t{label}\t{cells_count}\t{cells_area:.3f}\t"
                             f"{f'{figures[0] * 1e3:.4f}' if figures else '-'}\t"
                             f"{f'{figures[1] * 1e3:.5f}' if figures else '-'}\t{distance}\t{origin}\n")
            for item in POOL:
                if counts[item]:
                    distance = f"{reach[item][0]:.2f}" if item in reach else "-"
                    row(item, kind(item), counts[item], area[item], distance,
                        plain(reach[item][1]) if item in reach else "-")
            row("total", "all", len(spares), total_area, f"{worst[0]:.2f}" if worst else "-",
                f"{plain(worst[1])} to {worst[3]}" if worst else "-")

    for fault in faults:
        print(f"spare_cells: FAIL: {fault}")
    summary = (f"{len(pools)} pools, {len(spares)} cells, {total_area:.2f} um2"
               + (f", reach {worst[0]:.2f} um" if worst else "")
               + (f", {power_by['total'][0] * 1e3:.4f} mW" if power is not None else ""))
    if faults:
        print(f"spare_cells: {name} FAIL ({len(faults)} faults): {summary}")
        sys.exit(1)
    print(f"spare_cells: {name} PASS: {summary}")


if __name__ == "__main__":
    main()
