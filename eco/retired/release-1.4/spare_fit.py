#!/usr/bin/env python3
import re
import sys
from collections import Counter, defaultdict

CELL = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+\S+\s*\(")
MASTER = re.compile(r"^(sky130_fd_sc_hd__\w+?)_(\d+)$")


# Each patch cell takes a free spare of its master or a stronger one of its kind, so a kind fits when, for
# every drive, the patch has no more cells of that drive or stronger than the spares have. The masters of a
# kind that does not fit leave the allowed list, so that the next synthesis builds that logic from others.
def kind_and_drive(master):
    match = MASTER.match(master)
    if not match:
        return master, 0
    return match.group(1), int(match.group(2))


def main():
    if len(sys.argv) != 4:
        print("usage: spare_fit.py PATCH.v SPARES.txt ALLOWED.txt")
        return 2
    patch_path, spares_path, allowed_path = sys.argv[1:]
    try:
        with open(patch_path) as handle:
            used = Counter(match.group(1) for match in map(CELL.match, handle) if match)
        spares = Counter()
        with open(spares_path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 2 or not words[1].isdigit():
                    print(f"{spares_path}:{number}: unexpected line '{line.rstrip()}'")
                    return 2
                spares[words[0]] += int(words[1])
        with open(allowed_path) as handle:
            allowed = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        print(error)
        return 2
    if not used:
        print(f"{patch_path}: no cell")
        return 2

    used_by_kind = defaultdict(list)
    for master, count in used.items():
        kind, drive = kind_and_drive(master)
        used_by_kind[kind].append((drive, count))
    spares_by_kind = defaultdict(list)
    for master, count in spares.items():
        kind, drive = kind_and_drive(master)
        spares_by_kind[kind].append((drive, count))

    short = []
    for kind, cells in sorted(used_by_kind.items()):
        for drive, _ in cells:
            needed = sum(count for other, count in cells if other >= drive)
            held = sum(count for other, count in spares_by_kind.get(kind, []) if other >= drive)
            if needed > held:
                short.append((kind, drive, needed, held))
                break
    for master in sorted(used):
        print(f"{master:32s} {used[master]:4d} used, {spares.get(master, 0):4d} free")
    if not short:
        print(f"the patch's {sum(used.values())} cells fit the free spares")
        return 0

    barred = {kind for kind, _, _, _ in short}
    kept = [master for master in allowed if kind_and_drive(master)[0] not in barred]
    for kind, drive, needed, held in short:
        print(f"{kind}: {needed} cells of drive {drive} or more, {held} spares")
    if len(kept) == len(allowed):
        print("the kinds that do not fit were already barred")
        return 2
    with open(allowed_path, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"barred for the next synthesis: {', '.join(sorted(barred))}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
