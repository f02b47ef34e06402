#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import re
import sys
import tomllib
from decimal import Decimal

HEADER = re.compile(r"# insertion set (\S+) corner (\S+) mode (\S+)")
ROW = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)\t(-?[0-9]+\.[0-9]+)\t([0-9]+)\t(\S.*)")
LIMIT = Decimal("0.005")


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="utf-8", newline="") as file:
            return file.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: cannot be read: {getattr(error, 'strerror', None) or error}") from None


class Table:
    def __init__(self, path):
        self.path = path
        self.arrivals = {}
        lines = read_text(path).split("\n")
        if lines[-1] == "":
            lines.pop()
        if not lines:
            raise InputError(f"{path}:1: empty file, the header line is missing")
        match = HEADER.fullmatch(lines[0])
        if not match:
            raise InputError(f"{path}:1: header '# insertion set SET corner CORNER mode MODE' expected, "
                             f"found {lines[0]!r}")
        self.set, self.corner, self.mode = match.groups()
        for number, line in enumerate(lines[1:], 2):
            row = ROW.fullmatch(line)
            if not row:
                raise InputError(f"{path}:{number}: CLOCK, ARRIVAL, REGISTERS and SCAN INPUTS separated by tabs "
                                 f"expected, found {line!r}")
            clock, arrival, registers = row.group(1), Decimal(row.group(2)), int(row.group(3))
            if clock in self.arrivals:
                raise InputError(f"{path}:{number}: clock {clock} given twice")
            if registers == 0:
                raise InputError(f"{path}:{number}: clock {clock} reaches no register")
            self.arrivals[clock] = arrival


# sign-off's corner of each role, from the limits
def corner_names(path):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: not TOML: {error}") from None
    names = {}
    for corner in limits.get("corner", []):
        role, name = corner.get("role"), corner.get("name")
        if not isinstance(role, str) or not isinstance(name, str):
            raise InputError(f"{path}: a [[corner]] without a name or a role")
        if role in names:
            raise InputError(f"{path}: two corners have the role {role}")
        names[role] = name
    if not names:
        raise InputError(f"{path}: no [[corner]]")
    return names


# sign-off's figures, from its report of the configuration and layout that were timed
# An ECO's report also names the start's DEF among its inputs, so the configuration's name is held as well.
def report_figures(path, name, layout):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON: {error}") from None
    if not isinstance(report, dict):
        raise InputError(f"{path}: not a report")
    if report.get("name") != name:
        raise InputError(f"{path}: the report is of {report.get('name')!r}, {name!r} expected")
    figures = report.get("figures")
    inputs = report.get("inputs")
    if not isinstance(figures, dict) or not isinstance(inputs, dict):
        raise InputError(f"{path}: no figures or no inputs")
    try:
        with open(layout, "rb") as file:
            digest = hashlib.file_digest(file, "sha256").hexdigest()
    except OSError as error:
        raise InputError(f"{layout}: cannot be read: {error.strerror}") from None
    if layout not in inputs:
        raise InputError(f"{path}: the report does not name {layout} among its inputs")
    if inputs[layout] != digest:
        raise InputError(f"{path}: the report is of another {layout} (checksum {str(inputs[layout])[:12]}, "
                         f"the layout's {digest[:12]})")
    return figures


def figure(figures, path, name):
    value = figures.get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise InputError(f"{path}: no figure {name}")
    return Decimal(repr(value))


def main():
    parser = argparse.ArgumentParser(description="Compare the mean clock arrivals timed from the hand-off SPEFs "
                                                 "with sign-off's.")
    parser.add_argument("--set", required=True, help="the view set that the tables must name")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the set's layout")
    parser.add_argument("--name", required=True, help="the name of the set's sign-off configuration")
    parser.add_argument("--layout", required=True, help="the final DEF, as the report's inputs name it")
    parser.add_argument("--limits", required=True, help="the limits file that names sign-off's corners")
    parser.add_argument("--clock", action="append", required=True, help="a clock that every table must hold")
    parser.add_argument("tables", nargs="+", help="insertion tables, one a corner")
    arguments = parser.parse_args()

    try:
        names = corner_names(arguments.limits)
        figures = report_figures(arguments.report, arguments.name, arguments.layout)
        tables = [Table(path) for path in arguments.tables]
        rows = []
        seen = {}
        for table in tables:
            if table.set != arguments.set:
                raise InputError(f"{table.path}:1: set {table.set}, {arguments.set} expected")
            if table.corner not in names:
                raise InputError(f"{table.path}:1: corner {table.corner}, which the limits do not name")
            if (table.corner, table.mode) in seen:
                raise InputError(f"{table.path}: corner {table.corner} mode {table.mode} also in "
                                 f"{seen[table.corner, table.mode]}")
            seen[table.corner, table.mode] = table.path
            corner = names[table.corner]
            for clock in arguments.clock:
                if clock not in table.arrivals:
                    raise InputError(f"{table.path}: no mean arrival of {clock}")
                signoff = figure(figures, arguments.report, f"clock_arrival_{clock}_{table.mode}_{corner}_ns")
                rows.append((table, corner, clock, table.arrivals[clock], signoff))
        for mode in sorted({mode for _, mode in seen}):
            missing = [role for role in names if (role, mode) not in seen]
            if missing:
                raise InputError(f"no table of corner {', '.join(missing)} in mode {mode}")
    except InputError as error:
        print(f"compare_insertion: {error}", file=sys.stderr)
        return 2

    failures = 0
    for table, corner, clock, measured, signoff in rows:
        difference = measured - signoff
        verdict = "PASS" if abs(difference) <= LIMIT else "FAIL"
        failures += verdict == "FAIL"
        picoseconds = (difference * 1000).quantize(Decimal("0.1")) + 0
        print(f"{verdict}  set {table.set} corner {table.corner} ({corner}) mode {table.mode} {clock}: "
              f"hand-off SPEF {measured:.4f} ns, sign-off {signoff:.4f} ns, difference {picoseconds:+.1f} ps")
    print(f"set {arguments.set}: {len(rows) - failures} of {len(rows)} mean arrivals within {LIMIT * 1000:.0f} ps "
          f"of sign-off's")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
