"""Spare bank of a speed grade after detailed routing, from the metal-only ECO stage's trial.

The trial lists each cell of the patch on its legal site of the saved routed base, an alternate of the next
stronger drive beside each cell where the library has one, and the tie cells that hold their inputs. Each
becomes a spare of the same master on the same site. The table also carries a digest of the saved base (each
component's name, master, place and orientation), which the spare step recomputes, so that a table written on
another base is refused. The spares that the base already holds (general set and flip-flops) and the new
spares together may take at most BOUND points of the free area, and the writer fails above it.

usage: spare_mix.py --trial TRIAL.txt --def SAVED_BASE.def --lef CELLS.lef --cell-area UM2 --free-area UM2
                    --grade GRADE --out TABLE [--bound POINTS] [--prefix spare_]
       spare_mix.py --digest SAVED_BASE.def
"""
import argparse
import hashlib
import re
import sys

TIE = "sky130_fd_sc_hd__conb_1"


class MixError(Exception):
    pass


def read_lef(path):
    sizes = {}
    name = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3])
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    if not sizes:
        raise MixError(f"{path}: no MACRO with a SIZE")
    return sizes


def read_components(path):
    """Each component of a DEF as (name, master, x, y, orientation)."""
    with open(path) as file:
        text = file.read()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise MixError(f"{path}: no COMPONENTS section")
    components = []
    for statement in match.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        found = re.match(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not found:
            raise MixError(f"{path}: component statement not understood: {statement[:120]}")
        components.append(found.groups())
    if len(components) != int(match.group(1)):
        raise MixError(f"{path}: {len(components)} components read, {match.group(1)} declared")
    return components


def digest(components):
    lines = sorted(" ".join(component) for component in components)
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def read_trial(path):
    cells = []
    alternates = {}
    ties = []
    slacks = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            kind = words[0]
            if kind == "cell" and len(words) == 6:
                cells.append(words[1:])
            elif kind == "alternate" and len(words) == 6:
                alternates[words[1]] = words[2:]
            elif kind == "tie" and len(words) >= 5:
                members = [member.split(":", 1) for member in words[4:]]
                ties.append((words[1:4], members))
            elif kind == "slack" and len(words) == 3:
                slacks.append(words[1:])
            elif kind == "pin" and len(words) == 4:
                pass
            else:
                raise MixError(f"{path}:{number}: line not understood: {line.strip()}")
    if not cells:
        raise MixError(f"{path}: no cell of the trial")
    return cells, alternates, ties, slacks


def write_table(args):
    sizes = read_lef(args.lef)
    components = read_components(args.def_file)
    cells, alternates, ties, slacks = read_trial(args.trial)
    names = {}
    rows = []
    for index, (cell, master, x, y, orient) in enumerate(cells):
        name = f"{args.prefix}p{index}"
        names[("cell", cell)] = name
        rows.append(("spare", name, master, x, y, orient, "cell", cell))
    for index, (cell, master, x, y, orient) in enumerate(cells):
        if cell in alternates:
            other, ax, ay, aorient = alternates[cell]
            name = names[("cell", cell)] + "a"
            names[("alternate", cell)] = name
            rows.append(("spare", name, other, ax, ay, aorient, "alternate", names[("cell", cell)]))
    for cell in alternates:
        if ("cell", cell) not in names:
            raise MixError(f"alternate of {cell}, which the trial does not list")
    for (x, y, orient), members in ties:
        spares = []
        if not members:
            raise MixError(f"tie cell at ({x}, {y}) holds no spare")
        for member in members:
            if len(member) != 2 or tuple(member) not in names:
                raise MixError(f"tie group member {member} is not a listed cell or alternate")
            spares.append(names[tuple(member)])
        rows.append(("tie", f"{spares[0]}_tie", TIE, x, y, orient, *spares))
    for row in rows:
        if row[2] not in sizes:
            raise MixError(f"no master {row[2]} in {args.lef}")

    held = [component for component in components if component[0].startswith(args.prefix)]
    held_area = sum(sizes.get(component[1], 0.0) for component in held)
    gate_area = sum(sizes[row[2]] for row in rows if row[0] == "spare" and row[6] == "cell")
    alternate_area = sum(sizes[row[2]] for row in rows if row[0] == "spare" and row[6] == "alternate")
    tie_area = sum(sizes[row[2]] for row in rows if row[0] == "tie")
    bank = held_area + gate_area + alternate_area + tie_area
    share = 100.0 * bank / args.free_area
    total = 100.0 * (args.cell_area + bank) / args.free_area
    figures = (f"bank {bank:.0f} um2 (cells {gate_area:.0f}, alternates {alternate_area:.0f}, ties {tie_area:.0f}, "
               f"general set and flip-flops {held_area:.0f}), {share:.2f} points of {args.free_area:.0f} um2 free, "
               f"bound {args.bound:g}; {total:.2f}% with the floorplan's {args.cell_area:.0f} um2 of cells")
    print(figures)
    if share > args.bound:
        print(f"FAIL  the bank exceeds the bound: {share:.2f} points of the free area, bound {args.bound:g}")
        return 1
    worst = min((float(slack) for _, slack in slacks if slack != "-"), default=None)
    with open(args.out, "w") as out:
        out.write(f"# Spare bank of the {args.grade} MHz grade after detailed routing, written by scripts/spare_mix.py "
                  "from the metal-only ECO\n")
        out.write("# stage's trial on the grade's saved routed base: each spare's master, site in database units and "
                  "orientation, the\n")
        out.write("# trial cell or the spare that it stands for, and each tie cell with the spares that it holds. "
                  "Generated; do not edit.\n")
        out.write(f"# {figures}\n")
        out.write(f"# trial: {len(cells)} cells, {len(alternates)} alternates, {len(ties)} tie cells, worst estimated "
                  f"setup slack of the changed registers {'none' if worst is None else f'{worst:.3f} ns'}\n")
        out.write(f"digest {digest(components)}\n")
        for row in rows:
            out.write(" ".join(row) + "\n")
    print(f"PASS  {len(rows)} spares and tie cells written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--digest", metavar="DEF")
    parser.add_argument("--trial")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef")
    parser.add_argument("--cell-area", type=float)
    parser.add_argument("--free-area", type=float)
    parser.add_argument("--grade")
    parser.add_argument("--out")
    parser.add_argument("--bound", type=float, default=1.0)
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()
    try:
        if args.digest:
            print(digest(read_components(args.digest)))
            return 0
        missing = [option for option in ("trial", "def_file", "lef", "cell_area", "free_area", "grade", "out")
                   if getattr(args, option) is None]
        if missing:
            parser.error("missing " + ", ".join(missing))
        return write_table(args)
    except (MixError, OSError) as error:
        print(f"spare_mix: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
