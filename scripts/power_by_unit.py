#!/usr/bin/env python3
import argparse
import math
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "HI", "LO", "dout0", "dout1"}
CLOCK_PINS = {"CLK", "CLK_N", "clk0", "clk1"}
CLOCK_PREFIXES = ("clkbuf_", "clkload", "clkinv")
PHYSICAL_CELL = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
DIODE_CELL = re.compile(r"__diode_")
BUFFER_CELL = re.compile(r"__(clk)?(buf|inv|dlygate|clkdlybuf)")
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(([^()]*)\)\s*(?:,|$)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(\[\d+\])?|\d+'[bB][01xXzZ]+")
LANE = re.compile(r"g_lane\[(\d+)\]")
TOLERANCE_MW = 0.01


def fail(message):
    sys.exit(f"power_by_unit: {message}")


def read_power(path):
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}:1: header is not {' '.join(HEADER)}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} columns instead of {len(HEADER)}")
        try:
            figures = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: figure is not a number: {line}")
        if not all(math.isfinite(figure) for figure in figures):
            fail(f"{path}:{number}: figure is not finite: {line}")
        if fields[0] in power:
            fail(f"{path}:{number}: instance {fields[0]} listed twice")
        power[fields[0]] = (fields[1], figures[3])
    return power


def read_netlist(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    cells = {}
    sequential = set()
    loads = {}
    outputs = {}
    ports = set()
    line = 1
    for statement in text.split(";"):
        first = line + statement.count("\n") - statement.lstrip().count("\n")
        where = f"{path}:{first}"
        line += statement.count("\n")
        words = statement.split()
        if words and words[0] == "module" and cells:
            fail(f"{where}: second module, the netlist must be flat")
        if not words or words[0] in ("module", "endmodule", "wire", "input", "inout"):
            continue
        if words[0] == "output":
            ports.add(words[-1])
            continue
        match = INSTANCE.fullmatch(statement.strip())
        if not match:
            fail(f"{where}: cannot parse statement starting {' '.join(words[:2])}")
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        cells[name] = cell
        outputs[name] = []
        position = 0
        while position < len(body):
            connection = CONNECTION.match(body, position)
            if not connection:
                fail(f"{where}: cannot parse connections of {name}")
            position = connection.end()
            pin = connection.group(1)
            if pin in CLOCK_PINS:
                sequential.add(name)
            for net in connection.group(2).strip().strip("{}").split(","):
                net = net.strip()
                if net and not NET.fullmatch(net):
                    fail(f"{where}: cannot parse net {net} of {name}")
                if not net or "'" in net:
                    continue
                if pin in OUTPUT_PINS:
                    outputs[name].append(net)
                else:
                    loads.setdefault(net, []).append((name, pin))
    return cells, sequential, loads, outputs, ports


def unit_of(name):
    if ".u_sram.u_macro" in name:
        return "memories"
    if ".u_sram.u_write_gate" in name or ".u_sram.u_read_gate" in name:
        return "memory clock gates"
    return name.split(".")[0]


def attribute(netlist):
    cells, sequential, loads, outputs, ports = netlist
    clock_nets = {}

    def is_port(net):
        return net.split("[")[0] in ports

    # a net is part of the clock tree if it reaches clock pins only, through unnamed buffers
    def is_clock(net):
        if net not in clock_nets:
            clock_nets[net] = False
            sinks = loads.get(net, [])
            clock_nets[net] = bool(sinks) and not is_port(net) and all(
                pin in CLOCK_PINS or ("." not in sink and BUFFER_CELL.search(cells[sink])
                                      and outputs[sink] and all(is_clock(driven) for driven in outputs[sink]))
                for sink, pin in sinks)
        return clock_nets[net]

    # follow unnamed cells forward to the unit of the nearest named instance
    def trace(name):
        if name.startswith(CLOCK_PREFIXES) or (outputs[name] and all(is_clock(net) for net in outputs[name])):
            return "clock tree"
        seen = {name}
        frontier = [name]
        reaches_port = False
        while frontier:
            units = set()
            following = []
            for current in frontier:
                for net in outputs[current]:
                    reaches_port = reaches_port or is_port(net)
                    for sink, pin in loads.get(net, []):
                        if sink in seen:
                            continue
                        seen.add(sink)
                        if "." in sink:
                            units.add(sink.split(".")[0])
                        elif sink not in sequential:
                            following.append(sink)
            if units:
                return min(units)
            frontier = following
        return "ports" if reaches_port else "other"

    return {name: unit_of(name) if "." in name else trace(name) for name in cells}


def main():
    parser = argparse.ArgumentParser(description="Power in mW by unit of the design.")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="final flat Verilog netlist of the same layout")
    parser.add_argument("--macro-mw", type=float, help="access power added per memory instance")
    arguments = parser.parse_args()

    power = read_power(arguments.instances)
    netlist = read_netlist(arguments.netlist)
    units = attribute(netlist)
    cells = netlist[0]

    missing = sorted(set(units) - set(power))
    if missing:
        fail(f"{missing[0]} and {len(missing) - 1} more netlist instances are not in {arguments.instances}")
    # The netlist leaves out physical cells. Fillers, taps and decaps are skipped only while they draw
    # exactly nothing, and antenna diodes, which have no fanout to follow, are counted under other.
    for name, (cell, figure) in power.items():
        if name in units:
            continue
        if DIODE_CELL.search(cell):
            units[name] = "other"
        elif not PHYSICAL_CELL.search(cell) or figure != 0.0:
            fail(f"{name} ({cell}) of {arguments.instances} is not in the netlist")

    # sum by unit
    sums = {}
    counts = {}
    for name, unit in units.items():
        sums[unit] = sums.get(unit, 0.0) + power[name][1] * 1e3
        counts[unit] = counts.get(unit, 0) + 1
    lanes = sorted((int(LANE.fullmatch(unit).group(1)), unit) for unit in sums if LANE.fullmatch(unit))
    lane_rows = [(f"lane {number}", counts[unit], sums[unit]) for number, unit in lanes]
    fixed = ["memories", "memory clock gates", "clock tree", "ports", "other"]
    named = [unit for unit in sorted(sums) if unit not in fixed and not LANE.fullmatch(unit)]
    rows = [(unit, counts[unit], sums[unit]) for unit in named]
    if lane_rows:
        rows.append(("lanes", sum(row[1] for row in lane_rows), sum(row[2] for row in lane_rows)))
    rows += [(unit, counts.get(unit, 0), sums.get(unit, 0.0)) for unit in fixed]
    expected = sum(figure for cell, figure in power.values()) * 1e3
    if arguments.macro_mw is not None:
        memories = sum(1 for cell in cells.values() if cell.startswith("sky130_sram"))
        rows.append((f"memory access allowance (specification, {arguments.macro_mw:g} mW each)",
                     memories, memories * arguments.macro_mw))
        expected += memories * arguments.macro_mw

    # check the total
    total = sum(row[2] for row in rows)
    if abs(total - expected) > TOLERANCE_MW:
        fail(f"units sum to {total:.3f} mW but the instance table to {expected:.3f} mW")
    rows.append(("Total", len(units), total))

    # simple table
    width = max(len(row[0]) for row in rows)
    rule = f"{'=' * width}  =========  ==========  ========="
    print(rule)
    print(f"{'Unit':<{width}}  Instances  Power (mW)  Share (%)")
    print(rule)
    for row in rows:
        for unit, count, milliwatts in [row] + (lane_rows if row[0] == "lanes" else []):
            print(f"{unit:<{width}}  {count:>9}  {milliwatts:>10.3f}  {100 * milliwatts / total:>9.1f}")
    print(rule)


if __name__ == "__main__":
    try:
        main()
    except (OSError, UnicodeDecodeError) as error:
        fail(error)
