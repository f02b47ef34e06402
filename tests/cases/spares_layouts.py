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

cut = text[:text.index("END NETS")]
write("truncated", cut, f"cut off before the end of NETS ({len(cut)} of {len(text)} characters)")
