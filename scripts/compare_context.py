#!/usr/bin/env python3
import argparse
import os
import re
import sys
from decimal import Decimal

SETS = ("base", "eco", "fix", "eco_fix", "base_100", "eco_100", "fix_100", "eco_fix_100")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
VIEWS = ("flat", "model")
HEADER = re.compile(r"# context set (\S+) corner (\S+) mode (\S+) view (\S+)")
PORT = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)(\[[0-9]+\])?")
SLACK = re.compile(r"-?[0-9]+\.[0-9]+")
INPUT_CHECKS = ("setup", "hold")
OUTPUT_CHECKS = ("max", "min")
CHECKS = INPUT_CHECKS + OUTPUT_CHECKS
WORDS = ("untimed", "free")
OPTIMISM_LIMIT = Decimal("0.010")
PESSIMISM_NOTED = Decimal("0.050")
ZERO = Decimal(0)


class InputError(Exception):
    pass


class Table:
    def __init__(self, path):
        self.path = path
        self.rows = {}
        try:
            with open(path, encoding="utf-8", newline="") as file:
                lines = file.read().split("\n")
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"{path}: cannot be read: {getattr(error, 'strerror', None) or error}") from None
        if lines[-1] == "":
            lines.pop()
        if not lines:
            raise InputError(f"{path}:1: empty file, the header line is missing")

        match = HEADER.fullmatch(lines[0])
        if not match:
            raise InputError(f"{path}:1: header '# context set SET corner CORNER mode MODE view VIEW' expected, "
                             f"found {lines[0]!r}")
        self.set, self.corner, self.mode, self.view = match.groups()
        for value, allowed, name in ((self.set, SETS, "set"), (self.corner, CORNERS, "corner"),
                                     (self.mode, MODES, "mode"), (self.view, VIEWS, "view")):
            if value not in allowed:
                raise InputError(f"{path}:1: unknown {name} {value}, one of {', '.join(allowed)} expected")

        directions = {}
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 3:
                raise InputError(f"{path}:{number}: PORT, CHECK and VALUE separated by tabs expected, "
                                 f"found {line!r}")
            port, check, value = fields
            name = PORT.fullmatch(port)
            if not name:
                raise InputError(f"{path}:{number}: {port!r} is not a port name")
            if check not in CHECKS:
                raise InputError(f"{path}:{number}: unknown check {check!r}, one of {', '.join(CHECKS)} expected")
            if value in WORDS:
                slack = value
            elif SLACK.fullmatch(value):
                slack = Decimal(value)
            else:
                raise InputError(f"{path}:{number}: {value!r} is neither a slack in ns nor untimed or free")
            if (port, check) in self.rows:
                raise InputError(f"{path}:{number}: {port} {check} given twice, first at line "
                                 f"{self.rows[port, check][1]}")

            # every bit of a bus takes the direction of its first row
            direction = "input" if check in INPUT_CHECKS else "output"
            bus = name.group(1)
            if bus not in directions:
                directions[bus] = (direction, check, number)
            elif directions[bus][0] != direction:
                other, first_check, first = directions[bus]
                raise InputError(f"{path}:{number}: {port} {check} is an {direction} check, but {bus} has the "
                                 f"{other} check {first_check} at line {first}")
            self.rows[port, check] = (slack, number)


# every port bit of the context's netlist with its checks, the clocks left out
DECLARATION = re.compile(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;\s*")


def context_ports(path, clocks):
    try:
        with open(path, encoding="utf-8") as file:
            lines = file.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: cannot be read: {getattr(error, 'strerror', None) or error}") from None
    expected = {}
    for line in lines:
        match = DECLARATION.fullmatch(line)
        if not match:
            continue
        direction, high, low, name = match.groups()
        if name in clocks:
            continue
        if high is None:
            bits = [name]
        else:
            step = 1 if int(high) >= int(low) else -1
            bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
        for bit in bits:
            for check in INPUT_CHECKS if direction == "input" else OUTPUT_CHECKS:
                expected[bit, check] = direction
    if not expected:
        raise InputError(f"{path}: no input or output declaration")
    for clock in clocks:
        if not any(DECLARATION.fullmatch(line) and DECLARATION.fullmatch(line).group(4) == clock for line in lines):
            raise InputError(f"{path}: no clock port {clock}")
    return expected


# a port name with * standing for any text, and nothing else special
def pattern(text):
    return re.compile(".*".join(re.escape(part) for part in text.split("*")))


def natural(key):
    port, check = key
    parts = [int(part) if part.isdigit() else part for part in re.split(r"([0-9]+)", port)]
    return parts, CHECKS.index(check)


# four decimals, or more where a figure has them, so that a line never rounds a figure across a limit
def ns(value, sign=""):
    places = max(4, -value.as_tuple().exponent)
    return f"{value:{sign}.{places}f}"


def text(value):
    if value is None:
        return "none"
    return value if isinstance(value, str) else ns(value)


def compare(flat, model, expected, free):
    rows = []
    failures = []
    differences = {}
    if free:
        for key in sorted(set(flat.rows) | set(model.rows), key=natural):
            port, check = key
            listed = any(name.fullmatch(port) for name in free)
            kinds = {table.rows[key][0] == "free" for table in (flat, model) if key in table.rows}
            if listed and False in kinds:
                failures.append(f"FAIL  {port} {check}: timed or untimed in a table, where no budget is expected")
            elif not listed and True in kinds:
                failures.append(f"FAIL  {port} {check}: free in a table, where a budget is expected")
    if expected is not None:
        for key in sorted(set(expected) - set(flat.rows) - set(model.rows), key=natural):
            failures.append(f"FAIL  {key[0]} {key[1]}: a port of the context in neither table")
        for key in sorted((set(flat.rows) | set(model.rows)) - set(expected), key=natural):
            failures.append(f"FAIL  {key[0]} {key[1]}: not a check of a port of the context")
    for key in sorted(set(flat.rows) | set(model.rows), key=natural):
        port, check = key
        flat_slack = flat.rows[key][0] if key in flat.rows else None
        model_slack = model.rows[key][0] if key in model.rows else None
        figures = f"(flat {text(flat_slack)}, model {text(model_slack)})"
        reasons = []

        if flat_slack is None or model_slack is None:
            present, absent = ("flat", "model") if model_slack is None else ("model", "flat")
            reasons.append(f"in the {present} table and not in the {absent} table")
        if "untimed" in (flat_slack, model_slack):
            reasons.append("untimed with a budget")
        if flat_slack is not None and model_slack is not None and (flat_slack == "free") != (model_slack == "free"):
            reasons.append("free in one table and not the other")

        difference = None
        if isinstance(flat_slack, Decimal) and isinstance(model_slack, Decimal):
            difference = model_slack - flat_slack
            differences[key] = difference
            if difference > OPTIMISM_LIMIT:
                reasons.append(f"model optimistic by {ns(difference)} ns")
            if model_slack < ZERO:
                reasons.append("model slack below zero")
            if flat_slack < ZERO:
                reasons.append("flat slack below zero")

        if reasons:
            verdict = "FAIL"
        elif flat_slack == "free":
            verdict = "free"
        elif -difference > PESSIMISM_NOTED:
            verdict = "pessimistic"
        else:
            verdict = "ok"
        failures.extend(f"FAIL  {port} {check}: {reason} {figures}" for reason in reasons)
        rows.append([port, check, text(flat_slack), text(model_slack),
                     "-" if difference is None else ns(difference, "+"), verdict])

    for table in (flat, model):
        if not any(isinstance(row[0], Decimal) for row in table.rows.values()):
            failures.append(f"FAIL  no slack in the {table.view} table {table.path}")
    return rows, failures, differences


def extreme(differences, sign):
    key = max(differences, key=lambda key: sign * differences[key], default=None)
    if key is None or sign * differences[key] <= ZERO:
        return None
    return key, abs(differences[key])


def columns(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [cell.rjust(width) if 2 <= column <= 4 else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare a context's flat port slacks with its model slacks.")
    parser.add_argument("--out", required=True, help="table written")
    parser.add_argument("--ports", help="the context's netlist, whose every port but the clocks the tables must hold")
    parser.add_argument("--clock", action="append", default=[], help="a clock port, which the tables leave out")
    parser.add_argument("--free", action="append", default=[],
                        help="a port without a budget in this mode, * standing for any text; with none given, "
                             "the tables decide which ports are free")
    parser.add_argument("flat")
    parser.add_argument("model")
    arguments = parser.parse_args()

    # a table left from an earlier run must not stand for this one
    try:
        if os.path.lexists(arguments.out):
            os.remove(arguments.out)
        expected = context_ports(arguments.ports, arguments.clock) if arguments.ports else None
        flat = Table(arguments.flat)
        model = Table(arguments.model)
        if flat.view != "flat":
            raise InputError(f"{flat.path}:1: view {flat.view}, the flat table expected")
        if model.view != "model":
            raise InputError(f"{model.path}:1: view {model.view}, the model table expected")
        for setting in ("set", "corner", "mode"):
            if getattr(flat, setting) != getattr(model, setting):
                raise InputError(f"the tables differ in {setting}: {getattr(flat, setting)} in {flat.path}, "
                                 f"{getattr(model, setting)} in {model.path}")
    except InputError as error:
        print(f"compare_context: {error}", file=sys.stderr)
        return 2
    except OSError as error:
        print(f"compare_context: {arguments.out}: cannot be removed: {error.strerror}", file=sys.stderr)
        return 2

    rows, failures, differences = compare(flat, model, expected, [pattern(text) for text in arguments.free])
    optimism = extreme(differences, 1)
    pessimism = extreme(differences, -1)
    noted = sum(1 for difference in differences.values() if -difference > PESSIMISM_NOTED)

    def worst(found):
        return "none" if found is None else f"{found[0][0]} {found[0][1]} {ns(found[1])} ns"

    summary = (f"set {flat.set} corner {flat.corner} mode {flat.mode}: {len(rows)} rows compared, "
               f"{len(differences)} with both slacks, worst optimism {worst(optimism)}, "
               f"worst pessimism {worst(pessimism)}, pessimism over 50 ps {noted}")
    verdict = failures if failures else [f"PASS  {flat.set} {flat.corner} {flat.mode}"]

    lines = [f"flat   {flat.path}", f"model  {model.path}", f"set {flat.set}, corner {flat.corner}, mode {flat.mode}",
             "The difference is the model's slack less the flat slack, so a positive one is optimistic.", ""]
    lines += columns(["port", "check", "flat ns", "model ns", "difference ns", "verdict"], rows)
    lines += ["", f"worst optimism {worst(optimism)}", f"worst pessimism {worst(pessimism)}",
              f"rows more than 50 ps pessimistic {noted}", ""] + verdict
    try:
        with open(arguments.out, "w", encoding="utf-8") as out:
            out.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"compare_context: {arguments.out}: cannot be written: {error.strerror}", file=sys.stderr)
        return 2

    print(summary)
    for line in verdict:
        print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
