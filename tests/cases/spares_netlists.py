import re
import sys
from pathlib import Path

good = Path(sys.argv[1])
folder = Path(sys.argv[2])
folder.mkdir(parents=True, exist_ok=True)
text = good.read_text()


def rewire(text, instance, pin, net):
    statement = re.compile(r"(^ *\S+ " + re.escape(instance) + r" +\((?:[^;]*?))\." + pin + r"\([^()]*\)",
                           re.MULTILINE)
    text, count = statement.subn(lambda match: f"{match.group(1)}.{pin}({net})", text, count=1)
    if count != 1:
        sys.exit(f"{good}: no pin {pin} on {instance}")
    return text


def write(name, text, what):
    (folder / f"{name}.v").write_text(text)
    print(f"{folder / name}.v: {what}")


# the ECO's two spares on logic nets, the NAND keeping one input on its tie
eco = rewire(text, "spare_c0_0", "A", "data[0]")
eco = rewire(eco, "spare_c0_0", "Y", "eco_0")
eco = rewire(eco, "_2_", "B", "eco_0")
eco = rewire(eco, "spare_c0_1", "A", r"\u_core.count[1] ")
eco = eco.replace(" sky130_fd_sc_hd__inv_2 spare_c0_1 (.A(\\u_core.count[1] ));",
                  " sky130_fd_sc_hd__inv_2 spare_c0_1 (.A(\\u_core.count[1] ),\n    .Y(eco_1));")
eco = rewire(eco, "_4_", "A", "eco_1")
eco = eco.replace(" wire _1_;\n", " wire _1_;\n wire eco_0;\n wire eco_1;\n")
if "eco_1)" not in eco:
    sys.exit(f"{good}: the inverter spare_c0_1 is not written as expected")
write("eco", eco, "spare_c0_0 and spare_c0_1 connected by the ECO")

write("flop_d_logic", rewire(text, "spare_f0", "D", "_1_"), "spare_f0's D on a logic net")
write("flop_q_logic", rewire(text, "_2_", "B", "scan_link_0"), "spare_f0's Q read by a logic input")
write("gate_untied", rewire(text, "spare_c0_2", "A", "data[0]"), "spare_c0_2's A on a logic net")

no_diode = re.sub(r"^ sky130_fd_sc_hd__diode_2 spare_c0_3 \(.*\n", "", text, flags=re.MULTILINE)
if no_diode == text:
    sys.exit(f"{good}: the diode spare_c0_3 is not written as expected")
write("no_diode", no_diode, "without the spare diode spare_c0_3, as the netlist writer leaves out diodes")

positional = text.replace("spare_c0_3 (.DIODE(spare_c0_tie0_lo));", "spare_c0_3 (spare_c0_tie0_lo);")
if positional == text:
    sys.exit(f"{good}: the diode spare_c0_3 is not written as expected")
write("positional", positional, "spare_c0_3 connected by position")
