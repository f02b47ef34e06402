#!/usr/bin/env python3
import fnmatch
import re
import sys

from flat_netlist import Netlist, ParseError, display

PREFIX = "spare_"
TIE_NAME = "spare_*_tie*"
FLOP_MASTER = re.compile(r"sky130_fd_sc_hd__\w*df\w*")
BUFFER_MASTER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d|clkdlybuf4s\d+)_\d+")
SCAN_OUT_GATE = "scan_out_gate_*"
FLOP_PASS_PINS = ("CLK", "SCD", "SCE", "Q", "Q_N")


class Refused(Exception):
    pass


def verilog(net):
    return f"{net} " if net.startswith("\\") else net


def others(netlist, net, instance, pin):
    return [entry for entry in netlist.nets.get(net, ()) if (entry[0], entry[1]) != (instance, pin)]


def unused(netlist, instance):
    for pin, net in netlist.pins[instance.name].items():
        if net is not None and not netlist.tied(net) and others(netlist, net, instance, pin):
            return False
    return True


# readers of a spare flip-flop's output take the net of its scan input instead
def bypass(netlist, flop, assigned):
    pins = netlist.pins[flop.name]
    for pin, net in pins.items():
        if pin not in FLOP_PASS_PINS and not netlist.tied(net):
            raise Refused(f"{flop.name}: {pin} on {display(net) if net else 'an open pin'} is not tied")
    if pins.get("Q_N") is not None and others(netlist, pins["Q_N"], flop, "Q_N"):
        raise Refused(f"{flop.name}: Q_N is connected")
    output = pins.get("Q")
    if output is None:
        return None, []
    if output in assigned:
        raise Refused(f"{flop.name}: Q net {display(output)} is joined by an assign statement")
    readers = others(netlist, output, flop, "Q")
    for instance, pin, _ in readers:
        if instance is None:
            raise Refused(f"{flop.name}: Q reaches port {pin}")
        scan = pin == "SCD" or (pin == "A" and (fnmatch.fnmatchcase(instance.name, SCAN_OUT_GATE)
                                                or BUFFER_MASTER.fullmatch(instance.master)))
        if not scan:
            raise Refused(f"{flop.name}: Q reaches {instance.name}.{pin}, which is not a scan input")
    if readers and pins.get("SCD") is None:
        raise Refused(f"{flop.name}: SCD is open while Q is read")
    return output, readers


def main():
    if len(sys.argv) != 3:
        print("usage: strip_spares.py IN.v OUT.v", file=sys.stderr)
        return 2
    source, target = sys.argv[1:]
    try:
        netlist = Netlist(source)
        netlist.connect()
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print(f"strip_spares: {error}", file=sys.stderr)
        return 2

    spares = [instance for instance in netlist.instances if instance.name.startswith(PREFIX)]
    if not spares:
        with open(target, "w", encoding="utf-8") as copy:
            copy.write(netlist.text)
        print(f"no spare in {source}, copied unchanged to {target}")
        return 0

    # spares to remove
    ties = [instance for instance in spares if fnmatch.fnmatchcase(instance.name, TIE_NAME)]
    flops = [instance for instance in spares if instance not in ties and
             ("CLK" in netlist.pins[instance.name] or FLOP_MASTER.fullmatch(instance.master))]
    gates = [instance for instance in spares if instance not in ties and instance not in flops]
    idle = [instance for instance in gates if unused(netlist, instance)]
    removed = set(flops) | set(idle)

    # scan chains closed over the removed flip-flops
    assigned = {net for left, right, _ in netlist.assigns for net in left + right}
    scan_input = {}
    rewired = {}
    try:
        for flop in flops:
            output, readers = bypass(netlist, flop, assigned)
            if output is None:
                continue
            scan_input[output] = netlist.pins[flop.name]["SCD"]
            for instance, pin, _ in readers:
                if instance not in removed:
                    rewired.setdefault(instance.name, {})[pin] = output
    except Refused as error:
        print(f"strip_spares: {error}", file=sys.stderr)
        return 1
    for pins in rewired.values():
        for pin, net in pins.items():
            seen = set()
            while net in scan_input:
                if net in seen:
                    print(f"strip_spares: spare flip-flops in a loop at {display(net)}", file=sys.stderr)
                    return 1
                seen.add(net)
                net = scan_input[net]
            pins[pin] = net

    # tie cells that drive nothing that is left
    idle_ties = []
    for tie in ties:
        driven = False
        for pin, net in netlist.pins[tie.name].items():
            if net is None:
                continue
            for instance, _, _ in others(netlist, net, tie, pin):
                if instance is None or instance not in removed:
                    driven = True
        if not driven:
            idle_ties.append(tie)
    removed |= set(idle_ties)

    # the copy
    text = netlist.text
    edits = []
    for instance in removed:
        start = text.rfind("\n", 0, instance.start) + 1
        if text[start:instance.start].strip():
            start = instance.start
        end = instance.end
        if text.startswith("\n", end):
            end += 1
        edits.append((start, end, ""))
    for name, pins in rewired.items():
        for pin, _, text_start, text_end in netlist.by_name[name].connections:
            if pin in pins:
                edits.append((text_start, text_end, verilog(pins[pin])))
    edits.sort()
    parts = []
    position = 0
    for start, end, replacement in edits:
        parts.append(text[position:start])
        parts.append(replacement)
        position = end
    parts.append(text[position:])
    with open(target, "w", encoding="utf-8") as copy:
        copy.write("".join(parts))

    kept = len(gates) - len(idle)
    print(f"removed {len(removed)} cells from {source}: {len(flops)} spare flip-flops, {len(idle)} unused spare "
          f"gates and diodes and {len(idle_ties)} tie cells")
    print(f"kept {kept} used spares and {len(ties) - len(idle_ties)} tie cells, "
          f"closed {sum(len(pins) for pins in rewired.values())} scan connections over the removed flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
