#!/usr/bin/env python3
import argparse
import hashlib
import sys
from collections import Counter

FILL_MASTERS = "sky130_fd_sc_hd__fill_1,sky130_fd_sc_hd__fill_2,sky130_fd_sc_hd__fill_4,sky130_fd_sc_hd__fill_8"
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
SKIPPED = ("VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SLOTS", "FILLS", "SCANCHAINS", "GROUPS",
           "PINPROPERTIES", "PROPERTYDEFINITIONS")
HEADER = ("DESIGN", "UNITS", "DIEAREA")
PLACEMENT = ("PLACED", "FIXED", "COVER", "UNPLACED")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "POLYGON", "RECT", "VIA")
SEGMENT_OPTIONS = ("SHAPE", "STYLE", "MASK")
SHOWN = 20


class ParseError(Exception):
    pass


class Net:
    __slots__ = ("connections", "wiring", "properties")

    def __init__(self, connections, wiring, properties):
        self.connections = connections
        self.wiring = wiring
        self.properties = properties


class Layout:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.rows = {}
        self.components = {}
        self.pins = {}
        self.special = {}
        self.nets = {}
        self.read(path)
        if not self.components:
            raise ParseError(f"{path}: no component read")

    def read(self, path):
        section = None
        skipped = None
        words = None
        expected = 0
        count = 0
        start = 0
        ended = False
        seen = set()
        with open(path, encoding="utf-8", errors="strict") as source:
            for number, line in enumerate(source, 1):
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue

                # sections not compared
                if skipped is not None:
                    if tuple(tokens[:len(skipped)]) == skipped:
                        skipped = None
                    continue

                # statements of a section
                if section is not None:
                    if words is None:
                        if tokens[:2] == ["END", section]:
                            if count != expected:
                                raise ParseError(f"{path}:{number}: {count} statements in {section}, "
                                                 f"{expected} announced")
                            section = None
                            continue
                        if tokens[0] != "-" or len(tokens) < 2:
                            raise ParseError(f"{path}:{number}: statement of {section} expected, found {tokens[0]}")
                        words = tokens
                        start = number
                    else:
                        words.extend(tokens)
                    if tokens[-1] == ";":
                        self.statement(section, words, f"{path}:{start}")
                        count += 1
                        words = None
                    continue

                # header statements and section openers
                if ended:
                    raise ParseError(f"{path}:{number}: {tokens[0]} after END DESIGN")
                if words is None:
                    if tokens[:2] == ["END", "DESIGN"]:
                        ended = True
                        continue
                    if tokens[0] in SECTIONS:
                        if len(tokens) != 3 or not tokens[1].isdigit() or tokens[2] != ";":
                            raise ParseError(f"{path}:{number}: {tokens[0]} without its count")
                        if tokens[0] in seen:
                            raise ParseError(f"{path}:{number}: second {tokens[0]} section")
                        section = tokens[0]
                        seen.add(section)
                        expected = int(tokens[1])
                        count = 0
                        continue
                    if tokens[0] in SKIPPED:
                        skipped = ("END", tokens[0])
                        continue
                    if tokens[0] == "BEGINEXT":
                        skipped = ("ENDEXT",)
                        continue
                    words = tokens
                    start = number
                else:
                    words.extend(tokens)
                if words[-1] == ";":
                    self.header_statement(words[:-1], f"{path}:{start}")
                    words = None

        if skipped is not None or section is not None:
            raise ParseError(f"{path}: file ends inside {skipped[-1] if skipped else section}")
        if words is not None:
            raise ParseError(f"{path}:{start}: file ends inside the statement {words[0]}")
        if not ended:
            raise ParseError(f"{path}: no END DESIGN")
        for name in ("COMPONENTS", "NETS"):
            if name not in seen:
                raise ParseError(f"{path}: no {name} section")

    def header_statement(self, words, where):
        if ";" in words:
            raise ParseError(f"{where}: two statements on one line")
        if words[0] in HEADER:
            self.header[words[0]] = " ".join(words[1:])
        elif words[0] == "ROW":
            if len(words) < 3:
                raise ParseError(f"{where}: row without a site")
            if words[1] in self.rows:
                raise ParseError(f"{where}: row {words[1]} given twice")
            self.rows[words[1]] = " ".join(words[2:])

    def statement(self, section, words, where):
        words.pop()
        if ";" in words:
            raise ParseError(f"{where}: two statements of {section} on one line")
        name = words[1]
        if section == "COMPONENTS":
            table = self.components
            entry = component(words, where)
        elif section == "PINS":
            table = self.pins
            entry = " ".join(words[2:])
        elif section == "SPECIALNETS":
            table = self.special
            entry = net(words, where, None)
        else:
            table = self.nets
            entry = net(words, where, self.components)
        if name in table:
            raise ParseError(f"{where}: {section} gives {name} twice")
        table[name] = entry


# master, placement status, location and orientation
def component(words, where):
    if len(words) < 3 or words[2] == "+":
        raise ParseError(f"{where}: component without a master")
    place = None
    index = 3
    size = len(words)
    while index < size:
        if words[index] != "+" or index + 1 == size:
            index += 1
            continue
        status = words[index + 1]
        if status not in PLACEMENT:
            index += 2
            continue
        if place is not None:
            raise ParseError(f"{where}: component {words[1]} placed twice")
        if status == "UNPLACED":
            place = (status, None, None)
            index += 2
            continue
        point = words[index + 2:index + 7]
        if len(point) != 5 or point[0] != "(" or point[3] != ")" or not integer(point[1]) \
                or not integer(point[2]) or point[4] not in ORIENTATIONS:
            raise ParseError(f"{where}: unreadable place of component {words[1]}: {' '.join(point)}")
        place = (status, f"( {point[1]} {point[2]} )", point[4])
        index += 7
    if place is None:
        place = (None, None, None)
    return (words[2],) + place


def integer(token):
    return token.lstrip("-").isdigit()


# connections, a digest of the wiring and the other properties of a net
# The wiring is compared as its sorted segments, so that the router may write them in another order.
def net(words, where, components):
    name = words[1]
    connections = []
    index = 2
    size = len(words)
    while index < size and words[index] == "(":
        try:
            close = words.index(")", index)
        except ValueError:
            raise ParseError(f"{where}: unclosed connection of net {name}") from None
        if close - index < 3:
            raise ParseError(f"{where}: connection of net {name} without a pin")
        connection = (words[index + 1], words[index + 2])
        if components is not None and connection[0] not in ("PIN", "*") and connection[0] not in components:
            raise ParseError(f"{where}: net {name} names {connection[0]}, which is not a component")
        connections.append(connection)
        index = close + 1
    if index < size and words[index] != "+":
        raise ParseError(f"{where}: unexpected {words[index]} in the connections of net {name}")

    # options, with the shape and style of a special wire kept in its segment
    groups = []
    for group in (" " + " ".join(words[index:])).split(" + ")[1:]:
        keyword = group.split(" ", 1)[0]
        if keyword in SEGMENT_OPTIONS and groups:
            groups[-1].append(group)
        else:
            groups.append([group])

    segments = []
    properties = []
    for parts in groups:
        text = " + ".join(parts)
        keyword, _, rest = text.partition(" ")
        if keyword in WIRING:
            segments.extend(f"{keyword} {segment}" for segment in rest.split(" NEW "))
        else:
            properties.append(text)
    wiring = b""
    if segments:
        segments.sort()
        wiring = hashlib.blake2b("\n".join(segments).encode(), digest_size=16).digest()
    return Net(frozenset(connections), wiring, tuple(sorted(properties)))


def place_text(entry):
    master, status, location, orientation = entry
    if status is None:
        return f"{master} unplaced"
    if location is None:
        return f"{master} {status}"
    return f"{master} {status} {location} {orientation}"


def connection_text(connections):
    return " ".join(f"( {component} {pin} )" for component, pin in sorted(connections))


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def figure(self, line, names=()):
        self.lines.append((line, list(names)))

    def fail(self, line, names):
        self.figure(line, names)
        self.failures.append(line)


def compare(before, after, fillers, prefix):
    report = Report()

    # header and pins
    changes = []
    for keyword in HEADER:
        if before.header.get(keyword) != after.header.get(keyword):
            changes.append(f"{keyword} {before.header.get(keyword, 'missing')} became "
                           f"{after.header.get(keyword, 'missing')}")
    changes.extend(difference("row", before.rows, after.rows))
    if changes:
        report.fail(f"header changed {len(changes)}", changes)
    else:
        report.figure(f"header unchanged (design, units, die area, {len(before.rows)} rows)")

    changes = list(difference("pin", before.pins, after.pins))
    if changes:
        report.fail(f"pins changed {len(changes)}", changes)
    else:
        report.figure(f"pins {len(before.pins)} unchanged")

    # base cells
    base = {name: entry for name, entry in before.components.items() if entry[0] not in fillers}
    kinds = {"moved": [], "resized": [], "reoriented": [], "with placement status changed": [], "removed": []}
    for name, entry in base.items():
        other = after.components.get(name)
        if other is None:
            kinds["removed"].append(f"{name}  {place_text(entry)}")
            continue
        if other == entry:
            continue
        if other[0] != entry[0]:
            kind = "resized"
        elif other[2] != entry[2]:
            kind = "moved"
        elif other[3] != entry[3]:
            kind = "reoriented"
        else:
            kind = "with placement status changed"
        kinds[kind].append(f"{name}  {place_text(entry)}  became  {place_text(other)}")
    changed = sum(len(names) for names in kinds.values())
    report.figure(f"base cells {len(base) - changed} unchanged")
    for kind, names in kinds.items():
        if names:
            report.fail(f"base cells {kind} {len(names)}", names)

    # spares and other new cells
    spares = Counter()
    added = []
    for name, entry in after.components.items():
        if name in base or entry[0] in fillers:
            continue
        if name.startswith(prefix):
            spares[entry[0]] += 1
        else:
            added.append(f"{name}  {place_text(entry)}")
    masters = ", ".join(f"{master} {count}" for master, count in sorted(spares.items()))
    report.figure(f"spares added {sum(spares.values())} (by master {masters or 'none'})")
    if added:
        report.fail(f"non-spare cells added {len(added)}", added)

    # fillers by place, since the filler step may name them afresh
    before_fill = Counter(entry for entry in before.components.values() if entry[0] in fillers)
    after_fill = Counter(entry for entry in after.components.values() if entry[0] in fillers)
    removed = before_fill - after_fill
    report.figure(f"fillers removed {sum(removed.values())} added {sum((after_fill - before_fill).values())}")

    # connections of the base nets
    reconnected = []
    lost = []
    properties = []
    rerouted = []
    for name, entry in before.nets.items():
        other = after.nets.get(name)
        if other is None:
            lost.append(f"{name}  {connection_text(entry.connections)}")
            continue
        if other.connections != entry.connections:
            change = []
            if entry.connections - other.connections:
                change.append(f"lost {connection_text(entry.connections - other.connections)}")
            if other.connections - entry.connections:
                change.append(f"gained {connection_text(other.connections - entry.connections)}")
            reconnected.append(f"{name}  {'  '.join(change)}")
        if other.properties != entry.properties:
            properties.append(f"{name}  + {' + '.join(entry.properties)}  became  + {' + '.join(other.properties)}")
        if other.wiring != entry.wiring:
            rerouted.append(name)
    unchanged = len(before.nets) - len(reconnected) - len(lost)
    report.figure(f"base nets {unchanged} with their connections unchanged")
    if reconnected:
        report.fail(f"base nets reconnected {len(reconnected)}", reconnected)
    if lost:
        report.fail(f"base nets removed {len(lost)}", lost)
    if properties:
        report.fail(f"base nets with other properties changed {len(properties)}", properties)

    # new nets, on new spares alone
    new_spares = {name for name, entry in after.components.items()
                  if name.startswith(prefix) and name not in base and entry[0] not in fillers}
    new_nets = 0
    foreign = []
    for name, entry in after.nets.items():
        if name in before.nets:
            continue
        new_nets += 1
        problems = []
        if not name.startswith(prefix):
            problems.append(f"name without the prefix {prefix}")
        others = [connection for connection in entry.connections if connection[0] not in new_spares]
        if others:
            problems.append(f"connects {connection_text(others)}")
        if problems:
            foreign.append(f"{name}  {'  '.join(problems)}")
    report.figure(f"new nets {new_nets}, {new_nets - len(foreign)} of them on new spares alone")
    if foreign:
        report.fail(f"new nets not of the spares {len(foreign)}", foreign)

    report.figure(f"base nets rerouted {len(rerouted)}", rerouted)

    # supply grid
    changes = []
    for name in before.special.keys() | after.special.keys():
        entry = before.special.get(name)
        other = after.special.get(name)
        if entry is None or other is None:
            changes.append(f"{name}  {'added' if entry is None else 'removed'}")
            continue
        parts = [part for part, differs in (("connections", entry.connections != other.connections),
                                            ("wiring", entry.wiring != other.wiring),
                                            ("properties", entry.properties != other.properties)) if differs]
        if parts:
            changes.append(f"{name}  {' '.join(parts)}")
    if changes:
        report.fail(f"special nets changed {len(changes)}", sorted(changes))
    else:
        report.figure(f"special nets {len(before.special)} unchanged")

    # verdict
    if report.failures:
        verdict = "FAIL  " + ", ".join(report.failures)
    else:
        verdict = (f"PASS  no base cell, base net connection, pin, row or supply net changed, "
                   f"spares added {sum(spares.values())}, base nets rerouted {len(rerouted)}")
    return report, verdict


def difference(kind, before, after):
    for name, text in before.items():
        if name not in after:
            yield f"{kind} {name} removed"
        elif after[name] != text:
            yield f"{kind} {name}  {text}  became  {after[name]}"
    for name in after:
        if name not in before:
            yield f"{kind} {name} added"


def write(report, verdict, arguments):
    lines = [f"before  {arguments.before}", f"after   {arguments.after}"]
    for line, names in report.lines:
        lines.append(line)
        lines.extend(f"  {name}" for name in names)
    lines.append(verdict)
    with open(arguments.out, "w", encoding="utf-8") as out:
        out.write("\n".join(lines) + "\n")

    for line, names in report.lines:
        print(line)
        for name in names[:SHOWN]:
            print(f"  {name}")
        if len(names) > SHOWN:
            print(f"  and {len(names) - SHOWN} more, listed in {arguments.out}")
    print(verdict)


def main():
    parser = argparse.ArgumentParser(description="Compare the routed base before and after the spare step.")
    parser.add_argument("--before", required=True, help="DEF of the routed base")
    parser.add_argument("--after", required=True, help="DEF after the spare step")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells and their nets")
    parser.add_argument("--fill-masters", default=FILL_MASTERS, help="filler masters, separated by commas or spaces")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    fillers = set(arguments.fill_masters.replace(",", " ").split())

    try:
        before = Layout(arguments.before)
        after = Layout(arguments.after)
        report, verdict = compare(before, after, fillers, arguments.prefix)
        write(report, verdict, arguments)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print(f"check_spare_step: {error}", file=sys.stderr)
        return 2
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
