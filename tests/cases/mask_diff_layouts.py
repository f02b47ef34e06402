import sys
from pathlib import Path

import klayout.db as db

folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

NWELL = (64, 20)
DIFF = (65, 20)
POLY = (66, 20)
LICON = (66, 44)
LI1 = (67, 20)
LI1_LABEL = (67, 5)
LI1_PIN = (67, 16)
MCON = (67, 44)
MET1 = (68, 20)
VIA = (68, 44)
MET2 = (69, 20)
MET2_PIN = (69, 16)
MET2_LABEL = (69, 5)
UNNAMED = (14, 0)


def box(cell, layer, left, bottom, right, top):
    cell.shapes(layer).insert(db.DBox(left, bottom, right, top))


def layout(top_name="hawkmoth"):
    result = db.Layout()
    result.dbu = 0.001
    layers = {key: result.layer(*key) for key in (NWELL, DIFF, POLY, LICON, LI1, LI1_LABEL, MCON, MET1, VIA, MET2,
                                                   MET2_PIN, MET2_LABEL)}

    # a small cell with base and metal layers
    cell = result.create_cell("inverter")
    box(cell, layers[NWELL], -0.2, 1.3, 1.6, 2.9)
    box(cell, layers[DIFF], 0.2, 0.3, 1.2, 0.9)
    box(cell, layers[DIFF], 0.2, 1.6, 1.2, 2.4)
    box(cell, layers[POLY], 0.6, 0.1, 0.8, 2.6)
    box(cell, layers[LICON], 0.3, 0.5, 0.47, 0.67)
    box(cell, layers[LI1], 0.25, 0.4, 0.55, 2.5)
    box(cell, layers[MCON], 0.31, 2.2, 0.48, 2.37)
    box(cell, layers[MET1], 0.0, 2.1, 1.4, 2.6)
    cell.shapes(layers[LI1_LABEL]).insert(db.DText("Y", db.DTrans(db.DVector(0.4, 1.4))))

    # four placements, a met2 wire and a block pin
    top = result.create_cell(top_name)
    for index in range(4):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(2.0 * index, 0.0))))
    box(top, layers[VIA], 0.33, 2.27, 0.48, 2.42)
    box(top, layers[MET2], 0.2, 2.2, 7.0, 2.5)
    box(top, layers[MET2_PIN], 6.7, 2.2, 7.0, 2.5)
    top.shapes(layers[MET2_LABEL]).insert(db.DText("fault", db.DTrans(db.DVector(6.85, 2.35))))
    return result, top


base, _ = layout()
base.write(str(folder / "base.gds"))

# an extra poly shape between two placements
poly, top = layout()
box(top, poly.layer(*POLY), 1.7, 0.5, 1.85, 1.5)
poly.write(str(folder / "poly_added.gds"))

# an extra met2 wire alone
met2, top = layout()
box(top, met2.layer(*MET2), 0.2, 3.0, 7.0, 3.3)
met2.write(str(folder / "met2_added.gds"))

# a pin of the block on li1 with its label, and a text on li1's drawing layer, all of which make no mask
labels, top = layout()
box(top, labels.layer(*LI1_PIN), 0.25, 0.4, 0.55, 0.9)
top.shapes(labels.layer(*LI1_LABEL)).insert(db.DText("data", db.DTrans(db.DVector(0.4, 0.65))))
top.shapes(labels.layer(*LI1)).insert(db.DText("data", db.DTrans(db.DVector(0.4, 0.65))))
labels.write(str(folder / "labels.gds"))

# a shape on a layer number that the kit does not name, as the flow writes on 14/0
unnamed, top = layout()
box(top, unnamed.layer(*UNNAMED), 1.7, 0.5, 1.85, 1.5)
unnamed.write(str(folder / "unnamed_added.gds"))

# a fifth placement of the cell
placed, top = layout()
top.insert(db.DCellInstArray(placed.cell("inverter").cell_index(), db.DTrans(db.DVector(8.0, 0.0))))
placed.write(str(folder / "cell_added.gds"))

# the base cut off in mid-record
data = (folder / "base.gds").read_bytes()
(folder / "truncated.gds").write_bytes(data[:len(data) // 2 + 1])

# the base under another top cell name
other, _ = layout("hawkmoth_top")
other.write(str(folder / "other_top.gds"))

print(f"{folder}: base.gds, poly_added.gds, met2_added.gds, labels.gds, unnamed_added.gds, cell_added.gds, "
      f"truncated.gds ({len(data) // 2 + 1} of {len(data)} bytes), other_top.gds")
