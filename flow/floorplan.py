# ============================================================================
# floorplan.py : block RAM regions of members, accumulators and solvers
# ============================================================================
# Run by nextpnr-ecp5 with --pre-place. The block RAMs of each member's two
# page buffers are held in a rectangle at its pins' edge that holds four block
# RAM sites, and the member's logic follows them. Left to itself the placer
# spread every member's block RAMs along the whole row, and the 72-bit buffer
# ports crossing the die made the bottom of the device unroutable. The
# accumulators' block RAMs spread the same way across the core rows, so each
# accumulator and the two solvers have blocks of their own.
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

# accumulator: (x0, y0, x1, y1), block RAM rows 70 and 82. Neighbours
# share one group of four sites in each row, so that no region is exactly
# full. Three of four runs with exactly full regions stalled in the
# placer's refinement.
accumulator_regions = {
    0: (2,   69,  47,  83),
    1: (39,  69,  86,  83),
    2: (77,  69,  125, 83),
}

for unit, (x0, y0, x1, y1) in accumulator_regions.items():
    ctx.createRectangularRegion("accumulator%d" % unit, x0, y0, x1, y1)

# Both solvers' block RAMs at the left of row 46, away from the members' edge
ctx.createRectangularRegion("solvers", 2, 40, 40, 52)

# ----------------------------------------------------------------------------
# Block RAMs
# ----------------------------------------------------------------------------
owner = re.compile(r"^member\[(\d+)\]\.")
accumulator_owner = re.compile(r"^core\.accumulator\[(\d+)\]\.")
solver_count = 0
count = {member: 0 for member in regions}
accumulator_count = {unit: 0 for unit in accumulator_regions}

for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    match = owner.match(name)
    if match:
        member = int(match.group(1))
        ctx.constrainCellToRegion(name, "member%d" % member)
        count[member] += 1
    match = accumulator_owner.match(name)
    if match:
        unit = int(match.group(1))
        ctx.constrainCellToRegion(name, "accumulator%d" % unit)
        accumulator_count[unit] += 1
    if name.startswith("core.solver["):
        ctx.constrainCellToRegion(name, "solvers")
        solver_count += 1

# Each member has two 512 x 72 buffers of two block RAMs each
for member in sorted(count):
    print("Info: floorplan: %d block RAMs of member %d in region member%d" % (count[member], member, member))
    if count[member] != 4:
        raise SystemExit("floorplan: member %d has %d block RAMs, expected 4" % (member, count[member]))

# Each accumulator has four 2048 x 72 buffers of eight block RAMs each
for unit in sorted(accumulator_count):
    print("Info: floorplan: %d block RAMs of accumulator %d in region accumulator%d" % (accumulator_count[unit], unit, unit))
    if accumulator_count[unit] != 32:
        raise SystemExit("floorplan: accumulator %d has %d block RAMs, expected 32" % (unit, accumulator_count[unit]))

print("Info: floorplan: %d block RAMs of the solvers in region solvers" % solver_count)
if solver_count != 8:
    raise SystemExit("floorplan: the solvers have %d block RAMs, expected 8" % solver_count)
