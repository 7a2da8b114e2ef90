# Generator of the spare-cell test layouts, which it writes to build/ and which are never committed
"""Tile DEFs for the spare-cell check, good and faulty, derived from a tile DEF that holds spare pools."""

import argparse
import os
import re
import shutil
import sys

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
FLOP = "SDFHx1_R"


class CaseError(Exception):
    pass


def section(lines, name):
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
        end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    except StopIteration:
        raise CaseError(f"no complete {name} section")
    return start, end


def statements(lines):
    """Statements of a DEF section, each as its list of lines, ending on the line with ';'."""
    found, current = [], []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(";"):
            found.append(current)
            current = []
    if current:
        raise CaseError(f"a statement is not closed: {current[0].strip()[:60]}")
    return found


class Net:
    def __init__(self, lines):
        self.lines = lines
        text = "".join(lines)
        head = re.match(r"\s*- (\S+)", text)
        if not head:
            raise CaseError(f"cannot read the net {text.strip()[:60]}")
        self.name = head.group(1)
        # Connections run up to the first "+" or the closing ";"; wiring and properties follow
        body = text[head.end():]
        mark = re.search(r"(?:^|\s)[+;](?=\s|$)", body)
        cut = mark.start() if mark else len(body)
        self.connections = CONNECTION.findall(body[:cut])
        self.tail = body[cut:].strip()
        self.changed = False

    def text(self):
        if not self.changed:
            return self.lines
        joined = " ".join(f"( {instance} {pin} )" for instance, pin in self.connections)
        return [f"    - {self.name} {joined} {self.tail}\n"]


class Tile:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as stream:
                self.lines = stream.readlines()
        except OSError as error:
            raise CaseError(f"cannot read {path}: {error.strerror}")
        try:
            self.read()
        except CaseError as error:
            raise CaseError(f"{path}: {error}")

    def read(self):
        start, end = section(self.lines, "COMPONENTS")
        self.components = {}
        for statement in statements(self.lines[start + 1:end]):
            words = "".join(statement).split()
            self.components[words[1]] = statement
        start, end = section(self.lines, "NETS")
        self.nets = {}
        for statement in statements(self.lines[start + 1:end]):
            net = Net(statement)
            self.nets[net.name] = net
        self.net_of = {}
        self.pins_of = {}
        for net in self.nets.values():
            for connection in net.connections:
                self.net_of[connection] = net.name
                self.pins_of.setdefault(connection[0], set()).add(connection[1])
        self.spares = sorted(name for name in self.components if name.startswith("spare_"))
        if not self.spares:
            raise CaseError("no spare cells, and the cases need a tile with its pools")

    # Edits
    def disconnect(self, instance, pin):
        name = self.net_of.pop((instance, pin), None)
        if name is None:
            raise CaseError(f"{self.path}: {instance} {pin} is on no net")
        self.pins_of[instance].discard(pin)
        net = self.nets[name]
        net.connections.remove((instance, pin))
        net.changed = True
        if not net.connections:
            del self.nets[name]
        return name

    def connect(self, instance, pin, name):
        if name not in self.nets:
            raise CaseError(f"{self.path}: no net {name}")
        net = self.nets[name]
        net.connections.append((instance, pin))
        net.changed = True
        self.net_of[(instance, pin)] = name
        self.pins_of.setdefault(instance, set()).add(pin)

    def remove(self, instance):
        for pin in sorted(self.pins_of.get(instance, ())):
            self.disconnect(instance, pin)
        del self.components[instance]

    def rejoin(self, flop):
        """Take a flop out of its scan chain: the net on its SI takes over the loads of its QN."""
        into = self.disconnect(flop, "SI")
        output = self.disconnect(flop, "QN")
        loads = list(self.nets[output].connections) if output in self.nets else []
        for connection in loads:
            self.disconnect(*connection)
            self.connect(*connection, into)

    def restate(self, instance, old, new):
        statement = "".join(self.components[instance])
        if old not in statement:
            raise CaseError(f"{self.path}: cannot find '{old}' in {instance}")
        self.components[instance] = [statement.replace(old, new, 1)]

    def add(self, instance, master, like):
        words = "".join(self.components[like]).split()
        self.components[instance] = [f"    - {instance} {master} " + " ".join(words[3:]) + "\n"]

    def spare(self, pool, stem):
        name = f"spare_{pool:02d}_{stem}"
        if name not in self.components:
            raise CaseError(f"{self.path}: no {name}, which the cases need")
        return name

    def write(self, path):
        lines = list(self.lines)
        start, end = section(lines, "NETS")
        body = [line for net in self.nets.values() for line in net.text()]
        lines[start:end + 1] = [f"NETS {len(self.nets)} ;\n", *body, lines[end]]
        start, end = section(lines, "COMPONENTS")
        body = [line for statement in self.components.values() for line in statement]
        lines[start:end + 1] = [f"COMPONENTS {len(self.components)} ;\n", *body, lines[end]]
        with open(path, "w") as stream:
            stream.writelines(lines)
        print(f"make_case: wrote {path}")


def off_chain(tile):
    flop = tile.spare(5, FLOP)
    tile.rejoin(flop)
    tile.connect(flop, "SI", "spare_05_tie_lo")


def no_pools(tile):
    for instance in tile.spares:
        if instance.endswith(FLOP):
            tile.rejoin(instance)
    for instance in tile.spares:
        tile.remove(instance)


# One fault in each of pools 01 to 10, and two names outside the convention
def miswired(tile):
    tile.disconnect(tile.spare(1, FLOP), "SE")
    tile.connect(tile.spare(1, FLOP), "SE", "spare_01_tie_lo")
    tile.disconnect(tile.spare(2, FLOP), "CLK")
    tile.connect(tile.spare(2, FLOP), "CLK", "spare_02_tie_lo")
    tile.disconnect(tile.spare(3, FLOP), "CLK")
    tile.disconnect(tile.spare(4, "NAND2x1_R"), "B")
    tile.remove(tile.spare(5, "XOR2x1_R"))
    tile.restate(tile.spare(6, "NOR2x1_R"), "+ FIXED", "+ PLACED")
    tile.disconnect(tile.spare(7, "TIELOx1_R"), "L")
    tile.restate(tile.spare(8, "INVx4_R"), "INVx4_ASAP7_75t_R", "INVx2_ASAP7_75t_R")
    enable = tile.net_of[(tile.spare(10, FLOP), "SE")]
    tile.disconnect(tile.spare(10, FLOP), "CLK")
    tile.connect(tile.spare(10, FLOP), "CLK", enable)
    tile.add("spare_7_INVx2_R", "INVx2_ASAP7_75t_R", tile.spare(0, "INVx2_R"))
    tile.add("spare_99_BUFx8_R", "BUFx8_ASAP7_75t_R", tile.spare(0, "BUFx2_R"))


def open_output(tile):
    tile.disconnect(tile.spare(9, FLOP), "QN")


# Pool 11's flop leaves its own place in the chains and joins pool 12's scan input
def fork(tile):
    flop = tile.spare(11, FLOP)
    tile.rejoin(flop)
    tile.connect(flop, "SI", tile.net_of[(tile.spare(12, FLOP), "SI")])


def power_tables(path, tile, out):
    try:
        with open(path) as stream:
            rows = stream.readlines()
    except OSError as error:
        raise CaseError(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise CaseError(f"{path} is empty")
    own = [row for row in rows[1:] if not row.startswith("spare_")]
    if len(own) == len(rows) - 1:
        raise CaseError(f"{path} has no rows for spare cells")
    write_rows(os.path.join(out, "power_no_spares.tsv"), rows[:1] + own)

    # The table's row for pool 08's INVx4 names another master than the layout
    target = tile.spare(8, "INVx4_R") + "\t"
    wrong = [row.replace("\tINVx4_ASAP7_75t_R\t", "\tINVx2_ASAP7_75t_R\t", 1) if row.startswith(target) else row
             for row in rows]
    if wrong == rows:
        raise CaseError(f"{path} has no INVx4 row for {target.strip()}")
    write_rows(os.path.join(out, "power_wrong_master.tsv"), wrong)


def write_rows(path, rows):
    with open(path, "w") as stream:
        stream.writelines(rows)
    print(f"make_case: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="tile DEF with its spare pools")
    parser.add_argument("--power", help="per-instance power table of that tile, for the power cases")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    try:
        Tile(arguments.def_file)
        shutil.copyfile(arguments.def_file, os.path.join(arguments.out, "good.def"))
        print(f"make_case: wrote {os.path.join(arguments.out, 'good.def')}")
        for name, edit in (("off_chain", off_chain), ("no_pools", no_pools), ("miswired", miswired),
                           ("open_output", open_output), ("fork", fork)):
            tile = Tile(arguments.def_file)
            edit(tile)
            tile.write(os.path.join(arguments.out, f"{name}.def"))

        with open(os.path.join(arguments.out, "good.def")) as stream:
            lines = stream.readlines()
        start, end = section(lines, "NETS")
        write_rows(os.path.join(arguments.out, "truncated.def"), lines[:(start + end) // 2])

        if arguments.power:
            power_tables(arguments.power, Tile(arguments.def_file), arguments.out)
    except CaseError as error:
        sys.exit(f"make_case: {error}")


if __name__ == "__main__":
    main()
