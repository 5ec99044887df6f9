# ==========================================================================
# read_gds.py : GDS of one level read back in KLayout
# ==========================================================================
# Run as klayout -b -rd gds=FILE -rd top=CELL [-rd lef=FILE]
# [-rd part_gds=FILE] -r read_gds.py; the variables arrive as globals.
import os
import re
import sys

import pya


def fail(message):
    print("read_gds: FAIL: %s" % message)
    sys.exit(1)


def own_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        number = cell.shapes(index).size()
        if number:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = number
    return counts


options = globals()
for name in ("gds", "top"):
    if name not in options:
        fail("no -rd %s given" % name)
for name in ("gds", "lef", "part_gds"):
    if name in options and not (os.path.isfile(options[name]) and os.path.getsize(options[name])):
        fail("missing input %s" % options[name])

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail("%s has top cells %s, expected %s" % (gds, tops, top))
box = layout.top_cell().dbbox()
print("read_gds: %s top cell %s, %d cells, %.3f x %.3f um" % (gds, top, layout.cells(), box.width(), box.height()))

# outline against the abstract
if "lef" in options:
    with open(lef) as handle:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.M)
    if not size:
        fail("%s has no SIZE" % lef)
    width, height = float(size.group(1)), float(size.group(2))
    if abs(box.width() - width) > layout.dbu or abs(box.height() - height) > layout.dbu:
        fail("%s is %.3f x %.3f um, the abstract %.3f x %.3f um" % (gds, box.width(), box.height(), width, height))

# The top's GDS holds the partition merged at its last build, which must be
# the partition handed over with it.
if "part_gds" in options:
    part = pya.Layout()
    part.read(part_gds)
    merged = layout.cell(part.top_cell().name)
    if merged is None:
        fail("%s holds no cell %s" % (gds, part.top_cell().name))
    if own_shapes(layout, merged) != own_shapes(part, part.top_cell()):
        fail("the %s merged in %s differs from %s" % (merged.name, gds, part_gds))
    print("read_gds: %s matches %s" % (merged.name, part_gds))

print("read_gds: %s read" % gds)
