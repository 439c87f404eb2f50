# GDS of a hand-off level, read back into KLayout and held to the size of
# its abstract.
#   klayout -zz -r readback_gds.py -rd level=... -rd views=...
import os
import re
import sys

import pya as db


def fail(message):
    print(f"readback: FAIL {message}")
    sys.exit(1)


gds = os.path.join(views, f"{level}.gds")
lef = os.path.join(views, f"{level}.lef")
for path in (gds, lef):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds} does not load: {error}")
top = [cell.name for cell in layout.top_cells()]
if top != [level]:
    fail(f"{gds} has top cells {top}, not {level} alone")
cell = layout.cell(level)
dbu = layout.dbu

# size from the abstract
text = open(lef).read()
macro = re.search(rf"MACRO {level}\b(.*?)\nEND {level}\b", text, re.S)
if not macro:
    fail(f"{lef} has no macro {level}")
size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", macro.group(1))
if not size:
    fail(f"{lef} gives no size of {level}")
die = db.Box(0, 0, round(float(size.group(1)) / dbu), round(float(size.group(2)) / dbu))
if cell.bbox() != die:
    fail(f"{gds} spans {cell.bbox()}, the abstract {die}")

print(f"readback: loaded {gds}, top cell {level} {die.width() * dbu:.3f} x {die.height() * dbu:.3f} um "
      f"as in the abstract, {len(layout.layer_indexes())} layers")
