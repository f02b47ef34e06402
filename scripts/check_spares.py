#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter

from flat_netlist import CONSTANTS, TIE_CELL, TIE_PINS, Instance, Netlist, ParseError, display, read_lef

PREFIX = "spare_"
TIE_NAME = "spare_*_tie*"
TIE_MASTER = re.compile(r"sky130_fd_sc_hd__conb_\d+")
BUFFER_MASTER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d|clkdlybuf4s\d+)_\d+")
SCAN_OUT_GATE = "scan_out_gate_*"
FLOP_SCAN_PINS = ("CLK", "SCD", "SCE")
SHOWN = 20
DEF_ESCAPE = re.compile(r"\\(.)")
DEF_SECTIONS = ("COMPONENTS", "PINS", "NETS")
DEF_SKIPPED = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SLOTS", "FILLS",
               "SPECIALNETS", "SCANCHAINS", "GROUPS", "PINPROPERTIES", "BEGINEXT")
DEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "FEEDTHRU": "inout"}
TIE_VALUES = {"HI": "1'b1", "LO": "1'b0"}


class Check:
    def __init__(self):
        self.failures = {}
        self.order = []

    def fail(self, check, message):
        if check not in self.failures:
            self.failures[check] = []
            self.order.append(check)
        self.failures[check].append(message)


# cells and connections of a DEF, in the form of a connected netlist
# The netlist writer leaves out cells without a function, spare diodes among them, which the DEF keeps. Only
# the pin lists of NETS are read, not their routing.
class Layout:
    tied = Netlist.tied

    def __init__(self, path, lef):
        self.path = path
        self.design = None
        self.instances = []
        self.by_name = {}
        self.pins = {}
        self.nets = {}
        self.directions = {}
        self.net_pins = []
        self.read(path)
        self.connect(lef)

    def read(self, path):
        section = None
        skipped = None
        expected = 0
        count = 0
        words = None
        header = False
        ended = False
        seen = set()
        with open(path, encoding="utf-8", errors="strict") as source:
            for number, line in enumerate(source, 1):
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                if skipped is not None:
                    if tokens[:2] == ["END", skipped]:
                        skipped = None
                    continue
                if section is None:
                    if ended:
                        raise ParseError(f"{path}:{number}: {tokens[0]} after END DESIGN")
                    if tokens[0] == "DESIGN" and len(tokens) >= 2:
                        self.design = def_name(tokens[1])
                    elif tokens[0] in DEF_SECTIONS:
                        if len(tokens) < 3 or not tokens[1].isdigit() or tokens[2] != ";":
                            raise ParseError(f"{path}:{number}: {tokens[0]} without its count")
                        if tokens[0] in seen:
                            raise ParseError(f"{path}:{number}: second {tokens[0]} section")
                        section = tokens[0]
                        seen.add(section)
                        expected = int(tokens[1])
                        count = 0
                    elif tokens[0] in DEF_SKIPPED:
                        skipped = tokens[0]
                    elif tokens[:2] == ["END", "DESIGN"]:
                        ended = True
                    continue
                if words is None:
                    if tokens[:2] == ["END", section]:
                        if count != expected:
                            raise ParseError(f"{path}:{number}: {count} statements in {section}, "
                                             f"{expected} announced")
                        section = None
                        continue
                    if tokens[0] != "-" or len(tokens) < 2:
                        raise ParseError(f"{path}:{number}: statement of {section} expected, found {tokens[0]}")
                    words = []
                    header = True
                    start = number
                if header:
                    for token in tokens:
                        if section == "NETS" and token == "+":
                            header = False
                            break
                        words.append(token)
                if tokens[-1] == ";":
                    if words[-1] == ";":
                        words.pop()
                    self.statement(section, words, f"{path}:{start}")
                    count += 1
                    words = None
        if skipped is not None or section is not None or words is not None:
            raise ParseError(f"{path}: file ends inside {skipped or section}")
        if not ended:
            raise ParseError(f"{path}: no END DESIGN")
        for name in ("COMPONENTS", "NETS"):
            if name not in seen:
                raise ParseError(f"{path}: no {name} section")

    def statement(self, section, words, where):
        if section == "COMPONENTS":
            if len(words) < 3:
                raise ParseError(f"{where}: component without a master")
            instance = Instance(words[2], def_name(words[1]), where)
            if instance.name in self.by_name:
                raise ParseError(f"{where}: component {instance.name} given twice")
            self.by_name[instance.name] = instance
            self.instances.append(instance)
        elif section == "PINS":
            if "DIRECTION" in words[:-1]:
                direction = words[words.index("DIRECTION") + 1]
                if direction not in DEF_DIRECTIONS:
                    raise ParseError(f"{where}: direction {direction} of pin {def_name(words[1])}")
                self.directions[def_name(words[1])] = DEF_DIRECTIONS[direction]
        else:
            net = def_name(words[1])
            index = 2
            while index < len(words):
                if words[index] != "(" or index + 3 >= len(words) or ")" not in words[index + 3:]:
                    raise ParseError(f"{where}: unexpected {words[index]} in the pins of net {net}")
                close = words.index(")", index + 3)
                self.net_pins.append((net, def_name(words[index + 1]), def_name(words[index + 2]), where))
                index = close + 1

    def connect(self, lef):
        for instance in self.instances:
            if instance.master not in lef:
                raise ParseError(f"{instance.start}: master {instance.master} is in no LEF read")
            self.pins[instance.name] = {}
        for net, name, pin, where in self.net_pins:
            if name == "*":
                continue
            if name == "PIN":
                if pin not in self.directions:
                    raise ParseError(f"{where}: net {net} has the pin {pin}, which PINS does not give a direction")
                self.nets.setdefault(net, []).append((None, pin, f"{self.directions[pin]}_port"))
                continue
            instance = self.by_name.get(name)
            if instance is None:
                raise ParseError(f"{where}: net {net} names {name}, which is not a component")
            master_pins = lef[instance.master]
            if pin not in master_pins:
                raise ParseError(f"{where}: {instance.master} has no pin {pin} (component {name} on net {net})")
            if master_pins[pin][1] in ("POWER", "GROUND"):
                continue
            if pin in self.pins[name]:
                raise ParseError(f"{where}: pin {pin} of {name} on two nets")
            self.pins[name][pin] = net
            self.nets.setdefault(net, []).append((instance, pin, master_pins[pin][0]))
        self.net_pins = []


def def_name(token):
    return DEF_ESCAPE.sub(r"\1", token)


def signal_pins(master_pins, direction):
    return [pin for pin, (pin_direction, use) in sorted(master_pins.items())
            if pin_direction == direction and use not in ("POWER", "GROUND")]


def readers(netlist, net, source):
    return [(instance, pin, direction) for instance, pin, direction in netlist.nets.get(net, ())
            if (instance, pin) != source and direction in ("input", "inout", "output_port", "inout_port")]


def others(netlist, net, source):
    return [entry for entry in netlist.nets.get(net, ()) if (entry[0], entry[1]) != source]


def pin_name(entry):
    instance, pin, direction = entry
    if instance is None:
        return f"port {pin}"
    return f"{instance.name}.{pin}"


# readers of a spare flop's output, through buffers, that are not scan inputs
def scan_readers(netlist, lef, flop, pin):
    bad = []
    seen = set()
    front = [(flop, pin)]
    while front:
        source = front.pop()
        net = netlist.pins[source[0].name].get(source[1])
        if net is None or net in seen:
            continue
        seen.add(net)
        for entry in readers(netlist, net, source):
            instance, reader_pin, _ = entry
            if instance is None:
                bad.append(pin_name(entry))
            elif instance is flop:
                bad.append(f"its own {reader_pin}")
            elif reader_pin == "SCD" and "CLK" in lef[instance.master]:
                continue
            elif reader_pin == "A" and fnmatch.fnmatchcase(instance.name, SCAN_OUT_GATE):
                continue
            elif reader_pin == "A" and BUFFER_MASTER.fullmatch(instance.master):
                front.append((instance, "X"))
            else:
                bad.append(pin_name(entry))
    return bad


def net_text(net):
    return "an open pin" if net is None else display(net)


def judge_flop(netlist, lef, instance):
    master_pins = lef[instance.master]
    problems = []
    connected = netlist.pins[instance.name]
    for pin in signal_pins(master_pins, "input"):
        if pin in FLOP_SCAN_PINS:
            if connected.get(pin) is None:
                problems.append(f"{pin} open")
            continue
        if not netlist.tied(connected.get(pin)):
            problems.append(f"{pin} on {net_text(connected.get(pin))} not tied")
    for pin in signal_pins(master_pins, "output"):
        net = connected.get(pin)
        if pin == "Q" and (net is None or not readers(netlist, net, (instance, pin))):
            problems.append("Q unconnected")
            continue
        if net is None:
            continue
        for reader in scan_readers(netlist, lef, instance, pin):
            problems.append(f"{pin} reaches {reader} which is not a scan input")
    return problems


def judge_idle(netlist, instance, master_pins):
    problems = []
    connected = netlist.pins[instance.name]
    for pin in signal_pins(master_pins, "input"):
        if not netlist.tied(connected.get(pin)):
            problems.append(f"input {pin} on {net_text(connected.get(pin))} not tied")
    for pin in signal_pins(master_pins, "output"):
        net = connected.get(pin)
        if net is not None and others(netlist, net, (instance, pin)):
            problems.append(f"output {pin} connected to {display(net)}")
    return problems


def judge_used(netlist, instance, master_pins):
    problems = []
    connected = netlist.pins[instance.name]
    inputs = signal_pins(master_pins, "input")
    outputs = signal_pins(master_pins, "output")
    for pin in inputs:
        if connected.get(pin) is None:
            problems.append(f"input {pin} open")
    if outputs:
        if not any(connected.get(pin) is not None and readers(netlist, connected[pin], (instance, pin))
                   for pin in outputs):
            problems.append(f"output {'/'.join(outputs)} read by nothing")
    elif not any(connected.get(pin) is not None and not netlist.tied(connected[pin])
                 and others(netlist, connected[pin], (instance, pin)) for pin in inputs):
        problems.append("on no net of the logic")
    return problems


# what a pin is on, by kind, so that a netlist's constants and assigns compare with a DEF's tie nets
def connection(design, instance, pin):
    net = design.pins[instance.name].get(pin)
    if design.tied(net):
        return "tied", "tied"
    if net is None or not others(design, net, (instance, pin)):
        return "open", "open"
    return "signal", f"on the signal net {display(net)}"


# names that the netlist's assign statements join to each net, as the DEF writes them
def net_aliases(netlist):
    aliases = {}
    for name in netlist.parent:
        aliases.setdefault(netlist.root(name), {display(netlist.root(name))}).add(display(name))
    return aliases


def tie_value(design, net):
    for instance, pin, _ in design.nets.get(net, ()):
        if instance is not None and pin in TIE_PINS and TIE_CELL.fullmatch(instance.master):
            return TIE_VALUES[pin]
    return None


def net_description(net):
    if net in CONSTANTS:
        return f"the constant {net[-1]}"
    return display(net)


# whether a spare pin is on the same net in the netlist and in the DEF
# Names agree apart from escapes and the assign statements that join nets of the netlist. The netlist writer
# may give a tied pin a constant where the DEF has a tie cell's net, so a constant agrees with a tied net of the
# same value. Two open pins agree whatever their nets are named.
def same_net(netlist, aliases, instance, layout, placed, pin):
    net = netlist.pins[instance.name].get(pin)
    placed_net = layout.pins[placed.name].get(pin)
    if connection(netlist, instance, pin)[0] == "open":
        return True
    if net in CONSTANTS:
        return layout.tied(placed_net) and tie_value(layout, placed_net) == net
    return placed_net in aliases.get(net, {display(net)})


# a spare without an output that the netlist leaves out, a diode
# The bank ties its pin low with those of its group. A pin that is open, or whose net reaches nothing else, is
# as free as a tied one.
def judge_physical(layout, instance, master_pins):
    problems = []
    open_pins = 0
    for pin in signal_pins(master_pins, "input") + signal_pins(master_pins, "inout"):
        kind, text = connection(layout, instance, pin)
        if kind == "open":
            open_pins += 1
        elif kind == "signal":
            problems.append(f"{pin} {text}")
    return problems, open_pins


def read_list(path):
    names = []
    with open(path, encoding="utf-8") as source:
        for line in source:
            name = line.split("#", 1)[0].strip()
            if name:
                names.append(name.lstrip("\\"))
    return names


# spare components of a DEF with their masters and places
def spare_places(path):
    places = {}
    inside = False
    statement = []
    with open(path, encoding="utf-8", errors="strict") as source:
        for number, line in enumerate(source, 1):
            tokens = line.split()
            if not inside:
                inside = tokens[:1] == ["COMPONENTS"]
                continue
            if tokens[:2] == ["END", "COMPONENTS"]:
                return places
            statement += tokens
            if not statement or statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise ParseError(f"{path}:{number}: component statement expected")
            name = statement[1].lstrip("\\")
            if name.startswith(PREFIX):
                place = None
                for index, token in enumerate(statement):
                    if token in ("PLACED", "FIXED") and statement[index + 1:index + 2] == ["("]:
                        place = tuple(statement[index + 2:index + 4] + statement[index + 5:index + 6])
                if place is None or len(place) != 3:
                    raise ParseError(f"{path}:{number}: {name} has no placement")
                places[name] = (statement[2],) + place
            statement = []
    raise ParseError(f"{path}: no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a flat netlist and check their ties.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True, action="append",
                        help="cell LEF, and one for each macro of the netlist")
    parser.add_argument("--eco-spares", help="spares that the ECO connected, one instance name a line")
    parser.add_argument("--allow-none", action="store_true", help="pass a netlist without spares")
    parser.add_argument("--def", dest="layout", help="the same design's DEF, which also holds the spare diodes")
    parser.add_argument("--start", metavar="DEF",
                        help="the start's DEF, whose every spare must stand unchanged and whose tie cells may drive "
                             "spares alone")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        lef = read_lef(arguments.lef)
        netlist = Netlist(arguments.netlist)
        netlist.connect(lef)
        listed = read_list(arguments.eco_spares) if arguments.eco_spares else None
        layout = Layout(arguments.layout, lef) if arguments.layout else None
        if layout is not None and layout.design != netlist.module:
            raise ParseError(f"{arguments.layout}: design {layout.design}, but the netlist's module is "
                             f"{display(netlist.module)}")
        if arguments.start and not arguments.layout:
            raise ParseError("--start needs the layout's DEF")
        start_places = spare_places(arguments.start) if arguments.start else None
        layout_places = spare_places(arguments.layout) if arguments.start else None
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print(f"check_spares: {error}", file=sys.stderr)
        return 2

    check = Check()
    eco = listed is not None
    rows = []
    ties = []
    used_names = set(listed or ())

    # spares by kind
    for instance in netlist.instances:
        if not instance.name.startswith(PREFIX):
            continue
        master_pins = lef[instance.master]
        if fnmatch.fnmatchcase(instance.name, TIE_NAME):
            ties.append(instance)
            if not TIE_MASTER.fullmatch(instance.master):
                check.fail("spare_ties", f"{instance.name} is a {instance.master}, not a tie cell")
            continue
        if "CLK" in master_pins:
            problems = judge_flop(netlist, lef, instance)
            state = "flop"
            if instance.name in used_names:
                problems.append("listed as used by the ECO, which adds no flip-flop")
            for problem in problems:
                check.fail("spare_flops", f"{instance.name}: {problem}")
        elif eco and instance.name in used_names:
            problems = judge_used(netlist, instance, master_pins)
            state = "used"
            for problem in problems:
                check.fail("spare_gates", f"{instance.name}: used by the ECO but {problem}")
        else:
            problems = judge_idle(netlist, instance, master_pins)
            state = "tied" if not any(problem.startswith("input") for problem in problems) else "untied"
            for problem in problems:
                if eco:
                    check.fail("spare_gates", f"{instance.name}: {problem} and not accounted for by the ECO list")
                else:
                    check.fail("spare_gates", f"{instance.name}: {problem}")
        rows.append((instance.name, instance.master, state, "; ".join(problems), "netlist"))

    # spares of the DEF against the netlist, and those that the DEF alone holds
    physical = 0
    if layout is not None:
        aliases = net_aliases(netlist)
        for instance in netlist.instances:
            if not instance.name.startswith(PREFIX):
                continue
            placed = layout.by_name.get(instance.name)
            if placed is None:
                check.fail("spare_layout", f"{instance.name} is in the netlist but not in the DEF")
            elif placed.master != instance.master:
                check.fail("spare_layout", f"{instance.name} is a {instance.master} in the netlist but a "
                           f"{placed.master} in the DEF")
            else:
                master_pins = lef[instance.master]
                for pin in signal_pins(master_pins, "input") + signal_pins(master_pins, "output"):
                    kind, text = connection(netlist, instance, pin)
                    placed_kind, placed_text = connection(layout, placed, pin)
                    if kind != placed_kind:
                        check.fail("spare_layout", f"{instance.name}: {pin} {text} in the netlist but {placed_text} "
                                   "in the DEF")
                    elif not same_net(netlist, aliases, instance, layout, placed, pin):
                        net = netlist.pins[instance.name][pin]
                        placed_net = layout.pins[placed.name][pin]
                        check.fail("spare_layout", f"{instance.name}: {pin} on {net_description(net)} in the netlist "
                                   f"but on {placed_net} in the DEF")
        for instance in layout.instances:
            if not instance.name.startswith(PREFIX) or instance.name in netlist.by_name:
                continue
            master_pins = lef[instance.master]
            if signal_pins(master_pins, "output"):
                check.fail("spare_layout", f"{instance.name}, a {instance.master}, is in the DEF but not in the "
                           "netlist")
                continue
            physical += 1
            if eco and instance.name in used_names:
                problems = judge_used(layout, instance, master_pins)
                state = "used"
                for problem in problems:
                    check.fail("spare_gates", f"{instance.name}: used by the ECO but {problem}")
            else:
                problems, open_pins = judge_physical(layout, instance, master_pins)
                state = "untied" if problems else "open" if open_pins else "tied"
                for problem in problems:
                    if eco:
                        check.fail("spare_gates", f"{instance.name}: {problem} and not accounted for by the ECO list")
                    else:
                        check.fail("spare_gates", f"{instance.name}: {problem}, but the netlist uses no spare")
            rows.append((instance.name, instance.master, state, "; ".join(problems), "DEF"))

    # the ECO's list against the netlist
    if eco:
        kinds = {row[0]: row[2] for row in rows}
        if not listed:
            check.fail("eco_list", f"{arguments.eco_spares} names no spare")
        for name in sorted(set(listed)):
            if name in kinds:
                continue
            if name in netlist.by_name and fnmatch.fnmatchcase(name, TIE_NAME):
                check.fail("eco_list", f"{name} is a tie cell")
            elif name in netlist.by_name:
                check.fail("eco_list", f"{name} is not a spare")
            else:
                check.fail("eco_list", f"{name} is not in the netlist{' or the DEF' if layout else ''}")
        for name, count in sorted(Counter(listed).items()):
            if count > 1:
                check.fail("eco_list", f"{name} listed {count} times")

    if not rows and not arguments.allow_none:
        where = "the netlist or the DEF" if layout else "the netlist"
        check.fail("spares", f"no spare (no instance named {PREFIX}*) in {where}")

    # tie cells and what they drive, in the DEF where it is given, so that the diodes count
    tie_rows = []
    for tie in ties:
        design = netlist
        if layout is not None and tie.name in layout.by_name:
            design = layout
            tie = layout.by_name[tie.name]
        spare_pins = 0
        other_pins = 0
        nets = []
        for pin in ("HI", "LO"):
            net = design.pins[tie.name].get(pin)
            if net is None:
                continue
            nets.append(display(net))
            for instance, _, _ in readers(design, net, (tie, pin)):
                if instance is not None and instance.name.startswith(PREFIX):
                    spare_pins += 1
                else:
                    other_pins += 1
        tie_rows.append((tie.name, tie.master, " ".join(nets) or "-", spare_pins, other_pins))
        if start_places is not None and other_pins:
            check.fail("spare_ties", f"{tie.name} drives {other_pins} pins other than spares")

    # every spare of the start in its place
    if start_places is not None:
        if not start_places and not arguments.allow_none:
            check.fail("spare_start", f"{arguments.start}: no spare (no component named {PREFIX}*)")
        for name, place in sorted(start_places.items(), key=lambda item: natural(item[0])):
            if name not in layout_places:
                check.fail("spare_start", f"{name} of the start is missing")
            elif layout_places[name] != place:
                check.fail("spare_start", f"{name} is {' '.join(layout_places[name])}, in the start "
                           f"{' '.join(place)}")
        for name in sorted(set(layout_places) - set(start_places), key=natural):
            check.fail("spare_start", f"{name} is not in the start")

    try:
        write_report(arguments, eco, rows, tie_rows, check)
    except OSError as error:
        print(f"check_spares: {error}", file=sys.stderr)
        return 2

    # verdict
    states = Counter(row[2] for row in rows)
    flops = states["flop"]
    gates = len(rows) - flops
    summaries = {
        "spares": f"{len(rows)} spares and {len(ties)} tie cells" if rows else "no spare, allowed",
        "spare_flops": f"{flops} flip-flops with tied inputs and Q into scan inputs alone",
        "spare_gates": f"{gates} gates and diodes: {states['tied']} tied, {states['open']} open, "
                       f"{states['used']} used",
        "spare_ties": f"{len(ties)} tie cells",
    }
    if layout is not None:
        summaries["spare_layout"] = (f"{len(rows) - physical + len(ties)} spares and tie cells of the netlist in the "
                                     f"DEF with their masters and nets, diodes in the DEF alone: {physical}")
    if eco:
        summaries["eco_list"] = f"{len(set(listed))} spares listed, all of them spare gates or diodes"
    if start_places is not None:
        summaries["spare_start"] = (f"{len(start_places)} spares and tie cells of the start in their places, "
                                    "tie cells driving spares alone")
    for name, summary in summaries.items():
        if name not in check.failures:
            print(f"PASS  {name:<12} {summary}")
    for name in check.order:
        messages = check.failures[name]
        for message in messages[:SHOWN]:
            print(f"FAIL  {name:<12} {message}")
        if len(messages) > SHOWN:
            print(f"FAIL  {name:<12} and {len(messages) - SHOWN} more, listed in {arguments.out}")
    if check.order:
        print(f"{sum(len(messages) for messages in check.failures.values())} spare checks failed")
        return 1
    return 0


def write_report(arguments, eco, rows, tie_rows, check):
    mode = f"ECO, with the used spares of {arguments.eco_spares}" if eco else "base"
    inputs = f"{arguments.netlist} and {arguments.layout}" if arguments.layout else arguments.netlist
    lines = [f"Spares of {inputs}", f"mode: {mode}", ""]

    width = max([len(row[0]) for row in rows] + [8])
    master_width = max([len(row[1]) for row in rows] + [6])
    lines.append(f"{'instance':<{width}}  {'master':<{master_width}}  {'state':<6}  {'from':<7}  problem")
    for name, master, state, problems, source in sorted(rows, key=lambda row: natural(row[0])):
        lines.append(f"{name:<{width}}  {master:<{master_width}}  {state:<6}  {source:<7}  {problems}".rstrip())
    lines.append("")

    width = max([len(row[0]) for row in tie_rows] + [8])
    lines.append(f"{'tie cell':<{width}}  {'master':<24}  {'spare pins':>10}  {'other pins':>10}  net")
    for name, master, nets, spare_pins, other_pins in sorted(tie_rows, key=lambda row: natural(row[0])):
        lines.append(f"{name:<{width}}  {master:<24}  {spare_pins:>10}  {other_pins:>10}  {nets}")
    lines.append("")

    masters = Counter(row[1] for row in rows)
    tie_masters = Counter(row[1] for row in tie_rows)
    lines.append(f"{'master':<40}  {'spares':>6}  {'ties':>6}")
    for master in sorted(set(masters) | set(tie_masters)):
        lines.append(f"{master:<40}  {masters[master]:>6}  {tie_masters[master]:>6}")
    lines.append(f"{'total':<40}  {len(rows):>6}  {len(tie_rows):>6}")
    lines.append("")

    states = Counter(row[2] for row in rows)
    lines.append("state   spares")
    for state in ("tied", "open", "used", "flop", "untied"):
        lines.append(f"{state:<6}  {states[state]:>6}")
    lines.append("")

    if check.order:
        for name in check.order:
            for message in check.failures[name]:
                lines.append(f"FAIL  {name:<12} {message}")
    else:
        lines.append("PASS")
    with open(arguments.out, "w", encoding="utf-8") as report:
        report.write("\n".join(lines) + "\n")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


if __name__ == "__main__":
    sys.exit(main())
