#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = ["endpoint", "kind", "reset", "slack"]
KINDS = ("data", "recovery", "removal", "gate", "macro", "output", "internal")
LOSS_BINS = ((0.005, "up to 5 ps"), (0.010, "5 to 10 ps"), (0.020, "10 to 20 ps"), (0.050, "20 to 50 ps"),
             (float("inf"), "over 50 ps"))
SHOWN = 20
RESET_SHOWN = 10
EPSILON = 1e-9


class InputError(Exception):
    pass


class Table:
    def __init__(self, path):
        self.path = path
        self.settings = {}
        self.rows = {}
        try:
            with open(path) as file:
                lines = file.read().splitlines()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        header_seen = False
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            if line.startswith("#"):
                words = line[1:].split()
                self.settings.update(zip(words[0::2], words[1::2]))
                continue
            fields = line.split()
            if not header_seen:
                if fields != HEADER:
                    raise InputError(f"{path}:{number}: expected the header '{' '.join(HEADER)}'")
                header_seen = True
                continue
            if len(fields) != len(HEADER):
                raise InputError(f"{path}:{number}: expected {len(HEADER)} fields: {line}")
            name, kind, reset, slack = fields
            if kind not in KINDS:
                raise InputError(f"{path}:{number}: unknown kind {kind}")
            if slack == "inf":
                value = None
            else:
                try:
                    value = float(slack)
                except ValueError:
                    raise InputError(f"{path}:{number}: slack {slack} is not a number")
                if value != value or abs(value) == float("inf"):
                    raise InputError(f"{path}:{number}: slack {slack} is not a number")
            if name in self.rows:
                raise InputError(f"{path}:{number}: endpoint {name} listed twice")
            resets = () if reset == "-" else tuple(reset.split(","))
            self.rows[name] = (kind, resets, value)
        if not header_seen:
            raise InputError(f"{path}: no header line")
        if not self.rows:
            raise InputError(f"{path}: no endpoint")


# the ECO's changed registers, as points REGISTER:data of the register comparison or as pin names
def read_changed(path):
    pins = []
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        point = re.fullmatch(r"(.+):data", line)
        if point:
            pins.append(point.group(1) + "/D")
        elif "/" in line and not line.endswith("/"):
            pins.append(line)
        else:
            raise InputError(f"{path}:{number}: not a point REGISTER:data or a pin: {line}")
    if not pins:
        raise InputError(f"{path}: no changed register")
    return pins


def slack_text(value):
    return "inf" if value is None else f"{value:.4f}"


def loss_text(value):
    return "-" if value is None else f"{value * 1000:+.1f}"


class Report:
    def __init__(self):
        self.lines = []

    def line(self, text=""):
        self.lines.append(text)

    def table(self, header, rows):
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        for row in [header] + rows:
            cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                     for column, (cell, width) in enumerate(zip(row, widths))]
            self.line("  ".join(cells).rstrip())


def bit_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# same mode, grade and check, and the same endpoints but the changed ones
# A table that does not state its check is a setup table.
def match_tables(base, eco, changed, check):
    for setting in ("constraints", "grade", "check", "corner"):
        if base.settings.get(setting) != eco.settings.get(setting):
            raise InputError(f"the tables differ in {setting}: {base.settings.get(setting)} in {base.path}, "
                             f"{eco.settings.get(setting)} in {eco.path}")
    if base.settings.get("check", "setup") != check:
        raise InputError(f"the tables hold {base.settings.get('check', 'setup')} slack, {check} slack is to be "
                         "compared")

    changed = sorted(set(changed), key=bit_order)
    missing = [pin for pin in changed if pin not in base.rows or pin not in eco.rows]
    if missing:
        raise InputError(f"{len(missing)} changed endpoints are missing from a table, first {missing[0]}")
    differences = []
    for name in sorted(set(base.rows) | set(eco.rows)):
        if name in changed:
            continue
        if name not in eco.rows:
            differences.append(f"{name}: only in the base")
        elif name not in base.rows:
            differences.append(f"{name}: only in the ECO")
        else:
            base_kind, base_resets, base_slack = base.rows[name]
            eco_kind, eco_resets, eco_slack = eco.rows[name]
            if base_kind != eco_kind:
                differences.append(f"{name}: kind {base_kind} in the base, {eco_kind} in the ECO")
            elif base_resets != eco_resets:
                differences.append(f"{name}: reset {','.join(base_resets) or '-'} in the base, "
                                   f"{','.join(eco_resets) or '-'} in the ECO")
            elif (base_slack is None) != (eco_slack is None):
                differences.append(f"{name}: timed in the {'ECO' if base_slack is None else 'base'} alone")
    if differences:
        for difference in differences[:SHOWN]:
            print(difference, file=sys.stderr)
        raise InputError(f"the endpoint sets differ beyond the {len(changed)} changed endpoints: "
                         f"{len(differences)} differences")
    return changed


def kind_rows(table):
    rows = []
    for kind in KINDS:
        names = [name for name, row in table.rows.items() if row[0] == kind]
        if names:
            timed = sum(1 for name in names if table.rows[name][2] is not None)
            rows.append([kind, len(names), timed, len(names) - timed])
    rows.append(["total", len(table.rows), sum(row[2] for row in rows), sum(row[3] for row in rows)])
    return rows


def compare(base, eco, changed, margin, watched, changed_margin=0.0):
    report = Report()
    status = 0
    changed = match_tables(base, eco, changed, "setup")

    report.line(f"base  {base.path}")
    report.line(f"ECO   {eco.path}")
    report.line(f"constraints {base.settings.get('constraints', 'not recorded')}, "
                f"grade {base.settings.get('grade', 'not recorded')}, margin {margin:.3f} ns, "
                f"{len(changed)} changed endpoints")
    report.line("The base must keep each endpoint's loss (base slack less ECO slack) plus the margin. "
                f"The ECO's own endpoints must keep a slack of {changed_margin * 1000:.0f} ps.")
    report.line()

    # endpoints by kind
    report.line("endpoints")
    report.table(["kind", "endpoints", "timed", "untimed"], kind_rows(base))
    report.line()

    # loss on every timed endpoint but the changed ones
    losses = {}
    failures = []
    for name, (kind, resets, base_slack) in base.rows.items():
        eco_slack = eco.rows[name][2]
        if name in changed or base_slack is None:
            continue
        loss = round(base_slack - eco_slack, 4)
        losses[name] = loss
        if base_slack < loss + margin - EPSILON:
            failures.append(name)

    def loss_row(name):
        kind, _, base_slack = base.rows[name]
        eco_slack = eco.rows[name][2]
        needed = losses[name] + margin
        verdict = "FAIL" if name in failures else "ok"
        return [name, kind, slack_text(base_slack), slack_text(eco_slack), loss_text(losses[name]),
                f"{needed:.4f}", verdict]

    loss_header = ["endpoint", "kind", "base ns", "ECO ns", "loss ps", "needed ns", "result"]

    # loss distribution
    counts = [0] * len(LOSS_BINS)
    gains = 0
    unchanged = 0
    for loss in losses.values():
        if loss < -EPSILON:
            gains += 1
        elif loss <= EPSILON:
            unchanged += 1
        else:
            for index, (upper, _) in enumerate(LOSS_BINS):
                if loss <= upper + EPSILON:
                    counts[index] += 1
                    break
    lost = sum(counts)
    report.line(f"loss distribution over {len(losses)} timed endpoints, the changed ones apart")
    rows = [["gain", gains], ["none", unchanged]] + [[label, count] for (_, label), count in zip(LOSS_BINS, counts)]
    report.table(["loss", "endpoints"], rows)
    report.line(f"endpoints with a loss: {lost}")
    report.line()

    report.line("largest losses")
    ranked = sorted(losses, key=lambda name: (-losses[name], name))[:SHOWN]
    report.table(loss_header, [loss_row(name) for name in ranked])
    report.line()

    # watched registers
    for pattern in watched:
        names = sorted((name for name in base.rows if pattern in name and name not in changed), key=bit_order)
        timed = [name for name in names if name in losses]
        report.line(f"endpoints of {pattern}: {len(names)}, {len(timed)} timed")
        if timed:
            report.table(loss_header, [loss_row(name) for name in timed])
        report.line()

    # reset fan-out
    ports = sorted({port for row in base.rows.values() for port in row[1]})
    for port in ports:
        names = [name for name, row in base.rows.items() if port in row[1] and name in losses]
        by_kind = {}
        for name in names:
            by_kind[base.rows[name][0]] = by_kind.get(base.rows[name][0], 0) + 1
        kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(by_kind.items()))
        report.line(f"fan-out of reset {port}: {len(names)} timed endpoints ({kinds})")
        if names:
            rows = []
            for kind in [kind for kind in KINDS if kind in by_kind]:
                group = [name for name in names if base.rows[name][0] == kind]
                with_loss = sum(1 for name in group if losses[name] > EPSILON)
                largest = min(group, key=lambda name: (-losses[name], name))
                worst = min(group, key=lambda name: (eco.rows[name][2], name))
                rows.append([kind, len(group), with_loss, loss_text(losses[largest]), largest,
                             slack_text(eco.rows[worst][2]), worst])
            report.table(["kind", "timed", "with loss", "largest loss ps", "at", "worst ECO ns", "at"], rows)
            ranked = sorted(names, key=lambda name: (-losses[name], name))[:RESET_SHOWN]
            report.table(loss_header, [loss_row(name) for name in ranked])
        report.line()

    # the ECO's own endpoints
    own_failures = []
    rows = []
    for name in changed:
        base_slack = base.rows[name][2]
        eco_slack = eco.rows[name][2]
        if eco_slack is None:
            verdict = "untimed" if base_slack is None else "FAIL"
            if base_slack is not None:
                own_failures.append(name)
        elif eco_slack < changed_margin - EPSILON:
            verdict = "FAIL"
            own_failures.append(name)
        else:
            verdict = "ok"
        change = "-" if base_slack is None or eco_slack is None else loss_text(eco_slack - base_slack)
        rows.append([name, slack_text(base_slack), slack_text(eco_slack), change, verdict])
    report.line(f"the ECO's own endpoints, held to a slack of {changed_margin * 1000:.0f} ps")
    report.table(["endpoint", "base ns", "ECO ns", "change ps", "result"], rows)
    timed_own = [name for name in changed if eco.rows[name][2] is not None]
    if timed_own:
        worst = min(timed_own, key=lambda name: eco.rows[name][2])
        report.line(f"worst ECO slack {slack_text(eco.rows[worst][2])} ns at {worst}")
    report.line()

    # verdict
    own_bar = f"{changed_margin * 1000:.0f} ps" if changed_margin else "0"
    if failures:
        report.line(f"endpoints below their loss plus margin: {len(failures)}")
        ranked = sorted(failures, key=lambda name: (base.rows[name][2] - losses[name] - margin, name))
        report.table(loss_header, [loss_row(name) for name in ranked[:SHOWN]])
        report.line()
    if failures or own_failures:
        status = 1
        report.line(f"FAIL  {len(failures)} endpoints below their loss plus {margin * 1000:.0f} ps "
                    f"and {len(own_failures)} changed endpoints below {own_bar}")
    else:
        report.line(f"PASS  every endpoint keeps its loss plus {margin * 1000:.0f} ps "
                    f"and every changed endpoint keeps {own_bar}")
    return status, report.lines


# hold slack of every endpoint of the ECO at the fast corner, held to 0, and the endpoints whose slack fell
def compare_hold(base, eco, changed):
    report = Report()
    changed = match_tables(base, eco, changed, "hold")

    report.line(f"base  {base.path}")
    report.line(f"ECO   {eco.path}")
    report.line(f"constraints {base.settings.get('constraints', 'not recorded')}, "
                f"grade {base.settings.get('grade', 'not recorded')}, hold at corner "
                f"{base.settings.get('corner', 'not recorded')}, {len(changed)} changed endpoints")
    report.line("Every endpoint of the ECO must keep a hold slack of 0. Endpoints whose slack fell from the base "
                "are listed.")
    report.line()

    report.line("endpoints")
    report.table(["kind", "endpoints", "timed", "untimed"], kind_rows(eco))
    report.line()

    # fall of every endpoint timed in both layouts
    # A changed endpoint that the ECO leaves untimed, where the base times it, fails.
    falls = {}
    failures = []
    for name, (kind, _, eco_slack) in eco.rows.items():
        base_slack = base.rows[name][2]
        if eco_slack is None:
            if base_slack is not None:
                failures.append(name)
            continue
        if eco_slack < -EPSILON:
            failures.append(name)
        if base_slack is not None:
            falls[name] = round(base_slack - eco_slack, 4)

    def fall_row(name):
        kind, _, eco_slack = eco.rows[name]
        verdict = "FAIL" if name in failures else "ok"
        own = "yes" if name in changed else ""
        return [name, kind, slack_text(base.rows[name][2]), slack_text(eco_slack), loss_text(falls.get(name)), own,
                verdict]

    fall_header = ["endpoint", "kind", "base ns", "ECO ns", "fall ps", "changed", "result"]

    counts = [0] * len(LOSS_BINS)
    rises = 0
    unchanged = 0
    for fall in falls.values():
        if fall < -EPSILON:
            rises += 1
        elif fall <= EPSILON:
            unchanged += 1
        else:
            for index, (upper, _) in enumerate(LOSS_BINS):
                if fall <= upper + EPSILON:
                    counts[index] += 1
                    break
    fell = [name for name in falls if falls[name] > EPSILON]
    report.line(f"fall distribution over {len(falls)} endpoints timed in both layouts")
    rows = [["rise", rises], ["none", unchanged]] + [[label, count] for (_, label), count in zip(LOSS_BINS, counts)]
    report.table(["fall", "endpoints"], rows)
    report.line(f"endpoints whose hold slack fell: {len(fell)}")
    if fell:
        largest = min(fell, key=lambda name: (-falls[name], name))
        report.line(f"largest fall {loss_text(falls[largest])} ps at {largest}")
    report.line()

    report.line("endpoints whose hold slack fell, the largest falls first")
    ranked = sorted(fell, key=lambda name: (-falls[name], name))[:SHOWN]
    report.table(fall_header, [fall_row(name) for name in ranked])
    report.line()

    report.line("endpoints whose hold slack fell, the lowest ECO slack first")
    ranked = sorted(fell, key=lambda name: (eco.rows[name][2], name))[:SHOWN]
    report.table(fall_header, [fall_row(name) for name in ranked])
    report.line()

    report.line("the ECO's own endpoints")
    report.table(fall_header, [fall_row(name) for name in changed])
    report.line()

    timed = [name for name, row in eco.rows.items() if row[2] is not None]
    if not timed:
        raise InputError(f"{eco.path}: no endpoint with a hold slack")
    worst = min(timed, key=lambda name: (eco.rows[name][2], name))
    report.line(f"worst ECO hold slack {slack_text(eco.rows[worst][2])} ns at {worst}")
    report.line()

    # verdict
    if failures:
        report.line(f"endpoints below a hold slack of 0: {len(failures)}")
        ranked = sorted(failures, key=lambda name: (eco.rows[name][2] is not None, eco.rows[name][2] or 0, name))
        report.table(fall_header, [fall_row(name) for name in ranked[:SHOWN]])
        report.line()
        untimed = sum(1 for name in failures if eco.rows[name][2] is None)
        report.line(f"FAIL  {len(failures) - untimed} endpoints of the ECO below a hold slack of 0 and {untimed} "
                    "untimed where the base times them")
        return 1, report.lines
    report.line("PASS  every endpoint of the ECO keeps a hold slack of 0")
    return 0, report.lines


def main():
    parser = argparse.ArgumentParser(description="Compare the endpoint slack tables of a base and its ECO layout.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--changed", required=True, help="the ECO's changed registers, one point or pin a line")
    parser.add_argument("--check", choices=("setup", "hold"), default="setup",
                        help="setup: the base keeps each loss plus the margin; hold: the ECO keeps a hold slack of 0")
    parser.add_argument("--margin", type=float, default=0.050, help="ns kept beyond each endpoint's loss")
    parser.add_argument("--changed-margin", type=float, default=0.0, help="ns that each changed endpoint keeps")
    parser.add_argument("--watch", action="append", help="endpoints whose name holds this text are all listed")
    parser.add_argument("--out", help="report file")
    arguments = parser.parse_args()
    watched = arguments.watch or ["u_regs.access_rdata["]

    try:
        base = Table(arguments.base)
        eco = Table(arguments.eco)
        changed = read_changed(arguments.changed)
        if arguments.check == "hold":
            status, lines = compare_hold(base, eco, changed)
        else:
            status, lines = compare(base, eco, changed, arguments.margin, watched, arguments.changed_margin)
    except InputError as error:
        print(f"endpoint_compare: {error}", file=sys.stderr)
        return 2

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
