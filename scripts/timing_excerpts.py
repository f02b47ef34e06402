#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

FLOW_PIN_SLEW_NS = 0.5
MEMORY_PINS = {
    "addr": re.compile(r"/addr\d+\[\d+\]$"),
    "wmask": re.compile(r"/wmask\d+\[\d+\]$"),
}
MAX_STAGES = 16
KEPT_STAGES = 8
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^\s*((?:{NUMBER}\s+)+)(\S.*)$")
PIN_ROW = re.compile(r"^[\^v] (\S+) \([^()]*\)$")
SLEW_ROW = re.compile(rf"^(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) \((MET|VIOLATED)\)$")


class ExcerptError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise ExcerptError(f"{path}: missing")
    text = path.read_text()
    if not text.strip():
        raise ExcerptError(f"{path}: empty")
    return text.splitlines()


def figure(figures, name):
    value = figures.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise ExcerptError(f"report.json: figure {name} missing")
    return float(value)


def check_item(report, check, name):
    for item in report.get("checks", {}).get(check, {}).get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    raise ExcerptError(f"report.json: item {name} of check {check} missing")


# timing paths

def parse_row(path, number, line):
    match = ROW.match(line)
    if not match:
        raise ExcerptError(f"{path}:{number}: unreadable line: {line.strip()}")
    values = [float(value) for value in match.group(1).split()]
    return {"time": values[-1], "delay": values[-2] if len(values) > 1 else None,
            "text": match.group(2), "line": line.rstrip()}


def parse_paths(path):
    lines = read_text(path)
    paths = []
    current = None
    for number, line in enumerate(lines, start=1):
        stripped = line.strip()
        if line.startswith("Startpoint:"):
            if current is not None:
                finish_path(path, current)
                paths.append(current)
            current = {"start": line.split()[1], "where": f"{path}:{number}", "rows": [], "slack": None}
            continue
        if current is None:
            if stripped and not stripped.startswith("["):
                raise ExcerptError(f"{path}:{number}: text before the first path: {stripped}")
            continue
        if current["slack"] is not None:
            if stripped:
                raise ExcerptError(f"{path}:{number}: text after the slack of a path: {stripped}")
            continue
        if line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            current["type"] = line.split(":", 1)[1].strip()
        elif not stripped or set(stripped) == {"-"} or stripped.startswith(("Fanout", "(")):
            continue
        else:
            row = parse_row(path, number, line)
            if row["text"].startswith("slack ("):
                current["slack"] = row["time"]
                current["slack_line"] = row["line"]
            else:
                current["rows"].append(row)
    if current is None:
        raise ExcerptError(f"{path}: no path")
    finish_path(path, current)
    paths.append(current)
    return paths


def finish_path(path, current):
    where = current["where"]
    for key in ("end", "group", "type"):
        if key not in current:
            raise ExcerptError(f"{where}: path without its {key}")
    if current["slack"] is None:
        raise ExcerptError(f"{where}: path without a slack line")
    texts = [row["text"] for row in current["rows"]]
    for needed in ("data arrival time", "data required time"):
        if needed not in texts:
            raise ExcerptError(f"{where}: path without its {needed}")


def worst_path(path, paths, kind):
    # recovery and removal stand in the asynchronous group, which the setup and hold figures leave out
    timed = [item for item in paths if item["group"] != "asynchronous"]
    expected = "max" if kind == "setup" else "min"
    for item in timed:
        if item["type"] != expected:
            raise ExcerptError(f"{item['where']}: path type {item['type']} in a {kind} report")
    if not timed:
        raise ExcerptError(f"{path}: no {kind} path outside the asynchronous group")
    return min(timed, key=lambda item: item["slack"])


def split_path(item):
    texts = [row["text"] for row in item["rows"]]
    arrival = texts.index("data arrival time")
    launch = item["rows"][:arrival + 1]
    capture = item["rows"][arrival + 1:]
    required = [row["text"] for row in capture].index("data required time")
    return launch, capture[:required + 1]


def pin_of(row):
    match = PIN_ROW.match(row["text"])
    return match.group(1) if match else None


def note(text):
    return f"{'':>40}({text})"


def elide(stages):
    if len(stages) <= MAX_STAGES:
        return [row["line"] for row in stages]
    inner = range(2, len(stages) - 1)
    keep = set(sorted(inner, key=lambda index: stages[index]["delay"] or 0.0)[-KEPT_STAGES:])
    keep |= {0, 1, len(stages) - 1}
    for index in inner:
        if index - 1 in keep and index + 1 in keep:
            keep.add(index)
    lines = []
    skipped = []
    for index, row in enumerate(stages):
        if index not in keep:
            skipped.append(row["delay"] or 0.0)
            continue
        if skipped:
            lines.append(note(f"{len(skipped)} stages, {sum(skipped):.4f} ns"))
            skipped = []
        lines.append(row["line"])
    return lines


def path_lines(item):
    launch, capture = split_path(item)

    # launch clock tree left out up to the startpoint
    starts = [index for index, row in enumerate(launch)
              if pin_of(row) == item["start"] or (pin_of(row) or "").startswith(item["start"] + "/")]
    if not starts:
        raise ExcerptError(f"{item['where']}: startpoint {item['start']} not among its stages")
    first = starts[0]
    lines = [row["line"] for row in launch[:first] if pin_of(row) is None]
    tree = [row for row in launch[:first] if pin_of(row) is not None]
    if tree:
        lines.append(note(f"clock tree, {len(tree)} stages"))
    lines += elide(launch[first:-1])
    lines += [launch[-1]["line"], ""]

    # capture clock tree left out but for the endpoint
    tree = []
    for row in capture:
        pin = pin_of(row)
        if pin is None or pin == item["end"] or pin.startswith(item["end"] + "/"):
            if tree:
                lines.append(note(f"clock tree, {len(tree)} stages"))
                tree = []
            lines.append(row["line"])
        else:
            tree.append(row)
    lines.append(item["slack_line"])
    return lines


def path_excerpt(folder, report, mode, corner, kind):
    path = folder / "timing" / mode / corner / f"{kind}.rpt"
    item = worst_path(path, parse_paths(path), kind)
    recorded = figure(report["figures"], f"{kind}_slack_{mode}_{corner}_ns")
    if abs(recorded - item["slack"]) > 0.00015:
        raise ExcerptError(f"{path}: worst slack {item['slack']:.4f} ns, but report.json gives {recorded:.4f} ns")
    text = [f"{kind.capitalize()} in mode {mode} at {corner}: {item['slack']:+.4f} ns from ``{item['start']}`` "
            f"to ``{item['end']}``, path group ``{item['group']}``.", "", ".. code-block:: text", ""]
    text.extend(f"   {line}".rstrip() for line in path_lines(item))
    text.append("")
    return text


# slew at the memory pins

def memory_slews(folder, report, mode, corner):
    path = folder / "timing" / mode / corner / "max_slew.rpt"
    worst = {}
    for number, line in enumerate(read_text(path), start=1):
        stripped = line.strip()
        if not stripped or stripped == "max slew" or stripped.startswith("Pin ") or set(stripped) == {"-"}:
            continue
        match = SLEW_ROW.match(stripped)
        if not match:
            raise ExcerptError(f"{path}:{number}: unreadable line: {stripped}")
        pin = match.group(1)
        slew = float(match.group(3))
        for kind, pattern in MEMORY_PINS.items():
            if pattern.search(pin) and (kind not in worst or slew > worst[kind][1]):
                worst[kind] = (pin, slew)
    for kind in MEMORY_PINS:
        if kind not in worst:
            raise ExcerptError(f"{path}: no {kind} pin listed (the report lists only pins over the library's limit)")
    item = check_item(report, "electrical", f"slew/{mode}/{corner}")
    limit = re.search(rf"\(at most ({NUMBER})\)", item)
    if not limit:
        raise ExcerptError(f"report.json: no limit in electrical item slew/{mode}/{corner}: {item}")
    return worst, float(limit.group(1))


# clock latency and skew

def clock_sinks(folder, mode, corner):
    path = folder / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        raise ExcerptError(f"{path}: missing")
    arrivals = {}
    with path.open() as table:
        for number, line in enumerate(table, start=1):
            if not line.startswith("sink\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                arrivals.setdefault(fields[1], []).append(float(fields[3]))
            except (IndexError, ValueError):
                raise ExcerptError(f"{path}:{number}: unreadable sink line: {line.strip()}")
    if not arrivals:
        raise ExcerptError(f"{path}: no sink line")
    return arrivals


def clock_rows(folder, report, modes, corners):
    rows = []
    skews = []
    for mode in modes:
        sinks = {corner: clock_sinks(folder, mode, corner) for corner in corners}
        clocks = sorted(set().union(*(set(arrivals) for arrivals in sinks.values())))
        for clock in clocks:
            row = [f"``{clock}``", mode]
            for corner in corners:
                arrivals = sinks[corner].get(clock)
                table = folder / "timing" / mode / corner / "sta.tsv"
                if not arrivals:
                    raise ExcerptError(f"{table}: no sink of clock {clock}")
                latency = figure(report["figures"], f"clock_arrival_{clock}_{mode}_{corner}_ns")
                mean = sum(arrivals) / len(arrivals)
                if abs(mean - latency) > 0.0005:
                    raise ExcerptError(f"{table}: mean arrival of {clock} {mean:.4f} ns, "
                                       f"but report.json gives {latency:.4f} ns")
                skew = max(arrivals) - min(arrivals)
                skews.append(skew)
                row.extend([f"{latency:.3f}", f"{skew:.3f}"])
            rows.append(row)
    largest = figure(report["figures"], "clock_skew_ns")
    if not any(abs(skew - largest) < 0.0005 for skew in skews):
        raise ExcerptError(f"report.json: clock_skew_ns {largest:.4f} ns matches no clock's spread of arrivals")
    return rows


def list_table(header, rows):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    text.append("")
    return text


def corner_named(corners, prefix):
    named = [corner for corner in corners if corner.startswith(prefix)]
    if len(named) != 1:
        raise ExcerptError(f"report.json: {len(named)} corners named {prefix}*")
    return named[0]


def excerpt(folder):
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise ExcerptError(f"{report_path}: missing")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise ExcerptError(f"{report_path}: {error}")
    if not isinstance(report.get("figures"), dict):
        raise ExcerptError(f"{report_path}: no figures")

    # modes and corners from the slack figures
    modes = []
    corners = []
    for name in report["figures"]:
        match = re.match(r"^setup_slack_([a-z0-9]+)_((?:ss|tt|ff)_\w+)_ns$", name)
        if match:
            modes += [match.group(1)] if match.group(1) not in modes else []
            corners += [match.group(2)] if match.group(2) not in corners else []
    if not modes:
        raise ExcerptError(f"{report_path}: no setup_slack_MODE_CORNER_ns figure")
    slow = corner_named(corners, "ss_")
    fast = corner_named(corners, "ff_")

    text = ["Worst paths", "-----------", ""]
    for mode in modes:
        text += path_excerpt(folder, report, mode, slow, "setup")
    for mode in modes:
        text += path_excerpt(folder, report, mode, fast, "hold")

    text += ["Memory pin slew", "---------------", "",
             f"Worst slew at the memories' address and mask pins at {slow}. The flow holds these pins to "
             f"{FLOW_PIN_SLEW_NS} ns, and sign-off to the design limit.", ""]
    rows = []
    for mode in modes:
        worst, limit = memory_slews(folder, report, mode, slow)
        for kind, (pin, slew) in worst.items():
            rows.append([mode, kind, f"``{pin}``", f"{slew:.3f}", f"{FLOW_PIN_SLEW_NS}", f"{limit}"])
    text += list_table(["mode", "pins", "worst pin", "slew (ns)", "flow limit (ns)", "sign-off limit (ns)"], rows)

    text += ["Clocks", "------", "",
             "Latency is the mean arrival at the registers' clock pins, and skew the spread of those arrivals.", ""]
    header = ["clock", "mode"]
    for corner in (slow, fast):
        header += [f"latency at {corner} (ns)", f"skew at {corner} (ns)"]
    text += list_table(header, clock_rows(folder, report, modes, (slow, fast)))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Timing excerpts of a sign-off run for a run record.")
    parser.add_argument("folder", type=Path, help="the output folder of the sign-off run")
    arguments = parser.parse_args()
    try:
        text = excerpt(arguments.folder)
    except ExcerptError as error:
        print(f"timing_excerpts: {error}", file=sys.stderr)
        return 1
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
