.. ============================================================================
.. pnr_routed.rst : full-size place and route, routed
.. ============================================================================

Full-size place and route, routed
=================================

The whole design was synthesized from commit 6150cd0 (``make synth``, 7 min
33 s) and placed, routed and packed on four seeds side by side by ``make
pnr`` (``flow/pnr.sh`` with the member floorplan of ``flow/floorplan.py``,
the static placer and router2), in a clean checkout of that commit. Every
clock is constrained through the LPF, and no allow-fail or
allow-unconstrained option was given. All four seeds routed and packed.
The placement density of seed 1 of the second run (commit 046aa5d) is in
``placement.png`` (drawn by ``tools/placement_png.py`` from nextpnr's placed
SVG).

Utilization
-----------

The packed design uses the resources below (nextpnr, seed 2, the same on
every seed).

=============  =======  =========  =====
Resource       Used     Available  Use
=============  =======  =========  =====
TRELLIS_COMB   47,556   83,640     57%
TRELLIS_FF     33,398   83,640     40%
TRELLIS_RAMW   454      10,455     4%
DP16KD (EBR)   173      208        83%
MULT18X18D     0        156        0%
EHXPLLL        2        4          50%
CLKDIVF        2        4          50%
ECLKSYNCB      3        10         30%
TRELLIS_IO     230      365        63%
IOLOGIC        104      224        46%
SIOLOGIC       100      141        70%
=============  =======  =========  =====

Yosys counts 37,638 LUT4, 2,607 CCU2C and 454 DPR16X4 in the same netlist.
The plan estimates 49,300 LUTs for the built units and the thirteenth
member. The difference of about 1,700 logic cells is within the estimate's
rounding, and the solvers, the mover and the start-up rebuild are not built.

Timing after routing
--------------------

The routed maximum frequencies are given below against each clock's target.
No clock of the design's own logic meets its target on any seed.

=============  =========  ==========  ==========  ==========  ==========
Clock          Target     Seed 1      Seed 2      Seed 3      Seed 4
=============  =========  ==========  ==========  ==========  ==========
clk_core       93.75 MHz  55.05 MHz   55.91 MHz   51.82 MHz   54.11 MHz
clk_mem        100 MHz    96.17 MHz   96.93 MHz   83.93 MHz   88.94 MHz
clk_sdram      125 MHz    104.30 MHz  116.14 MHz  112.75 MHz  120.66 MHz
clk_rx         150 MHz    85.65 MHz   100.40 MHz  93.07 MHz   96.54 MHz
clk_tx         150 MHz    87.76 MHz   90.51 MHz   79.48 MHz   83.61 MHz
ref_clk        25 MHz     320.31 MHz  291.63 MHz  285.39 MHz  263.30 MHz
bc_sck         25 MHz     144.05 MHz  110.18 MHz  121.80 MHz  100.44 MHz
=============  =========  ==========  ==========  ==========  ==========

Placement took 232 s to 382 s and router2 461 s to 509 s per seed, and each
seed finished in 20 to 23 minutes of wall-clock time with four seeds running
together. On seed 1 router2 stopped with one to four overused wires and
router1 finished the route.

nextpnr-ecp5 0.11.1 has no hold analysis for this device, so hold was not
reported.

Worst paths
-----------

The worst path of each clock on seed 2 is listed below, with its delay,
routing share and logic levels.

=========  ========  =======  ======  ===============================================
Clock      Delay     Routing  Levels  From, to
=========  ========  =======  ======  ===============================================
clk_core   17.89 ns  15.15    13      link command queue read pointer, board read data
clk_mem    10.32 ns  8.74     5       mem reset synchronizer, member 9 bus counter
clk_sdram  8.61 ns   6.06     12      arbiter request FIFO pointer, controller valid
clk_rx     9.96 ns   7.77     10      framer state, framer CRC
clk_tx     11.05 ns  8.67     11      builder stage flag, builder CRC
=========  ========  =======  ======  ===============================================

The core path crosses from the link's command queue on the left of the die
through the dispatcher's handshake into the register file's read
multiplexer. The mem path is the one reset of the mem domain, which fans out
from one synchronizer to all thirteen members on three edges of the die.
The link paths are CRC updates with framing and sequence logic in front of
them. The largest delays between clock domains are 7.26 ns (core to
asynchronous outputs), 6.74 ns (core to mem) and 4.76 ns (mem to core); each
ends in a synchronizer, a Gray-coded pointer or an output pin.

Cause and fix
-------------

The first full-size run (commit fc61777, router1, no floorplan) did not
route. Its block RAMs of each member were spread along the whole row, so the
72-bit buffer ports crossed the die and the bottom rows stayed congested.
Holding each member's four block RAMs at its pins let the design route. The
same netlist as before the floorplan (commit 7a9c1d0, seed 1) routed in 20
min 32 s with the floorplan and router2, where router2 without it stalled at
about 8,000 overused wires after 17 iterations.

=============  ======================  ======================  ====================
Clock          7a9c1d0, placement      7a9c1d0, routed,        6150cd0, routed,
               estimate, no floorplan  floorplan, seed 1       best of seeds 1-4
=============  ======================  ======================  ====================
clk_core       44.26 MHz               44.41 MHz               55.91 MHz
clk_mem        57.46 MHz               90.36 MHz               96.93 MHz
clk_sdram      133.51 MHz              132.82 MHz              120.66 MHz
clk_rx         92.87 MHz               89.79 MHz               100.40 MHz
clk_tx         90.72 MHz               86.62 MHz               90.51 MHz
=============  ======================  ======================  ====================

Between 7a9c1d0 and 6150cd0 the placer, the read path and the summary writer
were retimed (their out-of-context figures are in ``ooc.rst``). The summary
writer's CRC path, 22.5 ns and the core's worst path at 7a9c1d0, no longer
appears among the worst paths.

Second routed run, commit 046aa5d
---------------------------------

The same flow was run again (``make synth``, ``make pnr``, four seeds side by
side in a clean checkout) on commit 046aa5d, which adds the link retiming,
the refusal of writes after power fail and the core register, dispatcher
and reserve paths. All four seeds routed and packed in 19 to 21 minutes. The
design then takes 47,860 logic cells, 34,295 flip-flops and 173 EBRs (165
DP16KD and 8 PDPW16KD), with the same I/O and PLLs.

=============  =========  ==========  ==========  ==========  ==========
Clock          Target     Seed 1      Seed 2      Seed 3      Seed 4
=============  =========  ==========  ==========  ==========  ==========
clk_core       93.75 MHz  69.49 MHz   75.35 MHz   72.64 MHz   67.19 MHz
clk_mem        100 MHz    83.18 MHz   83.70 MHz   88.36 MHz   74.63 MHz
clk_sdram      125 MHz    117.66 MHz  107.37 MHz  108.65 MHz  125.25 MHz
clk_rx         150 MHz    151.49 MHz  134.41 MHz  145.86 MHz  130.58 MHz
clk_tx         150 MHz    159.36 MHz  141.40 MHz  130.04 MHz  133.78 MHz
ref_clk        25 MHz     297.00 MHz  326.69 MHz  265.75 MHz  262.54 MHz
bc_sck         25 MHz     142.73 MHz  166.28 MHz  147.45 MHz  132.98 MHz
=============  =========  ==========  ==========  ==========  ==========

Both link clocks meet 150 MHz on seed 1, and clk_sdram meets 125 MHz on
seed 4. No seed meets every clock. The worst paths are now reset fan-outs.
On every seed the clk_mem path starts at the one synchronizer of the mem
reset and ends in a member's bus logic on another edge of the die (10 to
11.6 ns of routing), and on three seeds the clk_core path starts at the
board port's reset register and ends in the read path (11.8 to 13.4 ns of
routing). The clk_sdram path runs from the request FIFO's synchronized
pointer into the controller's valid flag with 10 to 11 logic levels. The
next fixes are a local reset register for each member and for each core
unit, so that a reset crosses the die through registers, and a registered
FIFO empty flag in the SDRAM arbiter.

Not run or not met
------------------

Hold is not reported by this nextpnr. The member retiming begun after
046aa5d is in neither run.
