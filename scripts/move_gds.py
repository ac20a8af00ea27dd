# run as: klayout -zz -r scripts/move_gds.py -rd design=NAME -rd def_file=DEF -rd gds_in=GDS -rd gds_out=GDS
import re
import sys

import pya

units = None
die = None
with open(def_file) as text:
    for line in text:
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die = [int(value) for value in found.groups()]
            break
if units is None or die is None:
    sys.exit(f"gds: no units or die area in {def_file}")
x0, y0, x1, y1 = (value / units for value in die)

layout = pya.Layout()
layout.read(gds_in)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {gds_in}")

# The layout keeps the base's coordinates, so the strip's die starts above 0.
# The view counts from the die's own lower-left corner, as its abstract does.
top.transform(pya.DTrans(-x0, -y0))

width = x1 - x0
height = y1 - y0
box = top.dbbox()
grid = layout.dbu
if box.empty() or box.left < -grid or box.bottom < -grid or box.right > width + grid or box.top > height + grid:
    sys.exit(f"gds: {design} spans {box} after the move, outside the die of {width:.3f} by {height:.3f} um")

layout.write(gds_out)
print(f"gds: {design} moved by ({0.0 - x0:.3f} {0.0 - y0:.3f}) um, spans {box}")
