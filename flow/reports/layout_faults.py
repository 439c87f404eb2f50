# usage: klayout -b -r layout_faults.py -rd out=DIR
# (or python3 with the klayout module: LAYOUT_FAULTS_OUT=DIR python3 layout_faults.py)
#
# Writes small layouts with known faults, to be run through the project's
# layout checks (antenna_strict.sh, topmetal_drc.sh), which must refuse
# them. Nothing here is a cell of the kit: the shapes are drawn on the
# kit's layer numbers only.
#   antenna_bad.gds   a 0.4 um2 gate whose Metal1 plate of 100 um2 joins it
#                     alone (ratio 250), and the same gate with 4 um2
#                     (ratio 10) beside it, which must not be reported
#   topmetal_bad.gds  TopMetal2 fill 4 um wide (TM2Fil.a), 12 um wide
#                     (TM2Fil.a1) and 2 um from a strap (TM2Fil.c), and a
#                     6 um strap 4 um from a line beside it over 100 um
#                     (TM2.bR)

import os

try:
    import pya as db
except ImportError:
    import klayout.db as db

try:
    out = out  # noqa: F821 (given by klayout -rd)
except NameError:
    out = os.environ["LAYOUT_FAULTS_OUT"]
os.makedirs(out, exist_ok=True)

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
TOPMETAL2 = (134, 0)
TOPMETAL2_FILL = (134, 22)


def new_layout(name):
    layout = db.Layout()
    layout.dbu = 0.001
    return layout, layout.create_cell(name)


def box(layout, cell, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def gate_with_plate(layout, cell, x, plate):
    # Activ 2 x 2 um crossed by a 0.2 um poly: 0.4 um2 of gate. The poly's
    # contact lies off the Activ, and the drains have no contact, so no
    # diode joins the net.
    box(layout, cell, ACTIV, x, 0, x + 2, 2)
    box(layout, cell, GATPOLY, x + 0.9, -0.5, x + 1.1, 3.5)
    box(layout, cell, GATPOLY, x + 0.8, 2.6, x + 1.2, 3.0)
    box(layout, cell, CONT, x + 0.92, 2.72, x + 1.08, 2.88)
    box(layout, cell, METAL1, x + 0.8, 2.6, x + 0.8 + plate[0], 2.6 + plate[1])


layout, cell = new_layout("antenna_bad")
gate_with_plate(layout, cell, 0, (10.0, 10.0))
gate_with_plate(layout, cell, 40, (2.0, 2.0))
layout.write(os.path.join(out, "antenna_bad.gds"))

layout, cell = new_layout("topmetal_bad")
box(layout, cell, TOPMETAL2_FILL, 0, 0, 4, 8)
box(layout, cell, TOPMETAL2_FILL, 20, 0, 32, 12)
box(layout, cell, TOPMETAL2, 50, -100, 56, 100)
box(layout, cell, TOPMETAL2, 60, -100, 64, 100)
box(layout, cell, TOPMETAL2_FILL, 40, 0, 45, 10)
box(layout, cell, TOPMETAL2_FILL, 58, 150, 63, 160)
box(layout, cell, TOPMETAL2, 50, 150, 56, 250)
layout.write(os.path.join(out, "topmetal_bad.gds"))
print("layout faults: antenna_bad.gds and topmetal_bad.gds in %s" % out)
