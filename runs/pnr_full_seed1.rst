.. ============================================================================
.. pnr_full_seed1.rst : first full-size place and route
.. ============================================================================

First full-size place and route
===============================

The whole design was synthesized at commit fc61777 (``make synth``, 8 min
34 s) and placed and routed with ``SEED=1 flow/pnr.sh build/pnr/seed1`` and
``SEED=2 flow/pnr.sh build/pnr/seed2`` side by side, with the LPF clock
constraints and no allow-fail or allow-unconstrained option. The routed run
that followed is recorded in ``pnr_routed.rst``.

Utilization
-----------

The packed design uses the resources below (nextpnr device utilisation, seed 1).

=============  =======  =========  =====
Resource       Used     Available  Use
=============  =======  =========  =====
TRELLIS_COMB   47,308   83,640     56%
TRELLIS_FF     32,400   83,640     38%
TRELLIS_RAMW   454      10,455     4%
DP16KD (EBR)   173      208        83%
MULT18X18D     0        156        0%
EHXPLLL        2        4          50%
TRELLIS_IO     230      365        63%
IOLOGIC        104      224        46%
SIOLOGIC       100      141        70%
=============  =======  =========  =====

Yosys counts 37,300 LUT4, 2,628 CCU2C and 454 DPR16X4 in the same netlist.
The 47,308 logic cells compare with the plan's estimate of 49,300 LUTs
(47,900 for twelve members plus the thirteenth member). The 173 EBRs compare
with the plan's 194, because the solvers (8), mover and rebuild (6) and part
of the commit engine's budget are not built.

Timing after placement
----------------------

The placer's estimates are below. Routing of seed 1 and seed 2 had not
converged when this record was written, so no routed figure exists yet.

=============  =========  ============  ============
Clock          Target     Seed 1        Seed 2
=============  =========  ============  ============
clk_core       93.75 MHz  34.69 MHz     31.63 MHz
clk_mem        100 MHz    74.71 MHz     71.78 MHz
clk_sdram      125 MHz    101.50 MHz    92.80 MHz
clk_rx         150 MHz    105.63 MHz    127.89 MHz
clk_tx         150 MHz    78.95 MHz     83.48 MHz
ref_clk        25 MHz     344.59 MHz    359.97 MHz
bc_sck         25 MHz     186.71 MHz    123.70 MHz
=============  =========  ============  ============

No clock meets its target except ref_clk and bc_sck. Placement took 431 s on
seed 1. Routing 214,664 arcs had not converged when the session ended: after
4,726 s the router of seed 1 was at iteration 105,000 with an overuse figure
of 170,087 (196,294 at 2,284 s), and seed 2 at iteration 37,000 with 204,686
after 4,793 s. Hold was not reported.

The largest cross-domain delays after placement are 8.18 ns (mem to core),
7.25 ns (core to mem), 6.76 ns (sdram to core) and 3.93 ns (tx to core). Every
one of these paths ends in a synchronizer or a Gray-coded FIFO pointer, and
none is bounded by a constraint, because nextpnr's set_false_path has no
effect in this flow.

Cause and fix
-------------

Out-of-context runs of the units found the two worst core paths. The placer's
job choice was one if-chain over every candidate (42 MHz alone), and the
commit engine counted free handles and waiting carriers with sixteen-stage
adder chains (57 MHz alone). Both were fixed after this run (commits
"Pipeline the placer's job choice" and "Shorten the commit engine's handle
counts"). Alone they now reach 87 MHz and 128 MHz (``make ooc``, seed 1).
The mem, sdram and tx clocks lose far more in the full device than out of
context (member logic 195 MHz, SDRAM unit 168 MHz alone), which points at
placement spread across the die edges. A second full run with the fixes has
not been made.

What was not run
----------------

Seeds 3 and 4, a routed timing report, hold analysis, ecppack on a routed
result, and a netlist simulation were not run.
