"""Revision strap check on a netlist or a DEF.

The revision field of ID comes from eight tie cells, one a bit. Each must be there by name, of the tie master,
with one output on its read term and the other open; the value is the byte that the connected outputs give.

usage: check_strap.py LAYOUT [--value 0xNN]
LAYOUT is a Verilog netlist (.v) or a DEF (.def). Exit 0 on a pass, 1 on a failing strap, 2 when the file
cannot be read.
"""
import argparse
import re
import sys

STRAP = "u_regs.u_revision_strap.g_bit[{}].u_tie"
MASTER = "sky130_fd_sc_hd__conb_1"
OUTPUTS = ("HI", "LO")


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def read_verilog(text):
    cells = {}
    net_pins = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin] = plain(net) if net else ""
            if net:
                net_pins.setdefault(plain(net), []).append((plain(name), pin))
        cells[plain(name)] = (master, pins)
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        for net in (target, source):
            net_pins.setdefault(plain(net), []).append(("assign", net))
    if not cells:
        raise ValueError("no cell instance")
    return cells, net_pins


def read_def(text):
    cells = {}
    net_pins = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise ValueError("no COMPONENTS or NETS section")
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        cells[plain(name)] = (master, {})
    for statement in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        net = plain(head.group(1))
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+ ROUTED")[0]):
            inst = plain(inst)
            net_pins.setdefault(net, []).append((inst, pin))
            if inst in cells:
                cells[inst][1][pin] = net
    if not cells:
        raise ValueError("no component")
    return cells, net_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--value")
    args = parser.parse_args()
    try:
        with open(args.layout) as file:
            text = file.read()
        cells, net_pins = read_def(text) if args.layout.endswith(".def") else read_verilog(text)
    except (OSError, ValueError) as error:
        print(f"{args.layout}: cannot read the layout: {error}")
        return 2

    failures = []
    value = 0
    for bit in range(8):
        name = STRAP.format(bit)
        if name not in cells:
            failures.append(f"bit {bit}: no cell {name}")
            continue
        master, pins = cells[name]
        if master != MASTER:
            failures.append(f"bit {bit}: {name} is a {master}")
            continue
        loads = {}
        for output in OUTPUTS:
            net = pins.get(output, "")
            loads[output] = [pin for pin in net_pins.get(net, []) if pin[0] != name] if net else []
        used = [output for output in OUTPUTS if loads[output]]
        if len(used) != 1:
            failures.append(f"bit {bit}: {len(used)} outputs of {name} have loads")
            continue
        output = used[0]
        if len(loads[output]) != 1:
            failures.append(f"bit {bit}: {output} of {name} has {len(loads[output])} loads")
            continue
        reader, pin = loads[output][0]
        if reader == "assign" or reader not in cells:
            failures.append(f"bit {bit}: {output} of {name} reaches no cell")
            continue
        if output == "HI":
            value |= 1 << bit
        print(f"bit {bit}: {name} {output} -> {reader}/{pin} ({cells[reader][0]})")

    if not failures:
        print(f"strap value 0x{value:02X}")
        if args.value is not None and value != int(args.value, 16):
            failures.append(f"strap value 0x{value:02X}, expected {args.value}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{args.layout}: strap {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
