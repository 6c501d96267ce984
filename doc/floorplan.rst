.. ============================================================================
.. floorplan.rst
.. Floorplan of the stripe redirector
.. ============================================================================

##########
Floorplan
##########

1. Design
=========

The LFE5U-85F has four rows of 52 block RAMs, at tile rows 22, 46, 70 and 82
(nextpnr coordinates, row 0 at the edge that holds members 0 to 8). Each
member controller has two 512 x 72 page buffers of two block RAMs each, and
their 72-bit ports carry every block to and from the member's bus logic.
The floorplan holds the four block RAMs of each member in a rectangle at the
edge that holds its pins, and leaves every logic cell to the placer, which
pulls the member's logic in beside its buffers and pins.

Each accumulator's 32 block RAMs (four 2048 x 72 buffers of eight block RAMs)
are held in one block of the rows 70 and 82, and the accumulator's logic
follows them into the rows between. The eight block RAMs of the two
solvers are held at the left end of row 46, away from the members' edge.
The core logic, the other block RAMs of the core, the link and the SDRAM
unit are not constrained. The placer puts the core in the lower half of the die, the link
towards its pins on the left edge and the SDRAM unit towards the right edge.

2. Regions
==========

The regions below are given in inclusive tile coordinates and are applied by
``flow/floorplan.py`` before placement. Members 0 to 9 take the row of block
RAMs nearest the bottom edge, members 10 and 12 take the right end of the
second row, and member 11 takes the right end of the top row.

======  ==========  ==========  ===================  =========================
Member  Columns     Rows        Block RAM sites      Pins
======  ==========  ==========  ===================  =========================
0       2 to 14     1 to 30     row 22, 4 to 13      bottom edge, columns 4-15
1       15 to 27    1 to 30     row 22, 15 to 26     bottom edge, columns 15-27
2       28 to 39    1 to 30     row 22, 28 to 37     bottom edge, columns 29-40
3       40 to 51    1 to 30     row 22, 40 to 51     bottom edge, columns 40-51
4       52 to 66    1 to 30     row 22, 53 to 64     bottom edge, columns 54-65
5       67 to 81    1 to 30     row 22, 69 to 80     bottom edge, columns 71-83
6       82 to 93    1 to 30     row 22, 82 to 93     bottom edge, columns 83-94
7       94 to 104   1 to 30     row 22, 96 to 102    bottom edge, columns 96-107
8       105 to 113  1 to 30     row 22, 105 to 111   bottom edge, columns 107-119
9       114 to 125  1 to 22     row 22, 114 to 120   right edge, rows 11-20
10      103 to 113  31 to 48    row 46, 105 to 111   right edge, rows 20-26
11      92 to 110   76 to 94    row 82, 93 to 109    top edge, columns 96-107
12      114 to 125  25 to 48    row 46, 114 to 120   right edge, rows 29-35
======  ==========  ==========  ===================  =========================

The accumulator regions below are given in the same coordinates. Each
region holds 40 sites in rows 70 and 82, and neighbouring regions share one
group of four sites in each row, so no region is exactly full. Member 11
takes four sites of row 82 inside the third region.

===========  ==========  ==========  ===================================
Accumulator  Columns     Rows        Block RAM sites
===========  ==========  ==========  ===================================
0            2 to 47     69 to 83    rows 70 and 82, 4 to 46
1            39 to 86    69 to 83    rows 70 and 82, 40 to 84
2            77 to 125   69 to 83    rows 70 and 82, 78 to 120
===========  ==========  ==========  ===================================

The solvers' region spans columns 2 to 40 and rows 40 to 52, which holds
the 16 sites of row 46 from column 4 to 37.

3. Reasons
==========

Without the floorplan the placer spread every member's block RAMs along the
whole row. Each member's buffer ports then crossed the die, and the bottom
rows could not be routed: router1 had not converged after more than an hour
and router2 stalled with about 500 to 2,000 overused wires. With the
floorplan the whole design routes in about 20 minutes on one seed. The
figures are given in the place-and-route run records.

Holding the member logic in the same rectangles was tried and dropped. The
static placer's legalisation did not finish in ten minutes on two seeds, and
the heap placer failed to place a member cell, so the logic is left free.

A retimed member bus engine with one-hot states adds about 190 flip-flops
and 25 control sets to each member. With it the same regions did not route.
router2 came down to 175 overused wires after 40 iterations and then rose
again. The static placer's final legalisation added 123,000 to the
estimated wirelength, against 65,000 for the previous engine, and the
router's congestion map of the same run (seed 1) put 60 to 67 % of the
overuse of iterations 27 to 29 in the core between columns 72 and 103 and
rows 56 and 87, where the commit engine, the read path and the register
file sit. Only about a quarter was in the member rows 0 to 31. The regions
were therefore left as they are, and the retimed engine is not in the image.
The figures are in the place-and-route run record.

Without regions of their own the accumulators' 96 block RAMs took sites
along the whole width of rows 70 and 82, and one buffer's eight block RAMs
lay up to 112 columns apart while the accumulator's logic sat at one end.
In the early iterations of router2 about half of the overuse then lay in
the core rows, on the accumulators' and the commit engine's nets. With the
accumulator regions that share fell to about 9 %. Regions that were
exactly full were followed by a stall of the placer's refinement on three
of four runs, which is why neighbouring regions share sites. The figures
are in the place-and-route run record (sixth run).

The solvers' block RAMs had taken row 46 below members 6 to 8, and their
logic then sat in the middle of the members' edge, where every net between
the core and the members passes. The solvers held 10 to 14 % of the
remaining overuse there. Held at the left of row 46, they took their logic
out of that area. On seed 4 router2 then had 1,459 overused wires at
iteration 14 against 5,450 with the solvers free, and came down to 131 at
iteration 57 before it rose again.

