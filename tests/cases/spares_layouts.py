import sys
from pathlib import Path

good = Path(sys.argv[1])
folder = Path(sys.argv[2])
folder.mkdir(parents=True, exist_ok=True)
text = good.read_text()


def change(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"{good}: {old.strip()!r} is not written once")
    return text.replace(old, new)


def write(name, text, what):
    (folder / f"{name}.def").write_text(text)
    print(f"{folder / name}.def: {what}")


tie_net = "( spare_c0_2 C ) ( spare_c0_3 DIODE ) + USE SIGNAL ;"
without_diode = change(text, tie_net, "( spare_c0_2 C ) + USE SIGNAL ;")
write("diode_open", without_diode, "spare_c0_3's DIODE pin open")
write("diode_signal", change(without_diode, "( _2_ B ) + USE SIGNAL ;", "( _2_ B ) ( spare_c0_3 DIODE ) + USE SIGNAL ;"),
      "spare_c0_3's DIODE pin on the logic net data[1]")

gate_moved = change(text, "( spare_c0_1 A ) ( spare_c0_2 A )", "( spare_c0_1 A )")
gate_moved = change(gate_moved, "( _2_ B ) + USE SIGNAL ;", "( _2_ B ) ( spare_c0_2 A ) + USE SIGNAL ;")
write("gate_moved", gate_moved, "spare_c0_2's A on the logic net data[1], tied in the netlist")

tie_swapped = change(text, "( spare_c0_1 A ) ( spare_c0_2 A )", "( spare_c0_2 A )")
tie_swapped = change(tie_swapped, "( spare_f0 D ) + USE SIGNAL ;", "( spare_f0 D ) ( spare_c0_1 A ) + USE SIGNAL ;")
write("tie_swapped", tie_swapped, "spare_c0_1's A tied by spare_f0_tie0, by spare_c0_tie0 in the netlist")

scan_swapped = change(text, "( _2_ A ) ( spare_f0 SCD )", "( _2_ A )")
scan_swapped = change(scan_swapped, "( spare_f1 SCD ) ( _4_ A )", "( spare_f1 SCD ) ( spare_f0 SCD ) ( _4_ A )")
write("scan_swapped", scan_swapped, "spare_f0's SCD on u_core.count[1], on u_core.count[0] in the netlist")

constant_high = change(text, "( spare_c0_2 C ) ( spare_c0_3 DIODE )", "( spare_c0_3 DIODE )")
constant_high = change(constant_high, "NETS 17 ;", "NETS 18 ;")
constant_high = change(constant_high, "    - spare_f0_tie0_lo ",
                       "    - spare_c0_tie0_hi ( spare_c0_tie0 HI ) ( spare_c0_2 C ) + USE SIGNAL ;\n"
                       "    - spare_f0_tie0_lo ")
write("constant_high", constant_high, "spare_c0_2's C tied high, on the constant 0 in the netlist")

cut = text[:text.index("END NETS")]
write("truncated", cut, f"cut off before the end of NETS ({len(cut)} of {len(text)} characters)")
