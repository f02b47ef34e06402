#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter

from flat_netlist import Netlist, ParseError, display, read_lef

PREFIX = "spare_"
TIE_NAME = "spare_*_tie*"
TIE_MASTER = re.compile(r"sky130_fd_sc_hd__conb_\d+")
BUFFER_MASTER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d|clkdlybuf4s\d+)_\d+")
SCAN_OUT_GATE = "scan_out_gate_*"
FLOP_SCAN_PINS = ("CLK", "SCD", "SCE")
SHOWN = 20


class Check:
    def __init__(self):
        self.failures = {}
        self.order = []

    def fail(self, check, message):
        if check not in self.failures:
            self.failures[check] = []
            self.order.append(check)
        self.failures[check].append(message)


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


def read_list(path):
    names = []
    with open(path, encoding="utf-8") as source:
        for line in source:
            name = line.split("#", 1)[0].strip()
            if name:
                names.append(name.lstrip("\\"))
    return names


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a flat netlist and check their ties.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True, action="append",
                        help="cell LEF, and one for each macro of the netlist")
    parser.add_argument("--eco-spares", help="spares that the ECO connected, one instance name a line")
    parser.add_argument("--allow-none", action="store_true", help="pass a netlist without spares")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        lef = read_lef(arguments.lef)
        netlist = Netlist(arguments.netlist)
        netlist.connect(lef)
        listed = read_list(arguments.eco_spares) if arguments.eco_spares else None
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
        rows.append((instance.name, instance.master, state, "; ".join(problems)))

    # the ECO's list against the netlist
    if eco:
        kinds = {name: state for name, _, state, _ in rows}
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
                check.fail("eco_list", f"{name} is not in the netlist")
        for name, count in sorted(Counter(listed).items()):
            if count > 1:
                check.fail("eco_list", f"{name} listed {count} times")

    if not rows and not arguments.allow_none:
        check.fail("spares", f"no spare (no instance named {PREFIX}*) in the netlist")

    # tie cells and what they drive
    tie_rows = []
    for tie in ties:
        spare_pins = 0
        other_pins = 0
        nets = []
        for pin in ("HI", "LO"):
            net = netlist.pins[tie.name].get(pin)
            if net is None:
                continue
            nets.append(display(net))
            for instance, _, _ in readers(netlist, net, (tie, pin)):
                if instance is not None and instance.name.startswith(PREFIX):
                    spare_pins += 1
                else:
                    other_pins += 1
        tie_rows.append((tie.name, tie.master, " ".join(nets) or "-", spare_pins, other_pins))

    try:
        write_report(arguments, eco, rows, tie_rows, check)
    except OSError as error:
        print(f"check_spares: {error}", file=sys.stderr)
        return 2

    # verdict
    states = Counter(state for _, _, state, _ in rows)
    flops = states["flop"]
    gates = len(rows) - flops
    summaries = {
        "spares": f"{len(rows)} spares and {len(ties)} tie cells" if rows else "no spare, allowed",
        "spare_flops": f"{flops} flip-flops with tied inputs and Q into scan inputs alone",
        "spare_gates": f"{gates} gates and diodes: {states['tied']} tied, {states['used']} used",
        "spare_ties": f"{len(ties)} tie cells",
    }
    if eco:
        summaries["eco_list"] = f"{len(set(listed))} spares listed, all of them spare gates in the netlist"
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
    lines = [f"Spares of {arguments.netlist}", f"mode: {mode}", ""]

    width = max([len(row[0]) for row in rows] + [8])
    master_width = max([len(row[1]) for row in rows] + [6])
    lines.append(f"{'instance':<{width}}  {'master':<{master_width}}  {'state':<6}  problem")
    for name, master, state, problems in sorted(rows, key=lambda row: natural(row[0])):
        lines.append(f"{name:<{width}}  {master:<{master_width}}  {state:<6}  {problems}".rstrip())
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
    for state in ("tied", "used", "flop", "untied"):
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
