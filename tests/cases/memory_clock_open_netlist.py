import re
import sys
from pathlib import Path

# The read port clock of lane 0's memory runs only in a cycle with a read, as in the RTL case, so that the port
# misses its closing edge after every read. The gate takes the memory's select, inverted by a new cell.
good = Path(sys.argv[1])
bad = Path(sys.argv[2])
text = good.read_text()

# select of the memory's read port
memory = re.search(r"^ *sky130_sram_2kbyte_1rw1r_32x512_8 \\g_lane\[0\]\.u_lane\.u_sram\.u_macro +\((.*?)\);", text,
                   re.MULTILINE | re.DOTALL)
if not memory:
    sys.exit(f"{good}: no memory g_lane[0].u_lane.u_sram.u_macro")
select = re.search(r"\.csb1\(([^()]+)\)", memory.group(1))
if not select:
    sys.exit(f"{good}: the memory's csb1 is not connected")

# enable of the read port's clock gate
gate = re.compile(r"(^ *sky130_fd_sc_hd__sdlclkp_\d+ \\g_lane\[0\]\.u_lane\.u_sram\.u_read_gate\.u_cell +\(.*?\.GATE\()"
                  r"[^()]+(\))", re.MULTILINE | re.DOTALL)
text, count = gate.subn(r"\1read_select\2", text, count=1)
if count != 1:
    sys.exit(f"{good}: no read clock gate g_lane[0].u_lane.u_sram.u_read_gate.u_cell")

# inverter of the select, ahead of the last endmodule
end = text.rindex("endmodule")
inverter = (" wire read_select;\n"
            f" sky130_fd_sc_hd__inv_1 read_select_inverter (.A({select.group(1).strip()}),\n"
            "    .Y(read_select));\n")
bad.write_text(text[:end] + inverter + text[end:])
print(f"{bad}: lane 0's read clock gate enabled by {select.group(1).strip()} inverted")
