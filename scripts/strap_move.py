"""Revision strap moves between two synthesized netlists.

Reads the strap of the base's and of the revision's netlist, lists each bit whose value differs as a move of
its read term to the other output of its own tie cell, and writes a copy of the base netlist with those bits
moved, for the comparison of the two revisions' registers.

usage: strap_move.py BASE.v REVISION.v EDITED_BASE.v MOVES.txt
MOVES.txt holds a line "bit cell from to" for each moved bit. Exit 0 when the copy and the list are written,
1 when a strap fails its check, 2 when a file cannot be read.
"""
import re
import sys

import check_strap


def strap_outputs(path):
    with open(path) as file:
        text = file.read()
    cells, net_pins = check_strap.read_verilog(text)
    outputs = {}
    for bit in range(8):
        name = check_strap.STRAP.format(bit)
        if name not in cells or cells[name][0] != check_strap.MASTER:
            raise LookupError(f"{path}: no strap cell {name}")
        pins = cells[name][1]
        used = [output for output in check_strap.OUTPUTS
                if any(pin[0] != name for pin in net_pins.get(pins.get(output, ""), []))]
        if len(used) != 1:
            raise LookupError(f"{path}: {len(used)} outputs of {name} have loads")
        outputs[bit] = used[0]
    return text, outputs


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip().splitlines()[-4])
        return 2
    base_path, revision_path, edited_path, moves_path = sys.argv[1:]
    try:
        base_text, base = strap_outputs(base_path)
        _, revision = strap_outputs(revision_path)
    except OSError as error:
        print(f"cannot read a netlist: {error}")
        return 2
    except (LookupError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    def value(outputs):
        return sum(1 << bit for bit, output in outputs.items() if output == "HI")

    moves = [bit for bit in range(8) if base[bit] != revision[bit]]
    edited = base_text
    for bit in moves:
        name = check_strap.STRAP.format(bit)
        escaped = re.escape("\\" + name)
        pattern = re.compile(escaped + r"\s*\(\s*\.HI\(([^()]*)\),\s*\.LO\(([^()]*)\)\s*\);")
        match = pattern.search(edited)
        if not match:
            print(f"FAIL  the connections of {name} are not in the form .HI(..), .LO(..)")
            return 1
        high, low = match.groups()
        replacement = match.group(0).replace(f".HI({high})", "\0").replace(f".LO({low})", f".LO({high})")
        edited = edited[:match.start()] + replacement.replace("\0", f".HI({low})") + edited[match.end():]

    with open(edited_path, "w") as file:
        file.write(edited)
    with open(moves_path, "w") as file:
        file.write("# bit cell from to\n")
        for bit in moves:
            file.write(f"{bit} {check_strap.STRAP.format(bit)} {base[bit]} {revision[bit]}\n")
    listed = " ".join(str(bit) for bit in moves) or "none"
    print(f"strap 0x{value(base):02X} in the base, 0x{value(revision):02X} in the revision; bits moved: {listed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
