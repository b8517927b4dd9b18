# TopMetal2 wide-line spacing check

import os
import sys

import odb

source = os.environ["STAGE_INPUT"]
report = os.environ["TM2_REPORT"]
wide = 5.0
run_length = 50.0
spacing = 5.0

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"check_tm2: reading {source}")

# Collect the TopMetal2 wires of the supply nets
shapes = []
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "TopMetal2":
                shapes.append((net.getName(), box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
print(f"check_tm2: {len(shapes)} TopMetal2 shapes")

# Hold every pair of side-by-side lines to the spacing, where one is 5 um wide or more
# The rule asks for lines wider than 5 um; lines of exactly 5 um are held to it as well.
misses = []
closest = None
for index, first in enumerate(shapes):
    for second in shapes[index + 1:]:
        _, ax1, ay1, ax2, ay2 = first
        _, bx1, by1, bx2, by2 = second
        overlap_x = min(ax2, bx2) - max(ax1, bx1)
        overlap_y = min(ay2, by2) - max(ay1, by1)
        if overlap_x > run_length and overlap_y < 0:
            gap = -overlap_y
        elif overlap_y > run_length and overlap_x < 0:
            gap = -overlap_x
        else:
            continue
        width = max(min(ax2 - ax1, ay2 - ay1), min(bx2 - bx1, by2 - by1))
        if width < wide:
            continue
        if closest is None or gap < closest:
            closest = gap
        if gap < spacing - 1e-6:
            misses.append((first, second, gap))

os.makedirs(os.path.dirname(report), exist_ok=True)
with open(report, "w") as out:
    out.write(f"shapes {len(shapes)}\nclosest_um {closest}\nviolations {len(misses)}\n")
    for first, second, gap in misses:
        out.write(f"{first} {second} {gap:.3f}\n")
print(f"check_tm2: closest wide pair {closest} um, {len(misses)} under {spacing} um")
if misses:
    sys.exit(1)
