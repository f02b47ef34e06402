import copy
import sys
from pathlib import Path

folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hawkmoth ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14720 10880 ) ;
ROW ROW_0 unithd 460 2720 N DO 30 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 460 5440 FS DO 30 BY 1 STEP 460 0 ;
TRACKS X 230 DO 32 STEP 460 LAYER li1 ;
TRACKS Y 170 DO 32 STEP 340 LAYER li1 ;
VIAS 1 ;
    - via_stripe + VIARULE M1M2_PR_R + CUTSIZE 150 150 + LAYERS met1 via met2 + CUTSPACING 170 170 ;
END VIAS
"""

PINS = [
    "- clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -140 -500 ) ( 140 500 ) "
    "+ PLACED ( 5290 500 ) N ;",
    "- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) "
    "+ PLACED ( 500 3910 ) N ;",
    "- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) "
    "+ PLACED ( 14220 3910 ) N ;",
]

FLOP = "u_checker.count\\[3\\]$_DFF_P_"
TIE = "u_regs.u_revision_strap.g_bit\\[3\\].u_tie"

# name: master, status, x, y, orientation
before_cells = {
    "TAP_0": ["sky130_fd_sc_hd__tapvpwrvgnd_1", "FIXED", 460, 2720, "N"],
    "_01_": ["sky130_fd_sc_hd__nand2_1", "PLACED", 920, 2720, "N"],
    FLOP: ["sky130_fd_sc_hd__dfxtp_1", "PLACED", 2300, 2720, "N"],
    "FILLER_0_20": ["sky130_fd_sc_hd__fill_8", "PLACED", 9660, 2720, "N"],
    "FILLER_0_28": ["sky130_fd_sc_hd__fill_2", "PLACED", 13340, 2720, "N"],
    "TAP_1": ["sky130_fd_sc_hd__tapvpwrvgnd_1", "FIXED", 460, 5440, "FS"],
    "_02_": ["sky130_fd_sc_hd__inv_1", "PLACED", 920, 5440, "FS"],
    TIE: ["sky130_fd_sc_hd__conb_1", "PLACED", 2300, 5440, "FS"],
    "_03_": ["sky130_fd_sc_hd__nor2_1", "PLACED", 3680, 5440, "FS"],
    "FILLER_1_10": ["sky130_fd_sc_hd__fill_8", "PLACED", 5060, 5440, "FS"],
    "FILLER_1_18": ["sky130_fd_sc_hd__fill_8", "PLACED", 8740, 5440, "FS"],
    "FILLER_1_26": ["sky130_fd_sc_hd__fill_4", "PLACED", 12420, 5440, "FS"],
}

SUPPLY = {
    "VPWR": "( * VPWR ) ( * VPB ) + USE POWER\n"
            "      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 460 5440 ) ( 14260 5440 )\n"
            "      NEW met4 1600 + SHAPE STRIPE ( 4600 2720 ) ( 4600 8160 )\n"
            "      NEW met4 0 + SHAPE STRIPE ( 4600 5440 ) via_stripe",
    "VGND": "( * VGND ) ( * VNB ) + USE GROUND\n"
            "      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 460 2720 ) ( 14260 2720 )\n"
            "      NEW met1 480 + SHAPE FOLLOWPIN ( 460 8160 ) ( 14260 8160 )\n"
            "      NEW met4 1600 + SHAPE STRIPE ( 10120 2720 ) ( 10120 8160 )",
}

# name: connections, use, wiring segments
before_nets = {
    "_n1_": [[("_01_", "Y"), ("_02_", "A")], "SIGNAL", [
        "met1 ( 1610 3230 ) ( 1840 * )",
        "met1 ( 1840 3230 ) M1M2_PR",
        "met2 ( 1840 3230 ) ( * 4930 )",
        "met1 ( 1840 4930 ) M1M2_PR",
        "li1 ( 1150 4930 ) ( 1840 * )",
    ]],
    "_n2_": [[("_02_", "Y"), (FLOP, "D")], "SIGNAL", [
        "met1 ( 1610 4930 ) ( 2070 * )",
        "met1 ( 2070 4930 ) M1M2_PR",
        "met2 ( 2070 3570 ) ( * 4930 )",
        "met1 ( 2070 3570 ) M1M2_PR",
        "met1 ( 2070 3570 ) ( 3910 * )",
    ]],
    "clk": [[("PIN", "clk"), (FLOP, "CLK")], "CLOCK", []],
    "data_in": [[("PIN", "data_in"), ("_01_", "A")], "SIGNAL", []],
    "data_out": [[("PIN", "data_out"), (FLOP, "Q")], "SIGNAL", []],
    "u_regs.revision\\[3\\]": [[(TIE, "LO"), ("_03_", "A")], "SIGNAL", []],
}


def render(cells, nets, supply=SUPPLY):
    lines = [HEADER.rstrip("\n")]
    lines.append(f"COMPONENTS {len(cells)} ;")
    for name, (master, status, x, y, orientation) in cells.items():
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orientation} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(PINS)} ;")
    lines.extend(f"    {pin}" for pin in PINS)
    lines.append("END PINS")
    lines.append(f"SPECIALNETS {len(supply)} ;")
    lines.extend(f"    - {name} {text} ;" for name, text in supply.items())
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(nets)} ;")
    for name, (connections, use, segments) in nets.items():
        pins = " ".join(f"( {component} {pin} )" for component, pin in connections)
        statement = [f"    - {name} {pins} + USE {use}"]
        for index, segment in enumerate(segments):
            statement.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {segment}")
        lines.append("\n".join(statement) + " ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def write(name, cells, nets, what, supply=SUPPLY):
    text = render(cells, nets, supply)
    (folder / f"{name}.def").write_text(text)
    print(f"{folder / name}.def: {what}")
    return text


write("before", before_cells, before_nets, "routed base")

# the step done right
# A nand and its tie cell replace a fill_8 and a fill_2 fills the rest. The router moves a jog of _n1_ and
# writes the segments of _n2_ in another order, which is not a change of route.
good_cells = copy.deepcopy(before_cells)
del good_cells["FILLER_1_10"]
good_cells["spare_c0_0"] = ["sky130_fd_sc_hd__nand2_1", "PLACED", 5060, 5440, "FS"]
good_cells["spare_c0_tie0"] = ["sky130_fd_sc_hd__conb_1", "PLACED", 6440, 5440, "FS"]
good_cells["FILLER_1_16"] = ["sky130_fd_sc_hd__fill_2", "PLACED", 7820, 5440, "FS"]
good_nets = copy.deepcopy(before_nets)
good_nets["_n1_"][2][2] = "met2 ( 1840 3230 ) ( * 4590 )"
good_nets["_n1_"][2][3] = "met1 ( 1840 4590 ) M1M2_PR"
good_nets["_n1_"][2][4] = "li1 ( 1150 4590 ) ( 1840 * )"
good_nets["_n2_"][2].reverse()
good_nets["spare_c0_tie0_lo"] = [[("spare_c0_tie0", "LO"), ("spare_c0_0", "A"), ("spare_c0_0", "B")], "SIGNAL", [
    "li1 ( 5290 5950 ) ( 6670 * )",
]]
good = write("good", good_cells, good_nets, "spare nand and tie cell on a filler's sites, _n1_ rerouted")

cells = copy.deepcopy(good_cells)
cells[FLOP][2] += 460
write("moved", cells, good_nets, f"{FLOP} moved by one site")

cells = copy.deepcopy(good_cells)
cells["_01_"][0] = "sky130_fd_sc_hd__nand2_2"
write("resized", cells, good_nets, "_01_ a nand2_2")

cells = copy.deepcopy(good_cells)
del cells["TAP_1"]
write("removed", cells, good_nets, "TAP_1 removed")

cells = copy.deepcopy(good_cells)
del cells["FILLER_1_26"]
cells["_04_"] = ["sky130_fd_sc_hd__buf_1", "PLACED", 12420, 5440, "FS"]
cells["FILLER_1_29"] = ["sky130_fd_sc_hd__fill_1", "PLACED", 13800, 5440, "FS"]
write("added", cells, good_nets, "the buffer _04_, not a spare, on a filler's sites")

nets = copy.deepcopy(good_nets)
nets["spare_c0_tie0_lo"][0].remove(("spare_c0_0", "B"))
nets["_n2_"][0].append(("spare_c0_0", "B"))
write("reconnected", good_cells, nets, "spare_c0_0's B on the base net _n2_")

nets = copy.deepcopy(good_nets)
nets["tie_lo"] = nets.pop("spare_c0_tie0_lo")
write("foreign_net", good_cells, nets, "the spares' tie net without the prefix")

supply = dict(SUPPLY)
supply["VPWR"] = supply["VPWR"].replace("( 4600 2720 ) ( 4600 8160 )", "( 5060 2720 ) ( 5060 8160 )")
write("grid", good_cells, good_nets, "a VPWR stripe moved", supply)

cut = good[:good.index("    - _n2_")]
(folder / "truncated.def").write_text(cut)
print(f"{folder / 'truncated'}.def: cut off inside NETS ({len(cut)} of {len(good)} characters)")
