"""Reader of structural Verilog netlists as written by the layout tools."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokens(text):
    result = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment", "attribute"):
            line += value.count("\n")
            continue
        if kind == "other":
            raise NetlistError(f"line {line}: unexpected character {value!r}")
        if kind == "escaped":
            kind, value = "name", value[1:]
        result.append((kind, value, line))
    return result


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        width, value = 32, int(text)
        return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if any(character in "xz?" for character in digits):
        if base != 2:
            raise NetlistError(f"constant {text} with unknown digits")
        bits = [f"1'b{character}" for character in digits]
    else:
        value = int(digits, base)
        bits = [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        return bits
    return (["1'b0"] * width + bits)[-width:]


class Parser:
    def __init__(self, text, source):
        self.items = tokens(text)
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "", -1)

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{self.source}:{item[2]}: expected {expected!r}, found {item[1]!r}")
        self.position += 1
        return item

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            kind, value, line = self.take()
            if value != "module":
                raise NetlistError(f"{self.source}:{line}: expected module, found {value!r}")
            module = self.module()
            found[module.name] = module
        return found

    def range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value, line = self.take()
                if value in ("input", "output", "inout"):
                    self.declaration(module, value, ansi=True)
                    continue
                if value != ",":
                    module.port_order.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}:{line}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{self.source}:{line}: cannot read {value!r} in module {module.name}")

    def declaration(self, module, kind, ansi=False):
        width = None
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        if self.peek()[1] == "[":
            width = self.range()
        while True:
            name = self.take()[1]
            if width:
                module.widths[name] = width
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if ansi:
                    module.port_order.append(name)
            if self.peek()[1] != ",":
                break
            if ansi and self.peek(1)[1] in ("input", "output", "inout"):
                break
            self.take(",")
        if not ansi:
            self.take(";")

    def expression(self, module):
        kind, value, line = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == "}":
                    self.take()
                    return bits
                self.take(",")
        if kind == "number":
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"{self.source}:{line}: cannot read {value!r} in a connection")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return module.bits(value)

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.source}:{self.peek()[2]}: parameters on instance of {cell}")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        for name, module in Parser(text, path).modules().items():
            if name in modules and modules[name].instances and module.instances:
                raise NetlistError(f"module {name} is defined twice, the second time in {path}")
            if name not in modules or module.instances:
                modules[name] = module
    return modules


class Flat:
    """Leaf cells of a hierarchy with nets joined across assigns and module ports."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"top module {top} not found")
        self.modules = modules
        self.parent = {}
        self.cells = []
        self.top = modules[top]
        self.expand(self.top, "", {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # constants win, so that a tied net keeps its value
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def expand(self, module, prefix, outside):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return outside.get(bit, prefix + bit)
        for left, right in module.assigns:
            self.join(net(left), net(right))
        for cell, name, pins in module.instances:
            if cell in self.modules and self.modules[cell].instances:
                inner = self.modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    ports = inner.bits(pin)
                    if len(ports) != len(bits):
                        raise NetlistError(f"{prefix}{name}.{pin}: {len(bits)} bits for a port of {len(ports)}")
                    for port, bit in zip(ports, bits):
                        mapping[port] = net(bit)
                self.expand(inner, f"{prefix}{name}/", mapping)
                continue
            connections = {}
            for pin, bits in pins.items():
                # a macro's bus pin is kept by position, most significant bit first
                if len(bits) > 1:
                    for index, bit in enumerate(bits):
                        connections[f"{pin}#{index}"] = net(bit)
                elif bits:
                    connections[pin] = net(bits[0])
            self.cells.append((cell, prefix + name, connections))

    def loads(self):
        """Input pins on each net root."""
        table = {}
        for cell, name, connections in self.cells:
            for pin, net in connections.items():
                if pin not in OUTPUT_PINS:
                    table.setdefault(self.find(net), []).append((cell, name, pin, connections))
        return table
