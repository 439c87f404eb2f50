# usage: $PYTHON_EXE tests/cases/notch/make_bad.py [OUTPUT_DIR], default build/notch

import os
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db

OUTLINE = (189, 4)
METAL2 = (10, 0)
TOPMETAL2 = (134, 0)
METAL3_FILL = (30, 22)

# die 100 x 60 um with a 40 x 30 um notch at the north-east corner
L_SHAPE = [(0, 0), (100, 0), (100, 30), (60, 30), (60, 60), (0, 60)]


def write(path, outline, strap_end, with_outline=True):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("atrato_bf")
    if with_outline:
        points = [db.DPoint(x, y) for x, y in outline]
        top.shapes(layout.layer(*OUTLINE)).insert(db.DPolygon(points))

    # the strap sits in a child cell, so only a flattened search finds it
    strap = layout.create_cell("supply_strap")
    strap.shapes(layout.layer(*TOPMETAL2)).insert(db.DBox(0, 0, strap_end, 5))
    top.insert(db.DCellInstArray(strap.cell_index(), db.DTrans(db.DVector(0, 40))))

    # a lane pin on the notch's south edge and fill beside it only touch the notch
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(70, 28, 71, 30))
    top.shapes(layout.layer(*METAL2)).insert(db.DText("rx2_code[0]", db.DTrans(db.DVector(70.5, 29))))
    top.shapes(layout.layer(*METAL3_FILL)).insert(db.DBox(55, 50, 60, 55))
    layout.write(path)


output = sys.argv[1] if len(sys.argv) > 1 else "build/notch"
os.makedirs(output, exist_ok=True)

# the strap runs on across the notch to the bounding box, as the grid would draw it
write(os.path.join(output, "strap_in_notch.gds"), L_SHAPE, 100)
# the strap stops at the notch's west edge
write(os.path.join(output, "notch_clear.gds"), L_SHAPE, 60)
# a rectangle has no notch
write(os.path.join(output, "no_notch.gds"), [(0, 0), (100, 0), (100, 60), (0, 60)], 60)
write(os.path.join(output, "no_outline.gds"), L_SHAPE, 60, with_outline=False)
print("notch cases written to %s" % output)
