# Antenna test layout

import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True)
parser.add_argument("--cell", default="sg13g2_inv_1")
parser.add_argument("--top", default="antenna_bad")
parser.add_argument("--length", type=float, required=True)
parser.add_argument("--width", type=float, default=0.3)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Copy the standard cell into a new layout
library = db.Layout()
library.read(arguments.cells)
source = library.cell(arguments.cell)
if source is None:
    raise SystemExit(f"antenna_layout: no cell {arguments.cell} in {arguments.cells}")
layout = db.Layout()
layout.dbu = library.dbu
top = layout.create_cell(arguments.top)
cell = layout.create_cell(arguments.cell)
cell.copy_tree(source)
top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))

# Find the input pin A on Metal1
pin_layer = library.find_layer(8, 25)
pin = None
for shape in source.shapes(pin_layer).each():
    if shape.is_text() and shape.text.string == "A":
        pin = shape.text.trans.disp
if pin is None:
    raise SystemExit(f"antenna_layout: no label A on {arguments.cell}")

# Join the pin to a long Metal2 wire through Via1
# Via1 is 0.19 um square, and the pads around it give 0.05 um of enclosure on both metals.
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
microns = db.CplxTrans(layout.dbu).inverted()
centre = db.DPoint(pin.x * layout.dbu, pin.y * layout.dbu)
top.shapes(via1).insert(microns * db.DBox(centre.x - 0.095, centre.y - 0.095, centre.x + 0.095, centre.y + 0.095))
top.shapes(metal1).insert(microns * db.DBox(centre.x - 0.145, centre.y - 0.145, centre.x + 0.145, centre.y + 0.145))
top.shapes(metal2).insert(microns * db.DBox(centre.x - 0.145, centre.y - 0.145, centre.x + 0.145, centre.y + 0.145))
half = arguments.width / 2
wire = db.DBox(centre.x - half, centre.y - half, centre.x + arguments.length, centre.y + half)
top.shapes(metal2).insert(microns * wire)

# Write the layout
os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
layout.write(arguments.out)
print(f"antenna_layout: {arguments.cell} input A at ({centre.x:.3f}, {centre.y:.3f}) um, "
      f"Metal2 wire {arguments.length:.1f} x {arguments.width:.2f} um ({wire.area():.2f} um2), wrote {arguments.out}")
