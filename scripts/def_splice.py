#!/usr/bin/env python3
"""Splice an ECO's routed nets into the patched DEF, and compare a final DEF with the release."""

import argparse
import hashlib
import re
import sys

SIMPLE_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN",
                     "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
                     "COMPONENTMASKSHIFT"}
SECTIONS = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
            "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS"}
WIRING_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
INSIDE_WIRING = {"SHAPE", "STYLE", "MASK"}
TOKEN = re.compile(r'"[^"]*"|\S+')


class DefError(Exception):
    pass


class Entry:
    """One statement of a section, from its first line to the line that holds its semicolon."""

    def __init__(self, tokens, where, first_line, last_line, starts_line, ends_line):
        self.tokens = tokens
        self.where = where
        self.first_line = first_line
        self.last_line = last_line
        self.on_own_lines = starts_line and ends_line

    @property
    def name(self):
        return self.tokens[1] if self.tokens[0] == "-" else self.tokens[0]

    def text(self):
        return " ".join(self.tokens)


class Def:
    def __init__(self, path):
        self.path = path
        with open(path, "rb") as handle:
            self.lines = handle.read().decode("latin-1").splitlines(keepends=True)
        self.statements = []
        self.sections = {}
        self._parse()

    def _tokens(self):
        for number, line in enumerate(self.lines):
            words = TOKEN.findall(line) if '"' in line else line.split()
            for position, word in enumerate(words):
                if word.startswith("#"):
                    break
                yield word, number, position == 0, position == len(words) - 1

    def _parse(self):
        stream = self._tokens()
        section = None
        expected = 0
        current = []
        first = starts = None
        for word, number, line_start, line_end in stream:
            if not current:
                first, starts = number, line_start
                if section is None and word == "PROPERTYDEFINITIONS":
                    if "PROPERTYDEFINITIONS" in self.sections:
                        raise DefError(f"{self.path}:{number + 1}: second PROPERTYDEFINITIONS section")
                    self.sections[word] = []
                    self._property_definitions(stream)
                    continue
                if section is None and word == "END":
                    word_after = next(stream, (None,))[0]
                    if word_after != "DESIGN":
                        raise DefError(f"{self.path}:{number + 1}: unparsed END {word_after}")
                    return
                if section is None and word not in SIMPLE_STATEMENTS and word not in SECTIONS:
                    raise DefError(f"{self.path}:{number + 1}: unparsed section {word}")
                if section is not None and word == "END":
                    closing = next(stream, (None,))[0]
                    if closing != section:
                        raise DefError(f"{self.path}:{number + 1}: END {closing} inside {section}")
                    found = len(self.sections[section])
                    if found != expected:
                        raise DefError(f"{self.path}:{number + 1}: {section} declares {expected} "
                                       f"entries and holds {found}")
                    section = None
                    continue
                if section is not None and word != "-":
                    raise DefError(f"{self.path}:{number + 1}: unparsed line in {section}: {word}")
            current.append(word)
            if word != ";":
                continue
            entry = Entry(current, f"{self.path}:{first + 1}", first, number, starts, line_end)
            current = []
            if section is not None:
                self.sections[section].append(entry)
            elif entry.tokens[0] in SECTIONS:
                section = entry.tokens[0]
                if section in self.sections:
                    raise DefError(f"{self.path}:{first + 1}: second {section} section")
                self.sections[section] = []
                try:
                    expected = int(entry.tokens[1])
                except (IndexError, ValueError):
                    raise DefError(f"{self.path}:{first + 1}: {section} without a count") from None
            else:
                self.statements.append(entry)
        raise DefError(f"{self.path}: no END DESIGN")

    def _property_definitions(self, stream):
        current = []
        for word, number, line_start, line_end in stream:
            if not current and word == "END":
                if next(stream, (None,))[0] != "PROPERTYDEFINITIONS":
                    raise DefError(f"{self.path}:{number + 1}: unparsed PROPERTYDEFINITIONS")
                return
            current.append(word)
            if word == ";":
                self.sections["PROPERTYDEFINITIONS"].append(
                    Entry(current, f"{self.path}:{number + 1}", number, number, True, True))
                current = []
        raise DefError(f"{self.path}: PROPERTYDEFINITIONS is not closed")

    def entries(self, section):
        return self.sections.get(section, [])

    def by_name(self, section):
        table = {}
        for entry in self.entries(section):
            if entry.name in table:
                raise DefError(f"{self.path}:{entry.first_line + 1}: {entry.name} twice in {section}")
            table[entry.name] = entry
        return table


def expand_points(tokens):
    """A wiring statement with every '*' of a point replaced by the coordinate that it repeats."""
    result = []
    previous = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "(" and (not result or result[-1] != "RECT"):
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if previous is not None:
                values = [previous[axis] if value == "*" and axis < 2 else value
                          for axis, value in enumerate(values)]
            previous = values[:2]
            result.extend(["("] + values + [")"])
            index = close + 1
            continue
        result.append(word)
        index += 1
    return " ".join(result)


class Net:
    """A NETS or SPECIALNETS entry split into connections, wiring statements and other attributes."""

    def __init__(self, entry):
        tokens = entry.tokens[:-1]
        self.name = tokens[1]
        self.connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            self.connections.append(" ".join(tokens[index + 1:close]))
            index = close + 1
        self.statements = []
        self.attributes = []
        status = None
        group = []
        while index < len(tokens):
            word = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if word == "+" and following in WIRING_STATUS:
                self._close(status, group)
                status = following
                index += 2
                if status == "SHIELD":
                    status = f"SHIELD {tokens[index]}"
                    index += 1
                group = []
                continue
            if status is not None and word == "+" and following not in INSIDE_WIRING:
                self._close(status, group)
                status = None
                group = []
            if status is not None and word == "NEW":
                self._close(status, group)
                group = []
                index += 1
                continue
            if status is not None:
                group.append(word)
            elif word == "+":
                self.attributes.append([word])
            elif not self.attributes:
                raise DefError(f"{entry.where}: unparsed token {word} in net {self.name}")
            else:
                self.attributes[-1].append(word)
            index += 1
        self._close(status, group)
        self.statements.sort()
        self.attributes = sorted(" ".join(words) for words in self.attributes)

    def _close(self, status, group):
        if status is not None and group:
            self.statements.append(f"{status} {expand_points(group)}")

    @property
    def routed(self):
        return bool(self.statements)

    def routing_key(self):
        return hashlib.sha1("\n".join(self.statements).encode()).hexdigest()


def wire_length(net, units):
    """Routed wire of a net in um: the distance between consecutive points of each path, less
    patches (RECT) and virtual steps."""
    total = 0
    for statement in net.statements:
        words = statement.split()
        previous = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("RECT", "VIRTUAL"):
                if word == "VIRTUAL":
                    previous = (int(words[index + 2]), int(words[index + 3]))
                    index += 5
                else:
                    index += 7
                continue
            if word == "(":
                point = (int(words[index + 1]), int(words[index + 2]))
                if previous is not None:
                    total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
                index = words.index(")", index) + 1
                continue
            index += 1
    return total / units


def def_units(definition):
    for entry in definition.statements:
        if entry.tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            return int(entry.tokens[3])
    raise DefError(f"{definition.path}: no UNITS DISTANCE MICRONS")


def read_net_list(path):
    names = []
    with open(path) as handle:
        for line in handle:
            name = line.strip()
            if name and name not in names:
                names.append(name)
    if not names:
        raise DefError(f"{path}: names no net")
    return names


def via_names(net, vias):
    used = set()
    for statement in net.statements:
        used.update(word for word in statement.split() if word in vias)
    return used


def splice(arguments):
    patched = Def(arguments.patched)
    routed = Def(arguments.routed)
    names = read_net_list(arguments.nets)
    patched_nets = patched.by_name("NETS")
    routed_nets = routed.by_name("NETS")
    patched_vias = patched.by_name("VIAS")
    routed_vias = routed.by_name("VIAS")
    patched_rules = set(patched.by_name("NONDEFAULTRULES"))

    problems = []
    replacements = {}
    for name in names:
        if name not in patched_nets:
            problems.append(f"{name}: not in the patched DEF")
            continue
        if name not in routed_nets:
            # The router's session writes no net that the change left without a connection
            if not Net(patched_nets[name]).connections:
                print(f"splice: {name} keeps no wire (no connection left)")
                continue
            problems.append(f"{name}: not in the routed DEF")
            continue
        old_entry = patched_nets[name]
        new_entry = routed_nets[name]
        new = Net(new_entry)
        if not new.routed:
            # A net that the change emptied or left with its driver alone keeps no wire; the
            # router's session refuses one that still has a load without a driver
            if len(new.connections) < 2 and sorted(Net(old_entry).connections) == sorted(new.connections):
                print(f"splice: {name} keeps no wire ({len(new.connections)} connections)")
                continue
            problems.append(f"{name}: no routing in the routed DEF")
            continue
        if sorted(Net(old_entry).connections) != sorted(new.connections):
            problems.append(f"{name}: connections differ between the patched and the routed DEF")
        for via in sorted(via_names(new, routed_vias)):
            if via not in patched_vias:
                problems.append(f"{name}: via {via} is defined only in the routed DEF")
            elif patched_vias[via].text() != routed_vias[via].text():
                problems.append(f"{name}: via {via} is defined differently in the two DEFs")
        for attribute in new.attributes:
            words = attribute.split()
            if words[1] == "NONDEFAULTRULE" and words[2] not in patched_rules:
                problems.append(f"{name}: rule {words[2]} is not in the patched DEF")
        if not old_entry.on_own_lines or not new_entry.on_own_lines:
            problems.append(f"{name}: entry shares a line with another statement")
            continue
        replacements[old_entry.first_line] = (old_entry.last_line,
                                              routed.lines[new_entry.first_line:new_entry.last_line + 1])
    if problems:
        report_failure("splice", problems)
        return 1

    output = []
    line = 0
    while line < len(patched.lines):
        if line in replacements:
            last, text = replacements[line]
            output.extend(text)
            line = last + 1
        else:
            output.append(patched.lines[line])
            line += 1
    with open(arguments.final, "wb") as handle:
        handle.write("".join(output).encode("latin-1"))
    print(f"splice: {len(replacements)} nets spliced into {arguments.final}")
    return 0


def pin_text(text, section):
    """A supply pin read back from DEF is marked SPECIAL after its net. The mark is no shape."""
    if section == "PINS" and re.search(r"\+ USE (POWER|GROUND)\b", text):
        return re.sub(r"\s*\+ SPECIAL\b", "", text)
    return text


def compare_sections(release, final, section, problems, label=None):
    label = label or section
    if any(entry.tokens[0] != "-" for entry in release.entries(section) + final.entries(section)):
        old = sorted(entry.text() for entry in release.entries(section))
        new = sorted(entry.text() for entry in final.entries(section))
        if old != new:
            problems.append(f"{label} differ")
        return
    old = release.by_name(section)
    new = final.by_name(section)
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    changed = sorted(name for name in set(old) & set(new)
                     if pin_text(old[name].text(), section) != pin_text(new[name].text(), section))
    for kind, names in (("added", added), ("removed", removed), ("changed", changed)):
        if names:
            problems.append(f"{label} {kind}: {listing(names)}")


def compare_components(release, final, problems):
    old = release.by_name("COMPONENTS")
    new = final.by_name("COMPONENTS")
    kinds = {"added": sorted(set(new) - set(old)), "removed": sorted(set(old) - set(new)),
             "resized": [], "moved": [], "changed": []}
    for name in sorted(set(old) & set(new)):
        before, after = old[name].tokens, new[name].tokens
        if before == after:
            continue
        if before[2] != after[2]:
            kinds["resized"].append(name)
        elif placement(before) != placement(after):
            kinds["moved"].append(name)
        else:
            kinds["changed"].append(name)
    for kind, names in kinds.items():
        if names:
            problems.append(f"cells {kind}: {listing(names)}")


def placement(tokens):
    for index, word in enumerate(tokens[:-1]):
        if word == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            end = index + 2
            while end < len(tokens) and tokens[end] not in ("+", ";"):
                end += 1
            return tokens[index + 1:end]
    return []


def compare(arguments):
    release = Def(arguments.release)
    final = Def(arguments.final)
    names = set(read_net_list(arguments.nets))
    problems = []

    header_old = sorted(entry.text() for entry in release.statements)
    header_new = sorted(entry.text() for entry in final.statements)
    for text in sorted(set(header_old) ^ set(header_new)):
        kind = "only in the release" if text in header_old else "only in the final DEF"
        problems.append(f"statement {kind}: {text}")
    for section in sorted(set(release.sections) ^ set(final.sections)):
        problems.append(f"section {section} is in one DEF only")

    compare_components(release, final, problems)
    compare_sections(release, final, "PINS", problems, "pins")
    for section in ("NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "SLOTS", "FILLS",
                    "PINPROPERTIES", "SCANCHAINS", "STYLES", "PROPERTYDEFINITIONS"):
        if section in release.sections and section in final.sections:
            compare_sections(release, final, section, problems)

    old_vias = release.by_name("VIAS")
    new_vias = final.by_name("VIAS")
    lost = sorted(name for name in old_vias
                  if name not in new_vias or old_vias[name].text() != new_vias[name].text())
    if lost:
        problems.append(f"vias removed or redefined: {listing(lost)}")
    added = sorted(set(new_vias) - set(old_vias))
    if added:
        print(f"compare: {len(added)} vias added: {listing(added)}")

    old_special = {name: Net(entry) for name, entry in release.by_name("SPECIALNETS").items()}
    new_special = {name: Net(entry) for name, entry in final.by_name("SPECIALNETS").items()}
    differ = sorted(name for name in set(old_special) | set(new_special)
                    if name not in old_special or name not in new_special
                    or vars(old_special[name]) != vars(new_special[name]))
    if differ:
        problems.append(f"special nets differ: {listing(differ)}")

    old_nets = release.by_name("NETS")
    new_nets = final.by_name("NETS")
    rerouted = []
    reconnected = []
    for name in sorted(set(old_nets) | set(new_nets)):
        if name not in old_nets or name not in new_nets:
            rerouted.append(name)
            continue
        before, after = Net(old_nets[name]), Net(new_nets[name])
        if before.routing_key() != after.routing_key():
            rerouted.append(name)
        if sorted(before.connections) != sorted(after.connections) and name not in names:
            reconnected.append(name)
    outside = sorted(set(rerouted) - names)
    missing = sorted(names - set(rerouted))
    if outside:
        problems.append(f"rerouted outside the list: {listing(outside)}")
    if missing:
        problems.append(f"listed but not rerouted: {listing(missing)}")
    if reconnected:
        problems.append(f"connections changed outside the list: {listing(reconnected)}")

    old_units, new_units = def_units(release), def_units(final)
    print(f"nets_rerouted: {len(rerouted)}")
    before_total = after_total = 0.0
    for name in rerouted:
        before = wire_length(Net(old_nets[name]), old_units) if name in old_nets else 0.0
        after = wire_length(Net(new_nets[name]), new_units) if name in new_nets else 0.0
        before_total += before
        after_total += after
        print(f"  {name:40} wire {before:8.2f} -> {after:8.2f} um")
    print(f"wire of the rerouted nets: {before_total:.2f} -> {after_total:.2f} um ({after_total - before_total:+.2f} um)")
    if problems:
        report_failure("compare", problems)
        return 1
    print(f"compare: PASS, {len(rerouted)} nets rerouted, exactly the list; cells, pins, special nets "
          f"and outline unchanged")
    return 0


def listing(names, limit=20):
    shown = " ".join(names[:limit])
    return shown if len(names) <= limit else f"{shown} and {len(names) - limit} more"


def report_failure(command, problems):
    for problem in problems:
        print(f"{command}: FAIL {problem}")


OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN"}


def timed(arguments):
    """The changed nets that a path can run through in a DEF: those that it holds with a driver
    and a load, less the pools' tie nets. With --outputs, also the output nets of the cells
    that a changed net reaches, so that a pin tied off is timed through the cell it ties."""
    nets = Def(arguments.def_file).by_name("NETS")
    names = read_net_list(arguments.nets)
    if arguments.outputs:
        changed = set(names)
        reached = set()
        by_cell = {}
        for name, entry in nets.items():
            for connection in Net(entry).connections:
                cell, _, pin = connection.partition(" ")
                by_cell.setdefault(cell, []).append((pin, name))
        for name in names:
            if name not in nets:
                continue
            for connection in Net(nets[name]).connections:
                cell, _, pin = connection.partition(" ")
                if cell == "PIN" or pin in OUTPUT_PINS or cell.startswith("spare_"):
                    continue
                reached.update(net for cell_pin, net in by_cell.get(cell, []) if cell_pin in OUTPUT_PINS)
        names = names + sorted(reached - changed)
    kept = [name for name in names
            if name in nets and len(Net(nets[name]).connections) >= 2
            and not re.match(r"spare_\d+_tie_(hi|lo)$", name)]
    for name in kept:
        print(name)
    print(f"timed: {len(kept)} of {len(names)} changed nets in {arguments.def_file}", file=sys.stderr)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    splice_parser = commands.add_parser("splice", help="write the final DEF")
    splice_parser.add_argument("patched", help="patched DEF, changed nets without wiring")
    splice_parser.add_argument("routed", help="DEF of the routing session")
    splice_parser.add_argument("nets", help="changed nets, one a line")
    splice_parser.add_argument("final", help="DEF to write")
    compare_parser = commands.add_parser("compare", help="list the rerouted nets against the patch")
    compare_parser.add_argument("release", help="DEF of the release")
    compare_parser.add_argument("final", help="DEF after the ECO")
    compare_parser.add_argument("nets", help="changed nets, one a line")
    timed_parser = commands.add_parser("timed", help="print the changed nets that a path can run through")
    timed_parser.add_argument("def_file", metavar="def", help="DEF of the release or of the change")
    timed_parser.add_argument("nets", help="changed nets, one a line")
    timed_parser.add_argument("--outputs", action="store_true",
                              help="add the output nets of the placed cells that the changed nets reach")
    arguments = parser.parse_args()
    try:
        if arguments.command == "splice":
            return splice(arguments)
        if arguments.command == "timed":
            return timed(arguments)
        return compare(arguments)
    except (DefError, OSError) as error:
        print(f"{arguments.command}: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
