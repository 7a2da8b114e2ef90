#!/usr/bin/env python3
"""A register's D cone out of a routed netlist, resynthesized on the spare types, as a metal-only ECO patch."""

import argparse
import collections
import glob
import gzip
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader  # noqa: E402

# Combinational spare types, the only masters that a resynthesized cone may use
POOL_MASTERS = [f"{base}_ASAP7_75t_R" for base in (
    "NAND2x1", "NOR2x1", "AOI21x1", "OAI21x1", "AOI22x1", "OAI22x1", "AO22x1", "XOR2x1", "XNOR2x1",
    "INVx2", "INVx4", "BUFx2", "BUFx4")] + [f"{base}_ASAP7_75t_L" for base in ("NAND2x1", "NOR2x1", "INVx2")]

LIBERTY_KINDS = ("SIMPLE", "INVBUF", "AO", "OA", "SEQ")
VERILOG_KEYWORDS = {"input", "output", "wire", "assign", "module", "endmodule", "reg", "logic", "begin", "end"}


class ConeError(Exception):
    pass


def default_liberty():
    root = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    paths = []
    for flavor in ("RVT", "LVT"):
        for kind in LIBERTY_KINDS:
            paths += sorted(glob.glob(f"{root}/platforms/asap7/lib/NLDM/asap7sc7p5t_{kind}_{flavor}_SS_*.lib*"))
    return paths


def shown(path):
    """A path as the project reads it: relative below the current folder, else as given."""
    absolute = os.path.abspath(path)
    here = os.getcwd() + os.sep
    return absolute[len(here):] if absolute.startswith(here) else path


# Liberty: pin directions, functions and clock pins, and what makes a cell sequential
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = None

    def outputs(self):
        return [pin for pin, data in self.pins.items() if data.get("direction") == "output"]

    def inputs(self):
        return [pin for pin, data in self.pins.items() if data.get("direction") == "input"]


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            stream = opener(path, "rt")
            lines = stream.readlines()
            stream.close()
        except OSError as error:
            raise ConeError(f"cannot read {path}: {error}")
        stack = []
        cell = None
        pin = None
        for line in lines:
            if "{" in line:
                match = GROUP.match(line)
                kind, name = (match.group(1), match.group(2)) if match else ("", "")
                if kind == "cell" and len(stack) == 1:
                    cell = cells.setdefault(name, Cell(name))
                elif cell and len(stack) == 2 and kind == "pin":
                    pin = cell.pins.setdefault(name, {})
                elif cell and len(stack) == 2 and kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                    cell.sequential = kind
                stack.append(kind)
                stack += ["brace"] * (line.count("{") - 1)
                stack = stack[:max(0, len(stack) - line.count("}"))]
                continue
            if "}" in line:
                stack = stack[:max(0, len(stack) - line.count("}"))]
                if len(stack) < 3:
                    pin = None
                if len(stack) < 2:
                    cell = None
                continue
            if ":" not in line:
                continue
            if pin is not None and len(stack) == 3:
                match = ATTRIBUTE.match(line)
                if match and match.group(1) in ("direction", "function", "clock"):
                    pin[match.group(1)] = match.group(2)
            elif cell and len(stack) == 2:
                match = ATTRIBUTE.match(line)
                if match and match.group(1) == "clock_gating_integrated_cell":
                    cell.sequential = "clock gate"
        if stack:
            raise ConeError(f"{path}: {len(stack)} groups left open at the end")
    return cells


# Liberty function to a Verilog expression
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!'*&+|^()]))")


def function_tokens(text):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ConeError(f"cannot read Liberty function {text!r}")
        position = match.end()
        if match.group(1):
            items.append(("name", match.group(1)))
        elif match.group(2):
            items.append(("constant", match.group(2)))
        elif match.group(3):
            items.append(("symbol", match.group(3)))
    return items


def to_verilog(text, operand):
    """Function text with each pin name replaced by operand(pin), fully bracketed."""
    items = function_tokens(text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else ("end", "")

    def take():
        item = peek()
        position[0] += 1
        return item

    def primary():
        kind, value = take()
        if kind == "name":
            result = operand(value)
        elif kind == "constant":
            result = f"1'b{value}"
        elif value == "!":
            return f"(~{primary()})"
        elif value == "(":
            result = alternatives()
            if take()[1] != ")":
                raise ConeError(f"unbalanced Liberty function {text!r}")
            if not result.startswith("("):
                result = f"({result})"
        else:
            raise ConeError(f"cannot read Liberty function {text!r}")
        while peek() == ("symbol", "'"):
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == ("symbol", "^"):
            take()
            result = f"({result} ^ {primary()})"
        return result

    def product():
        result = exclusive()
        while peek()[1] in ("*", "&") or peek()[0] in ("name", "constant") or peek()[1] in ("!", "("):
            if peek()[1] in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def alternatives():
        result = product()
        while peek()[1] in ("+", "|"):
            take()
            result = f"({result} | {product()})"
        return result

    result = alternatives()
    if peek()[0] != "end":
        raise ConeError(f"cannot read Liberty function {text!r}")
    return result


def verilog_name(net, taken):
    """A plain Verilog identifier for a release net, unique among those taken."""
    base = re.sub(r"[^A-Za-z0-9_]+", "_", net.replace("\\", "")) or "n"
    if base[0].isdigit() or base in VERILOG_KEYWORDS:
        base = "n_" + base
    name = base
    count = 1
    while name in taken:
        count += 1
        name = f"{base}_{count}"
    taken.add(name)
    return name


# Release netlist, flat, with drivers and loads from the Liberty
class Release:
    def __init__(self, netlist, cells, top=None):
        modules = netlist_reader.read([netlist])
        if top is None:
            used = {cell for module in modules.values() for cell, _, _ in module.instances}
            tops = [name for name, module in modules.items() if module.instances and name not in used]
            if len(tops) != 1:
                raise ConeError(f"{netlist}: give --top, the candidates are {', '.join(sorted(tops)) or 'none'}")
            top = tops[0]
        self.top = modules[top]
        self.flat = netlist_reader.Flat(modules, top)
        self.cells = cells
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.macro_pins = collections.defaultdict(list)
        for master, name, connections in self.flat.cells:
            self.instances[name] = (master, connections)
            cell = cells.get(master)
            for pin, net in connections.items():
                net = self.flat.find(net)
                if cell is None:
                    self.macro_pins[net].append((f"{name}/{pin}", master))
                    continue
                direction = cell.pins.get(pin, {}).get("direction")
                if direction == "output":
                    if net in self.drivers:
                        raise ConeError(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        self.inputs = {self.flat.find(bit) for port, direction in self.top.directions.items()
                       if direction == "input" for bit in self.top.bits(port)}
        self.widths = self.top.widths

    def database_name(self, name):
        """The name as the layout database holds it: brackets escaped unless they index a port bus."""
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match and match.group(1) in self.widths:
            return name
        return re.sub(r"([\[\]])", r"\\\1", name)

    def net(self, instance, pin):
        master, connections = self.instances[instance]
        if pin not in connections:
            raise ConeError(f"{instance} ({master}) has no connection on pin {pin}")
        return self.flat.find(connections[pin])

    def clock_nets(self, clock_ports):
        """Nets on a clock pin, and back from them through buffers, inverters and clock gates."""
        nets = set()
        for name, (master, connections) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                continue
            for pin, net in connections.items():
                if cell.pins.get(pin, {}).get("clock") == "true":
                    nets.add(self.flat.find(net))
        for port in clock_ports:
            nets.add(self.flat.find(port))
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net not in self.drivers:
                continue
            instance, _ = self.drivers[net]
            master, connections = self.instances[instance]
            cell = self.cells[master]
            upstream = cell.inputs() if len(cell.inputs()) == 1 else \
                [pin for pin in cell.inputs() if cell.pins[pin].get("clock") == "true"]
            for pin in upstream:
                if pin in connections:
                    source = self.flat.find(connections[pin])
                    if source not in nets:
                        nets.add(source)
                        pending.append(source)
        return nets


def constant_of(cell):
    outputs = cell.outputs()
    if len(outputs) == 1 and not cell.inputs():
        function = cell.pins[outputs[0]].get("function", "").strip()
        if function in ("0", "1"):
            return function
    return None


def extract(arguments):
    cells = read_liberty(arguments.liberty)
    release = Release(arguments.netlist, cells, arguments.top)
    register = arguments.register.replace("\\", "")
    if register not in release.instances:
        # a register may be named as in the RTL, without the suffix that synthesis gave it
        found = [name for name in release.instances if name.startswith(register + "$")]
        if len(found) != 1:
            raise ConeError(f"no single instance {arguments.register} in {arguments.netlist}"
                            + (f": {', '.join(sorted(found))}" if found else ""))
        register = found[0]
    master, _ = release.instances[register]
    if master not in cells or cells[master].sequential != "ff":
        raise ConeError(f"{register} is a {master}, not a flip-flop")
    d_net = release.net(register, arguments.pin)
    gates, boundary, constants = walk(release, register, d_net, arguments.depth, release.clock_nets(arguments.clock))
    write_cone(arguments, release, register, d_net, gates, boundary, constants)


def walk(release, register, d_net, limit, clocks):
    """Gates, boundary nets and constants of the cone, breadth first so that a gate is taken at its least depth."""
    cells = release.cells
    gates = {}
    boundary = {}
    constants = {}
    depth_of = {d_net: 0}
    queue = collections.deque([d_net])
    refusals = []
    while queue:
        net = queue.popleft()
        depth = depth_of[net]
        if net in clocks:
            refusals.append(f"net {net} is on a clock")
        if net.startswith("1'b"):
            constants[net] = net[-1]
            continue
        if net in release.inputs:
            boundary[net] = ("port", None)
            continue
        if net not in release.drivers:
            if net in release.macro_pins:
                pin, master = release.macro_pins[net][0]
                refusals.append(f"net {net} comes from the macro pin {pin} ({master}, no Liberty cell)")
            else:
                refusals.append(f"net {net} has no driver")
            continue
        instance, pin = release.drivers[net]
        master, connections = release.instances[instance]
        cell = cells[master]
        if cell.sequential == "ff":
            if net == d_net:
                refusals.append(f"the D net {net} comes straight from the register {instance}")
            boundary[net] = ("register", (instance, pin))
            continue
        if cell.sequential:
            refusals.append(f"{instance} ({master}) is a sequential cell ({cell.sequential}) inside the cone")
            continue
        constant = constant_of(cell)
        if constant is not None:
            constants[net] = constant
            continue
        if depth >= limit:
            boundary[net] = ("depth", (instance, pin))
            continue
        if len(cell.outputs()) != 1:
            refusals.append(f"{instance} ({master}) has {len(cell.outputs())} outputs")
            continue
        gates[instance] = depth + 1
        for input_pin in cell.inputs():
            if input_pin not in connections:
                refusals.append(f"{instance} ({master}) has no connection on pin {input_pin}")
                continue
            source = release.flat.find(connections[input_pin])
            if source not in depth_of:
                depth_of[source] = depth + 1
                queue.append(source)
    if refusals:
        raise ConeError("the cone of {} cannot be taken:\n  {}".format(register, "\n  ".join(refusals)))
    if not gates:
        raise ConeError(f"the cone of {register} holds no gate")
    return gates, boundary, constants


def write_cone(arguments, release, register, d_net, gates, boundary, constants):
    cells = release.cells

    # Port and wire names
    taken = set()
    names = {}
    for net in sorted(boundary, key=natural):
        names[net] = verilog_name(net, taken)
    names[d_net] = verilog_name(d_net, taken)
    internal = []
    for instance in sorted(gates, key=lambda name: (gates[name], natural(name))):
        master, connections = release.instances[instance]
        output = release.flat.find(connections[cells[master].outputs()[0]])
        if output not in names:
            names[output] = verilog_name(output, taken)
            internal.append(output)
    for net, value in constants.items():
        names[net] = f"1'b{value}"

    def operand_for(connections):
        return lambda pin: names[release.flat.find(connections[pin])]

    order = topological(gates, release, cells)
    module = arguments.module
    inputs = [names[net] for net in sorted(boundary, key=natural)]
    ports = ", ".join(inputs + [names[d_net]])
    behavioral = [f"// D cone of {register} at depth {arguments.depth}, from {shown(arguments.netlist)}",
                   f"module {module} ({ports});", ""]
    structural = [f"// D cone of {register} in its release cells", f"module {module} ({ports});", ""]
    for lines in (behavioral, structural):
        lines += [f"  input {name};" for name in inputs]
        lines.append(f"  output {names[d_net]};")
        lines += [f"  wire {names[net]};" for net in internal]
        lines.append("")
    for instance in order:
        master, connections = release.instances[instance]
        cell = cells[master]
        output_pin = cell.outputs()[0]
        function = cell.pins[output_pin].get("function")
        if not function:
            raise ConeError(f"{master} has no function on {output_pin}")
        target = names[release.flat.find(connections[output_pin])]
        expression = to_verilog(function, operand_for(connections))
        behavioral.append(f"  assign {target} = {expression};  // {instance} {master}")
        pins = [f".{pin}({names[release.flat.find(connections[pin])]})" for pin in cell.inputs()]
        pins.append(f".{output_pin}({target})")
        structural.append(f"  {master} {verilog_name(instance, set())} ({', '.join(pins)});")
    for lines in (behavioral, structural):
        lines += ["", "endmodule", ""]

    loads = release.loads[d_net]
    old_driver = release.drivers[d_net]
    mapping = {
        "netlist": shown(arguments.netlist),
        "module": module,
        "register": release.database_name(register),
        "register_pin": arguments.pin,
        "depth": arguments.depth,
        "output": {"port": names[d_net], "net": release.database_name(d_net),
                   "driver": f"{release.database_name(old_driver[0])}/{old_driver[1]}",
                   "loads": [f"{release.database_name(name)}/{pin}" for name, pin in loads]},
        "inputs": {},
        "constants": {release.database_name(net): value for net, value in constants.items()},
        "gates": [{"instance": release.database_name(instance), "master": release.instances[instance][0],
                   "level": gates[instance]} for instance in order],
    }
    for net in sorted(boundary, key=natural):
        kind, driver = boundary[net]
        entry = {"net": release.database_name(net), "source": kind}
        if driver is None:
            entry["reference"] = release.database_name(net)
        else:
            entry["reference"] = f"@{release.database_name(driver[0])}/{driver[1]}"
            entry["driver"] = release.instances[driver[0]][0]
        mapping["inputs"][names[net]] = entry

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(behavioral))
    with open(cells_path(arguments.out), "w") as stream:
        stream.write("\n".join(structural))
    with open(map_path(arguments.out), "w") as stream:
        json.dump(mapping, stream, indent=2)
        stream.write("\n")

    count = collections.Counter(release.instances[instance][0] for instance in gates)
    print(f"eco_cone: cone of {register} at depth {arguments.depth}: {len(gates)} gates, "
          f"{len(boundary)} inputs, {len(constants)} constants")
    for net in sorted(boundary, key=natural):
        print(f"  input {names[net]:24s} {mapping['inputs'][names[net]]['reference']} ({boundary[net][0]})")
    for master, number in sorted(count.items()):
        print(f"  gates {master:24s} {number}")
    print(f"  output {names[d_net]} drives {len(loads)} loads: "
          + ", ".join(f"{name}/{pin}" for name, pin in loads))
    print(f"eco_cone: wrote {arguments.out}, {cells_path(arguments.out)} and {map_path(arguments.out)}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def topological(gates, release, cells):
    output_of = {}
    for instance in gates:
        master, connections = release.instances[instance]
        output_of[release.flat.find(connections[cells[master].outputs()[0]])] = instance
    order = []
    state = {}

    def visit(instance, path):
        if state.get(instance) == "done":
            return
        if state.get(instance) == "open":
            raise ConeError(f"combinational loop through {' -> '.join(path + [instance])}")
        state[instance] = "open"
        master, connections = release.instances[instance]
        for pin in cells[master].inputs():
            source = output_of.get(release.flat.find(connections[pin]))
            if source:
                visit(source, path + [instance])
        state[instance] = "done"
        order.append(instance)

    for instance in sorted(gates, key=lambda name: (-gates[name], natural(name))):
        visit(instance, [])
    return order


def cells_path(out):
    return re.sub(r"\.v$", "", out) + "_cells.v"


def map_path(out):
    return re.sub(r"\.v$", "", out) + ".json"


# Equivalence of two versions of a cone, every cell from its Liberty function
def check(arguments):
    prove(arguments.gold, arguments.gate, arguments.module, arguments.liberty, arguments.log, arguments.timeout)
    print(f"eco_cone: check PASS, {arguments.gate} computes the function of {arguments.gold}")


def prove(gold, gate, module, liberty, log_path=None, timeout=300):
    script = []
    for path in liberty:
        if "_SEQ_" not in os.path.basename(path):
            script.append(f"read_liberty -ignore_miss_func -overwrite {path}")
    for side, path in (("gold", gold), ("gate", gate)):
        if not os.path.isfile(path):
            raise ConeError(f"cannot read {path}")
        script += [f"read_verilog {path}", f"rename {module} cone_{side}"]
    script += ["hierarchy -check", "flatten", "opt_clean",
               "miter -equiv -flatten -make_assert cone_gold cone_gate cone_miter",
               "hierarchy -top cone_miter",
               "sat -verify -prove-asserts -show-ports cone_miter"]
    with tempfile.NamedTemporaryFile("w", suffix=".ys", delete=False) as stream:
        stream.write("\n".join(script) + "\n")
        script_path = stream.name
    try:
        result = subprocess.run(["yosys", "-s", script_path], capture_output=True, text=True,
                                env=dict(os.environ, TMPDIR="/tmp"), timeout=timeout)
    except FileNotFoundError:
        raise ConeError("yosys is not on PATH")
    except subprocess.TimeoutExpired:
        raise ConeError(f"the proof took longer than {timeout} s")
    finally:
        os.unlink(script_path)
    log = result.stdout + result.stderr
    if log_path:
        with open(log_path, "w") as stream:
            stream.write(log)
    if result.returncode != 0 and "proof did fail" in log:
        example = [line.strip() for line in log.splitlines() if re.match(r"\s+\\in_\S+\s+\d+\s", line)]
        raise ConeError("{} and {} differ, for example at\n  {}".format(
            gold, gate, "\n  ".join(example) or "(no inputs shown)"))
    if result.returncode != 0 or "SAT proof finished - no model found: SUCCESS" not in log:
        errors = [line for line in log.splitlines() if "ERROR" in line]
        raise ConeError("the proof did not run:\n  " + "\n  ".join(errors or log.splitlines()[-20:]))


# Patch from the resynthesized cone
def patch(arguments):
    with open(arguments.map) as stream:
        mapping = json.load(stream)
    modules = netlist_reader.read([arguments.synthesized])
    if mapping["module"] not in modules:
        raise ConeError(f"{arguments.synthesized} holds no module {mapping['module']}")
    module = modules[mapping["module"]]
    cells = read_liberty([path for path in arguments.liberty if "_SEQ_" not in os.path.basename(path)])

    foreign = sorted({master for master, _, _ in module.instances if master not in POOL_MASTERS})
    if foreign:
        raise ConeError("masters outside the spare types: " + ", ".join(foreign))
    expected = set(mapping["inputs"]) | {mapping["output"]["port"]}
    ports = set(module.directions)
    if ports != expected:
        raise ConeError("ports differ from the extracted cone: "
                        + ", ".join(sorted(ports ^ expected)))
    release_cells = cells_path(re.sub(r"\.json$", ".v", arguments.map))
    prove(release_cells, arguments.synthesized, mapping["module"], arguments.liberty)

    # Nets of the new cone, joined across assigns
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in module.assigns:
        left, right = find(left), find(right)
        if left != right:
            if left in mapping["inputs"] or left.startswith("1'b"):
                left, right = right, left
            parent[left] = right

    release_nets = set()
    release = netlist_reader.read([mapping["netlist"]]) if arguments.release_check else {}
    for name, found in release.items():
        for cell, instance, pins in found.instances:
            for bits in pins.values():
                release_nets.update(bits)
        release_nets.update(found.widths)

    output = find(mapping["output"]["port"])
    references = {}
    for port, entry in mapping["inputs"].items():
        references[find(port)] = entry["reference"]
    prefix = arguments.prefix
    new_nets = {}
    if output in references:
        raise ConeError(f"the new cone is a wire from {references[output]}, no gate to map")
    if output.startswith("1'b"):
        raise ConeError("the new cone is a constant, which a spare tie cannot drive into a register")

    def patch_net(net):
        net = find(net)
        if net in references:
            return references[net]
        if net == "1'b0":
            return "tie_lo"
        if net == "1'b1":
            return "tie_hi"
        if net not in new_nets:
            name = f"{prefix}_d" if net == output else f"{prefix}_n{len(new_nets)}"
            if name in release_nets:
                raise ConeError(f"net name {name} is taken in the release netlist")
            new_nets[net] = name
        return new_nets[net]

    gates = []
    connections = []
    patch_net(output)
    for index, (master, instance, pins) in enumerate(
            sorted(module.instances, key=lambda item: natural(item[1]))):
        cell = cells.get(master)
        if cell is None:
            raise ConeError(f"{master} is in no Liberty file given")
        name = f"{prefix}_{index}_{master.split('_')[0].lower()}"
        gates.append((name, master))
        for pin in cell.inputs() + cell.outputs():
            if pin not in pins or len(pins[pin]) != 1:
                raise ConeError(f"{instance} ({master}) has no single connection on {pin}")
            net = pins[pin][0]
            if pin in cell.outputs() and find(net) in references:
                raise ConeError(f"{instance} drives the cone input {net}")
            connections.append((name, pin, patch_net(net)))
    output_net = patch_net(output)
    drivers = collections.Counter(net for name, pin, net in connections
                                  if pin in cells[dict(gates)[name]].outputs())
    for net in new_nets.values():
        if drivers[net] != 1:
            raise ConeError(f"new net {net} has {drivers[net]} drivers")

    # Every gate is placed by the existing cells on its nets, which an inner gate lacks
    inner = [name for name, _ in gates
             if all(net in new_nets.values() and net != output_net for owner, pin, net in connections if owner == name)]

    count = collections.Counter(master for _, master in gates)
    if arguments.max_gates and len(gates) > arguments.max_gates:
        raise ConeError(f"{len(gates)} gates, more than {arguments.max_gates}")
    over = [f"{master} ({number})" for master, number in sorted(count.items()) if number > arguments.max_per_master]
    if arguments.max_per_master and over:
        raise ConeError(f"more than {arguments.max_per_master} gates of " + ", ".join(over))

    register = mapping["register"]
    old_loads = mapping["output"]["loads"]
    words = [shown(sys.argv[0])] + sys.argv[1:]
    if "--note" in words:
        del words[words.index("--note"):words.index("--note") + 2]
    command = " ".join(shlex.quote(word) for word in words)
    lines = [
        f"# Trial change: the D cone of {register.replace(chr(92), '')} resynthesized on the spare types,",
        "# proved equal to the release cone before this file was written. Generated, do not edit. The cone",
        f"# was taken from {mapping['netlist']} at depth {mapping['depth']}, and the patch written from",
        f"# {shown(arguments.synthesized)} by",
        f"# {command}",
    ]
    if arguments.note:
        lines.append(f"# {arguments.note}")
    lines.append("")
    lines += [f"gate {name} {master}" for name, master in gates]
    lines += [f"net {net}" for net in new_nets.values()]
    lines += [f"pin {owner} {pin} {net}" for owner, pin, net in connections]
    lines.append(f"pin {register} {mapping['register_pin']} {output_net}")
    if old_loads == [f"{register}/{mapping['register_pin']}"]:
        driver, driver_pin = mapping["output"]["driver"].rsplit("/", 1)
        lines.append(f"open {driver} {driver_pin}")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    print(f"eco_cone: {arguments.out}: {len(gates)} gates, {len(new_nets)} new nets, "
          f"{len(connections) + 1} pin statements")
    for master, number in sorted(count.items()):
        print(f"  {master:24s} {number}")
    if len(old_loads) > 1:
        print(f"eco_cone: the old D net keeps {len(old_loads) - 1} other loads, so its driver stays connected")
    for name in inner:
        print(f"eco_cone: WARNING gate {name} touches only new nets, and the ECO stage places it by the "
              "spares chosen for the gates before it on those nets")


def masters(arguments):
    modules = netlist_reader.read([arguments.netlist])
    found = collections.Counter(master for module in modules.values() for master, _, _ in module.instances)
    foreign = sorted(master for master in found if master not in POOL_MASTERS)
    for master, number in sorted(found.items()):
        print(f"  {master:24s} {number}{'' if master in POOL_MASTERS else '  not a spare type'}")
    if foreign:
        raise ConeError(f"{arguments.netlist}: masters outside the spare types: {', '.join(foreign)}")
    if not found:
        raise ConeError(f"{arguments.netlist} holds no cell")
    print(f"eco_cone: {arguments.netlist} uses spare types only")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("extract", help="take a register's D cone out of a netlist")
    step.add_argument("--netlist", required=True)
    step.add_argument("--register", required=True, help="instance name, with or without backslashes")
    step.add_argument("--pin", default="D")
    step.add_argument("--depth", type=int, required=True, help="levels of gates from the D pin")
    step.add_argument("--top")
    step.add_argument("--module", default="eco_cone")
    step.add_argument("--clock", action="append", default=None, help="clock ports (fab_clk, scan_clk)")
    step.add_argument("--liberty", nargs="+", default=None)
    step.add_argument("--out", required=True, help="behavioral Verilog; NAME_cells.v and NAME.json beside it")

    step = commands.add_parser("check", help="prove two versions of a cone equal")
    step.add_argument("--gold", required=True)
    step.add_argument("--gate", required=True)
    step.add_argument("--module", default="eco_cone")
    step.add_argument("--liberty", nargs="+", default=None)
    step.add_argument("--log")
    step.add_argument("--timeout", type=int, default=300)

    step = commands.add_parser("patch", help="write the ECO patch of a resynthesized cone")
    step.add_argument("--map", required=True, help="the JSON map that extract wrote")
    step.add_argument("--synthesized", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--prefix", default="eco_cone")
    step.add_argument("--note", help="one more header line, such as the make command")
    step.add_argument("--liberty", nargs="+", default=None)
    step.add_argument("--max-gates", type=int, default=0)
    step.add_argument("--max-per-master", type=int, default=0)
    step.add_argument("--no-release-check", dest="release_check", action="store_false",
                      help="do not read the release netlist for net names that are taken")

    step = commands.add_parser("masters", help="fail on a netlist cell that is not a spare type")
    step.add_argument("netlist")

    arguments = parser.parse_args()
    if getattr(arguments, "liberty", "") is None:
        arguments.liberty = default_liberty()
        if not arguments.liberty:
            print("eco_cone: FAIL no Liberty files under $FLOW_HOME/platforms/asap7/lib/NLDM", file=sys.stderr)
            return 1
    if getattr(arguments, "clock", "") is None:
        arguments.clock = ["fab_clk", "scan_clk"]
    try:
        {"extract": extract, "check": check, "patch": patch, "masters": masters}[arguments.command](arguments)
    except (ConeError, netlist_reader.NetlistError) as error:
        print(f"eco_cone: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
