"""Spare mix of a speed grade, from the metal-only ECO stage's trial.

The trial lists each cell of the patch as the stage sized and placed it on a routed trial base, before
binding. Its cells are binned by place, and each bin becomes a cluster at the mean place of its cells. For
each master of a cluster's cells the cluster holds as many spares of that master as there are cells, and half
as many again, rounded up, of the next stronger drive that the library has (all of the master where it has
none). A general set of groups of common gates spread over the block and a spare flip-flop for each scan
chain complete the bank, each group of four spares with a tie cell. The bank and the floorplan's cells together
may fill at most BOUND percent of the free area: the general set takes what the clusters and flip-flops leave,
up to its share of the cell count, and the writer fails when even the clusters do not fit.

usage: spare_mix.py --cells TRIAL.txt --def TRIAL_BASE.def --floorplan-def FLOORPLAN.def --lef CELLS.lef
                    --cell-area UM2 --free-area UM2 --grade GRADE --out TABLE [--bin UM] [--bound PERCENT]
"""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

GENERAL_MASTERS = [
    "sky130_fd_sc_hd__inv_2", "sky130_fd_sc_hd__buf_2", "sky130_fd_sc_hd__buf_4", "sky130_fd_sc_hd__nand2_2",
    "sky130_fd_sc_hd__nor2_2", "sky130_fd_sc_hd__and2_2", "sky130_fd_sc_hd__or2_2", "sky130_fd_sc_hd__a21oi_2",
    "sky130_fd_sc_hd__o21ai_2", "sky130_fd_sc_hd__mux2_2", "sky130_fd_sc_hd__xor2_2", "sky130_fd_sc_hd__maj3_2",
    "sky130_fd_sc_hd__dlygate4sd3_1", "sky130_fd_sc_hd__diode_2",
]
GENERAL_SHARE = 0.005
TIE = "sky130_fd_sc_hd__conb_1"
FLOP = "sky130_fd_sc_hd__sdfxtp_1"
SCAN_CHAINS = 8
SPARES_PER_TIE = 4
DRIVE = re.compile(r"^(sky130_fd_sc_hd__\w+?)_(\d+)$")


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


def stronger(master, sizes):
    match = DRIVE.match(master)
    if not match:
        return None
    family, drive = match.group(1), int(match.group(2))
    drives = sorted(int(DRIVE.match(other).group(2)) for other in sizes
                    if DRIVE.match(other) and DRIVE.match(other).group(1) == family)
    above = [other for other in drives if other > drive]
    return f"{family}_{above[0]}" if above else None


def read_components(path):
    with open(path) as file:
        text = file.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not section or not units:
        raise MixError(f"{path}: no COMPONENTS section or UNITS")
    scale = float(units.group(1))
    components = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        point = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None
        components.append((name.replace("\\", ""), master, point))
    if not components:
        raise MixError(f"{path}: no component")
    return components


def read_trial(path):
    cells = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 5:
                raise MixError(f"{path}:{number}: unexpected line '{line.rstrip()}'")
            name, master, x, y, _slack = words
            cells.append((name, master, float(x), float(y)))
    if not cells:
        raise MixError(f"{path}: no cell")
    return cells


def main():
    parser = argparse.ArgumentParser()
    for option in ("--cells", "--def", "--floorplan-def", "--lef", "--grade", "--out"):
        parser.add_argument(option, required=True)
    parser.add_argument("--cell-area", type=float, required=True)
    parser.add_argument("--free-area", type=float, required=True)
    parser.add_argument("--bin", type=float, default=100.0)
    parser.add_argument("--bound", type=float, default=47.0)
    args = parser.parse_args()

    try:
        sizes = read_lef(args.lef)
        trial = read_trial(args.cells)
    except (OSError, MixError) as error:
        print(f"spare mix: {error}")
        return 2
    return write(args, sizes, trial)


def write(args, sizes, trial):
    try:
        registers = [(name, master, point) for name, master, point in read_components(getattr(args, "def"))
                     if point and "$_DFF" in name]
        floorplan_cells = [master for _name, master, _point in read_components(args.floorplan_def)
                           if master in sizes and "tapvpwrvgnd" not in master]
    except (OSError, MixError) as error:
        print(f"spare mix: {error}")
        return 2
    if not registers:
        print(f"spare mix: no register in {getattr(args, 'def')}")
        return 2
    for _name, master, _x, _y in trial:
        if master not in sizes:
            print(f"spare mix: no master {master} in {args.lef}")
            return 2

    # clusters by place
    bins = defaultdict(list)
    for cell in trial:
        bins[(int(cell[2] // args.bin), int(cell[3] // args.bin))].append(cell)
    clusters = []
    for key in sorted(bins):
        cells = bins[key]
        x = sum(cell[2] for cell in cells) / len(cells)
        y = sum(cell[3] for cell in cells) / len(cells)
        nearest = min(registers, key=lambda register: abs(register[2][0] - x) + abs(register[2][1] - y))
        spares = Counter()
        for master, count in sorted(Counter(cell[1] for cell in cells).items()):
            total = math.ceil(1.5 * count)
            next_drive = stronger(master, sizes)
            if next_drive:
                spares[master] += count
                spares[next_drive] += total - count
            else:
                spares[master] += total
        clusters.append({"id": f"c{len(clusters)}", "x": x, "y": y, "register": nearest, "cells": cells,
                         "spares": spares})

    # bank area against the bound
    tie_area = sizes[TIE]
    cluster_area = sum(sizes[master] * count for cluster in clusters for master, count in cluster["spares"].items())
    cluster_area += tie_area * sum(math.ceil(sum(cluster["spares"].values()) / SPARES_PER_TIE) for cluster in clusters)
    flop_area = SCAN_CHAINS * (sizes[FLOP] + tie_area)
    group_area = sum(sizes[master] for master in GENERAL_MASTERS) + \
        tie_area * math.ceil(len(GENERAL_MASTERS) / SPARES_PER_TIE)
    limit = args.bound / 100.0 * args.free_area - args.cell_area
    share = math.ceil(math.ceil(GENERAL_SHARE * len(floorplan_cells)) / len(GENERAL_MASTERS))
    room = max(0, math.floor((limit - cluster_area - flop_area) / group_area))
    groups = min(share, room)
    bank = cluster_area + flop_area + groups * group_area
    with_bank = 100.0 * (args.cell_area + bank) / args.free_area
    summary = (f"bank {bank:.0f} um2 (clusters {cluster_area:.0f}, flip-flops {flop_area:.0f}, {groups} general groups "
               f"{groups * group_area:.0f}); floorplan cells {args.cell_area:.0f} um2 and bank {with_bank:.2f}% "
               f"of {args.free_area:.0f} um2 free, bound {args.bound:.0f}%")
    if cluster_area + flop_area > limit:
        print(f"FAIL  the clusters and flip-flops alone exceed the bound: {summary}")
        return 1
    if groups < share:
        print(f"INFO  general set cut from {share} to {groups} groups by the bound")

    with open(args.out, "w") as out:
        out.write(f"# Spare mix of the {args.grade} MHz grade, written by scripts/spare_mix.py from the metal-only ECO\n")
        out.write("# stage's trial on the grade's routed trial base: each cluster's place in um, with the register\n")
        out.write("# nearest to it and that register's kind for reference, its spares by master, and each trial cell's\n")
        out.write("# master and cluster. Generated; do not edit.\n")
        out.write(f"# {summary}\n")
        out.write(f"general {groups} {' '.join(GENERAL_MASTERS)}\n")
        for cluster in clusters:
            name, master, _point = cluster["register"]
            kind = DRIVE.match(master).group(1) if DRIVE.match(master) else master
            out.write(f"cluster {cluster['id']} {cluster['x']:.2f} {cluster['y']:.2f} {name} {kind}\n")
            for spare_master, count in sorted(cluster["spares"].items()):
                out.write(f"spares {cluster['id']} {spare_master} {count}\n")
            for cell in sorted(cluster["cells"]):
                out.write(f"cell {cell[0]} {cell[1]} {cluster['id']}\n")
    spares = sum(sum(cluster["spares"].values()) for cluster in clusters)
    print(f"spare mix: {len(trial)} trial cells, {spares} cluster spares in {len(clusters)} clusters; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
