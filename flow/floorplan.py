# ============================================================================
# floorplan.py : member page buffers beside their pins
# ============================================================================
# Run by nextpnr-ecp5 with --pre-place. The block RAMs of each member's two
# page buffers are held in a rectangle at its pins' edge that holds four block
# RAM sites, and the member's logic follows them. Left to itself the placer
# spread every member's block RAMs along the whole row, and the 72-bit buffer
# ports crossing the die made the bottom of the device unroutable.
#
# Logic cells are left free. Holding them in the same rectangles stalled the
# static placer's legalisation for over ten minutes on two seeds.

import re

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# member: (x0, y0, x1, y1), inclusive tile coordinates
regions = {
    0:  (2,   1,   14,  30),
    1:  (15,  1,   27,  30),
    2:  (28,  1,   39,  30),
    3:  (40,  1,   51,  30),
    4:  (52,  1,   66,  30),
    5:  (67,  1,   81,  30),
    6:  (82,  1,   93,  30),
    7:  (94,  1,   104, 30),
    8:  (105, 1,   113, 30),
    9:  (114, 1,   125, 22),
    10: (103, 31,  113, 48),
    11: (92,  76,  110, 94),
    12: (114, 25,  125, 48),
}

for member, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion("member%d" % member, x0, y0, x1, y1)

# ----------------------------------------------------------------------------
# Block RAMs
# ----------------------------------------------------------------------------
owner = re.compile(r"^member\[(\d+)\]\.")
count = {member: 0 for member in regions}

for name, cell in ctx.cells:
    match = owner.match(name)
    if match and cell.type == "DP16KD":
        member = int(match.group(1))
        ctx.constrainCellToRegion(name, "member%d" % member)
        count[member] += 1

# Each member has two 512 x 72 buffers of two block RAMs each
for member in sorted(count):
    print("Info: floorplan: %d block RAMs of member %d in region member%d" % (count[member], member, member))
    if count[member] != 4:
        raise SystemExit("floorplan: member %d has %d block RAMs, expected 4" % (member, count[member]))
