"""Small layout with known antenna faults, for make check-antenna-bad.

Writes a GDS (argument 1) of three sg13g2_inv_1 gates, read at run time from
the platform's cell library (argument 2), each with a Metal3 wire of 60 um2
on its input, 248 times the gate area of 0.2418 um2:
  x = 0:   no diode (Ant.b on Metal3 in both decks)
  x = 20:  an sg13g2_antennanp joined on Metal2, below the long wire (clean)
  x = 40:  an sg13g2_antennanp joined only through Metal4, above the long
           wire; the kit's deck counts the diode from the finished net and
           passes it, the strict deck fails it on Metal3
Usage: python3 make_bad.py OUT.gds sg13g2_stdcell.gds
"""
import sys

import klayout.db as kdb

out, cell_gds = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.read(cell_gds)
dbu = layout.dbu
inv = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
top = layout.create_cell("antenna_bad")

M1, V1, M2, V2, M3, V3, M4 = [layout.layer(n, 0) for n in (8, 19, 10, 29, 30, 49, 50)]


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(kdb.DBox(x1, y1, x2, y2))


def via(layer, x, y, half=0.095):
    box(layer, x - half, y - half, x + half, y + half)


def place(cell, x, y):
    top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(x, y)))


# Input pin A of sg13g2_inv_1 (Metal1 0.31..0.625 x 1.52..1.85 in its LEF)
PIN_X, PIN_Y = 0.47, 1.685
# Pin A of sg13g2_antennanp (Metal1 0.38..0.63 x 1.13..2.68)
DIODE_X, DIODE_Y = 0.505, 1.9

for case, x0 in enumerate((0.0, 20.0, 40.0)):
    place(inv, x0, 0.0)
    px, py = x0 + PIN_X, PIN_Y
    via(V1, px, py)
    box(M2, px - 0.15, py - 0.15, px + 0.15, py + 0.15)
    via(V2, px, py)
    # the long wire: 0.2 x 300 um of Metal3
    box(M3, px - 0.1, py - 0.1, px + 0.1, py + 299.9)
    if case == 0:
        continue
    dx = x0 + 6.0
    place(diode, dx, 0.0)
    qx, qy = dx + DIODE_X, DIODE_Y
    via(V1, qx, qy)
    if case == 1:
        # Metal2 from the diode to the gate's via stack
        box(M2, px - 0.15, py - 0.15, qx + 0.15, py + 0.15)
        box(M2, qx - 0.15, min(py, qy) - 0.15, qx + 0.15, max(py, qy) + 0.15)
    else:
        # up to Metal4 at the diode, across on Metal4, down onto the long wire
        box(M2, qx - 0.15, qy - 0.15, qx + 0.15, qy + 0.15)
        via(V2, qx, qy)
        box(M3, qx - 0.15, qy - 0.15, qx + 0.15, qy + 0.15)
        via(V3, qx, qy)
        via(V3, px, qy)
        box(M4, px - 0.15, qy - 0.15, qx + 0.15, qy + 0.15)

options = kdb.SaveLayoutOptions()
options.clear_cells()
options.add_cell(top.cell_index())
layout.write(out, options)
print(f"{out}: three gates with 60 um2 of Metal3 each, cases at x = 0, 20, 40 um")
