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
The placement density of the sixth run's seed 4 with the bus-tree and
floorplan fixes is in ``placement.png`` (drawn by ``tools/placement_png.py``
from nextpnr's placed SVG). Earlier pictures are not kept.

Utilization
-----------

The packed design uses the resources below.(nextpnr, seed 2, the same on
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

Third routed run
----------------

The runs of this section were made in a copy of commit 90604d4 with the
changes listed below, because the working tree held other unfinished
changes at the time. Each copy was synthesized with ``make synth`` and
placed and routed with ``flow/pnr.sh`` (``make pnr`` for the final copy),
with the constraints and floorplan of 90604d4 and no allow-fail option, on
a machine shared with other jobs.

Cause and fix
~~~~~~~~~~~~~

Every clk_mem path of the second run started at the one ``rst_mem``
synchronizer and crossed the die to a member, and three of the four clk_core
paths started at ``rst_core``. Each unit now takes its domain's reset from a
local flop that ``rst_<d>`` sets asynchronously, so the long net ends in a
few flops and each unit's own fan-out is local. The ports still refuse in
the first cycle of a reset, and every unit leaves reset one cycle after the
synchronizer (section Reset tree of the specification). There are 42 local
reset flops: 12 in ``core_top`` (the read bus uses no reset, so synthesis
removed its flop), two in each member, two in the SDRAM unit, one in the link core
port and one for the board port.

The clk_sdram path ran from the request FIFO's synchronized write pointer
through the empty compare into the controller's ``current_valid``. The
empty and full flags of the SDRAM crossing FIFO are now registers, formed
from the next pointer and the synchronized pointer of the other side, so a
pointer from the other side is seen one cycle later and the flags are
pessimistic for that cycle only. The next run then showed the controller's
own slot handshake in the same place: ``slot_count`` through ``req_ready``,
``slot_push`` and the written-slot flag into ``current_valid`` (8 levels).
A slot written in a cycle can only become the head when no older request
waits, so ``current_valid`` now counts the slots held before the push and
no longer reads the handshake. The SDRAM unit test passes with both changes
(3,915 passed, 0 failed).

The link core port already held the head of the command queue in a
register. Its port enable now combines the local reset flop and the link
reset with a registered flag for the slot hand-back, so ``cmd_valid``
takes one LUT.

In the trial run below, two of three clk_core paths ran from the register
file's address register through ``member_index`` and the read multiplexer
over the status registers of all thirteen members (14.0 and 15.9 ns, 12.2
and 14.8 ns of it routing, with single nets of 5.0 to 5.6 ns). The clk_mem
paths of seeds 1 and 2 ended in the status counters of members 9 and 11
(``crc_errors``, ``sec_count``), which were placed 17 and 40 rows away from
the rest of their member, towards the core (a net of 3.27 ns from row 77 to
row 37 in member 11). ``core_top`` now registers the status words beside the
register file, so a register read returns them one cycle older.

The retimed member bus engine did not route, with or without these fixes.
Its first run stopped at 2,493 overused wires after router2 had come down
to 175, and a copy with the reset tree was stopped at iteration 7 with
5,701 overused wires against 4,249 for the previous engine in the same
iteration. The congestion sits mainly in the core (floorplan, section
Reasons). The image keeps the bus engine of 90604d4, which met 100 MHz on
two of three seeds once the reset fan-out was gone.

Trial run
~~~~~~~~~

A first copy held the reset tree, the registered FIFO flags and the link
port enable, with the bus engine of 90604d4, and was routed on seeds 1 to 3
with ``flow/pnr.sh``. All three seeds routed, in 33 to 36 minutes each.
The figures are given below.

=============  =========  ==========  ==========  ==========
Clock          Target     Seed 1      Seed 2      Seed 3
=============  =========  ==========  ==========  ==========
clk_core       93.75 MHz  62.93 MHz   75.65 MHz   71.34 MHz
clk_mem        100 MHz    100.97 MHz  94.56 MHz   101.44 MHz
clk_sdram      125 MHz    101.37 MHz  119.42 MHz  126.73 MHz
clk_rx         150 MHz    152.00 MHz  159.90 MHz  147.93 MHz
clk_tx         150 MHz    148.88 MHz  161.63 MHz  148.26 MHz
=============  =========  ==========  ==========  ==========

No clk_mem or clk_core path started at a reset synchronizer any more. The
status read multiplexer and the SDRAM slot handshake described above were
the new worst paths, and both were changed for the final run.

Final run
~~~~~~~~~

The final copy adds the controller's ``current_valid`` change and the
status copies of ``core_top`` to the trial copy. It was synthesized with
``make synth`` (12 min) and routed with ``make pnr`` on seeds 1 to 4 side by
side. Seeds 1 to 3 routed and packed, and seed 4 did not route (see below).
The packed design uses the resources below.(nextpnr, seeds 1 to 3).

=============  =======  =========  =====
Resource       Used     Available  Use
=============  =======  =========  =====
TRELLIS_COMB   47,996   83,640     57%
TRELLIS_FF     35,365   83,640     42%
TRELLIS_RAMW   454      10,455     4%
DP16KD (EBR)   173      208        83%
EHXPLLL        2        4          50%
TRELLIS_IO     230      365        63%
=============  =======  =========  =====

Yosys counts 38,326 LUT4, 2,509 CCU2C and 35,485 flip-flops.

The routed maximum frequencies are given below against each clock's
target.

=============  =========  ==========  ==========  ==========  ==========
Clock          Target     Seed 1      Seed 2      Seed 3      Seed 4
=============  =========  ==========  ==========  ==========  ==========
clk_core       93.75 MHz  74.98 MHz   67.47 MHz   66.27 MHz   not routed
clk_mem        100 MHz    94.47 MHz   102.90 MHz  95.59 MHz   not routed
clk_sdram      125 MHz    138.75 MHz  136.86 MHz  124.81 MHz  not routed
clk_rx         150 MHz    159.49 MHz  144.97 MHz  145.90 MHz  not routed
clk_tx         150 MHz    139.49 MHz  147.67 MHz  118.23 MHz  not routed
ref_clk        25 MHz     341.18 MHz  357.53 MHz  292.06 MHz  not routed
bc_sck         25 MHz     183.49 MHz  191.75 MHz  192.34 MHz  not routed
=============  =========  ==========  ==========  ==========  ==========

clk_sdram meets its target on seeds 1 and 2 (seed 3 misses it by 0.19 MHz),
clk_mem on seed 2 and clk_rx on seed 1. clk_core misses on every seed, so no
seed meets every clock.

Placement took 381 s to 430 s and router2 418 s to 423 s on seeds 1 to 3,
where it ended with no overused wire after 79 to 98 iterations. On seed 4
router2 came down to 3 overused wires at iteration 174, wandered, and rose
to 4,144 by iteration 436, when the run was stopped after 53 minutes with no
routed configuration. The trial copy was not run on seed 4.

No log of the trial or the final run contains a ``Hold/min time
violation`` line. Whether nextpnr-ecp5 0.11.1 checks hold on this device at
all was not established here, so hold is still not analysed.

Worst paths
~~~~~~~~~~~

The worst path of each clock of the design's own logic on seeds 1 to 3 is
listed below.

=====  =========  ========  =======  ======  ====================================================
Seed   Clock      Delay     Routing  Levels  From, to
=====  =========  ========  =======  ======  ====================================================
1      clk_core   13.34 ns  11.31    9       register file read address, status multiplexer,
                                             board read data
2      clk_core   14.82 ns  12.83    9       member 5 done, read path slot state
3      clk_core   15.09 ns  13.08    9       placer's local reset, commit engine, placer rotation
1      clk_mem    10.59 ns  8.58     9       member 2 step, timeout counter enable
2      clk_mem    9.72 ns   8.05     7       member 0 receive shift, error status
3      clk_mem    10.46 ns  8.99     6       member 0 bus counter, sector count enable
3      clk_sdram  8.01 ns   6.90     4       controller slot 3, row compare
1      clk_tx     7.17 ns   6.31     1       rst_tx synchronizer, builder payload index
3      clk_tx     8.46 ns   7.54     3       rst_tx synchronizer, builder idle count
2      clk_rx     6.90 ns   5.33     9       framer input word, sequence compare
=====  =========  ========  =======  ======  ====================================================

The status copies did not shorten the register read path. The placer puts
the copy flops anywhere between the members and the register file, and on
seed 1 the multiplexer again starts with a net of 4.53 ns. The read must be
split in the register file itself, first choosing the member and field into
a register. The member status counters are still pulled away from their
member (on seed 3 member 0's sector count logic sits about 35 columns from
the rest of the member), so their enables should be registered in the bus
engine, which lets the counters sit anywhere. The seed 3 clk_core path
starts at the placer's local reset flop and runs through the commit engine's
accumulator logic back into the placer, so the placer's reset reaches the
commit engine as logic. The read path's reset reaches the member command
arbiters the same way (9.25 ns out of context). A local flop removes the
fan-out across the die but not a reset used as logic between units, which
needs a registered gate in those units. ``rst_tx`` still fans out from its
synchronizer to the link builder (nets of 3.87 and 5.35 ns) and needs a
local flop in the link layer.

Before and after
~~~~~~~~~~~~~~~~

The best seed of each run is compared below.

=============  =========  ===========  ===========  ===========
Clock          Target     046aa5d      Trial run    Final run
                          seeds 1-4    seeds 1-3    seeds 1-3
=============  =========  ===========  ===========  ===========
clk_core       93.75 MHz  75.35 MHz    75.65 MHz    74.98 MHz
clk_mem        100 MHz    88.36 MHz    101.44 MHz   102.90 MHz
clk_sdram      125 MHz    125.25 MHz   126.73 MHz   138.75 MHz
clk_rx         150 MHz    151.49 MHz   159.90 MHz   159.49 MHz
clk_tx         150 MHz    159.36 MHz   161.63 MHz   147.67 MHz
=============  =========  ===========  ===========  ===========

The reset fixes bring clk_mem and clk_sdram to their targets on some seeds.
clk_core does not improve, because the paths behind the reset fan-out are
as long. The spread between seeds is as large as the changes between runs.

Checks
~~~~~~

The top-level set (``python3 tests/top/run_tests.py``, three jobs) passed on
the final copy with 14 passed and 0 failed. r1_restart, reset_core,
reset_sdram and reset_mem failed with the first errors of the known issues
(the missing start-up rebuild) and are counted as known, and every other
case, the self-test and the three planted faults passed. No hold-off error
was reported. In the reset cases of the core, mem and sdram domains nothing
was waiting at the domain's ports in the first cycle after the reset, so the
later release was not exercised there.

A copy of the final design whose ``core_top`` local flops were only clocked
also passed the hold-off check of reset_core, so that check does not see the
fault. The simulation check of the local flops (section Reset tree of the
specification) was added for this reason. It changes no synthesized logic,
and with it reset_core, reset_mem, reset_sdram, link_resets and board_port
gave the same results as above (5 passed, 0 failed, three of them known)
with no check message. The copy with clocked flops, given the same check,
reported "core_top: a local reset flop is clear while rst is high" at the
core reset of reset_core (2,629.156 µs). The runner still counts that case
as known. A case in the known issues counts as known whatever makes it
fail, and when the case reports its own failure the runner shows that line
and drops the RTL error, so until reset_core passes the check shows only in
its log.

The unit tests pass with the changes and the simulation checks: SDRAM unit
3,915 passed, member controller 7,407 passed and link 27 passed, each with
0 failed. The core path tests (1,325 and 831 passed, 0 failed) were run
before the status copies, which they do not contain.

Not run or not met
~~~~~~~~~~~~~~~~~~

clk_core misses its target by 20 % or more on every seed, and clk_tx and
clk_rx each meet on at most one seed. Seed 4 did not route. The retimed
member bus engine is left out until the core congestion is relieved. The
SDRAM rates of the specification were not measured again with the
registered FIFO flags, which add one cycle to each crossing. Hold was not
analysed.

Hold
----

nextpnr-ecp5 0.11.1 runs a min-delay analysis on this device. Its log gains
a line "N Hold/min time violations" and an error for each of the ten worst
paths when N is not zero, and the run then ends with exit status 1. A clean
run prints no such line. This was seen on two small designs placed and
routed for the purpose (``tests/cases/hold``, run by ``make
hold-selftest`` in the CI set): a capture clock delayed through a LUT gives
"1 Hold/min time violations" with a clk-skew segment of −3.44 ns, and the
same registers on one global clock give none.

The analysis walks clock nets through fabric logic, but the speed-8
interconnect file of the timing database (``interconnect.json``, 371
classes) holds no class for the global clock network, so a global clock
arrives at the same time at every sink. No path report of the three routed
seeds of the third run holds a clk-skew segment, and none holds a hold line:
each log reached "Routing complete" and its timing section with zero hold
violations. The skew of the global network is the part that the tool leaves
out.

``flow/pnr.sh`` now writes the detailed timing report and runs
``tools/hold_report.py`` on every seed. It takes, for each register-to-
register connection inside one clock, the least clock-to-output time of the
launching cell plus the least routed delay of the net that leaves it, less
the largest hold time of the capturing pin, all from the database, which is
a lower bound of that path's hold slack at zero skew. The bound must exceed
a skew allowance of 0.3 ns, an assumed figure: the data sheet's figure for
the skew of the primary clock network was not found in the material read,
and the allowance is to be replaced by it. No routed run of the whole design
has been made with the detailed report yet, so no bound of the image is
given here. The reports of the third run lack the detailed timing.

Fourth routed run, with the new units
-------------------------------------

A copy of the working tree on commit 9b2a83c, taken when the start-up
rebuild, relocation mover, erasure solvers with degraded reads, flash update,
link session rules and the reset tree of the third run were in, was
synthesized (``make synth``) and placed and routed on seeds 1 to 4 with
``make pnr`` on a machine shared with other jobs. The packed design takes the
resources below.

==============  ===============  ============
Resource        Used             Available
==============  ===============  ============
TRELLIS_COMB    61,442 (73%)     83,640
TRELLIS_FF      40,353 (48%)     83,640
TRELLIS_RAMW    531              10,455
DP16KD          190 (91%)        208
TRELLIS_IO      230              365
EHXPLLL         2                4
==============  ===============  ============

Yosys counts 50,364 LUT4, 2,890 CCU2C, 182 DP16KD and 8 PDPW16KD. Against
the third run the design grew by about 13,400 logic cells and 17 EBRs.

No seed routed. router2 came down to 5,880, 1,477 and 2,025 overused wires
on seeds 2, 3 and 4 by iterations 18 to 24 and then rose again, to 9,187,
9,885 and 8,337 at iterations 24 to 53, and seed 1 was still placing when
the run was stopped after about 90 minutes. The density rises from 57% to
73% of the logic cells with the new units, and the third run had already
found the congestion in the core centre (floorplan, section Reasons). No Fmax or hold figure comes from this run. The
design of the image therefore has no routed result at full size with every
unit in, which stays a known issue.

Fifth run
---------

Commit b166702, with the membership unit, the placer that counts the pages
each member owes and the read path with its slot fields in distributed RAM,
was synthesized (``make synth``) and placed and routed on seeds 1 to 4 with
``make pnr`` on a machine shared with other jobs. The packed design takes
64,022 logic cells (76%), 40,747 FFs (48%) and 190 DP16KD (91%), about 2,600
logic cells more than the fourth run although the read path alone fell by
about 4,200 cells out of context.

No seed routed. The runs were stopped at the session limit, after about
three hours, with router2 still climbing. The last iteration of each seed is
listed below.

======  =========  ================
Seed    Iteration  Overused wires
======  =========  ================
1       52         33,493
2       30         29,351
3       36         35,646
4       34         30,852
======  =========  ================

The placer's estimates before routing were core 42.2 to 49.8 MHz (target
93.75), mem 76.1 to 88.2 (100), sdram 88.1 to 113.7 (125), rx 113.4 to
133.2 (150) and tx 108.9 to 141.5 (150). These are not routed figures.
Against the fourth run the overuse is an order of magnitude higher at the
same iterations, and the cause was not traced in this run. No Fmax or hold
figure comes from it.

Sixth run
---------

The netlist of commit 3ffdc13 (``make synth``, 539 s, 51,646 LUT4, 3,202
CCU2C, 40,867 flip-flops, 578 DPR16X4 and 190 EBRs) was placed with
``flow/pnr.sh`` and ``--no-route`` on seeds 1 and 2, then placed and routed
with router2's congestion maps (``HEATMAP=1``) on the same seeds. The fixes
below were then placed and routed on seeds 1 to 4 on a machine shared with
other jobs. No run routed, and every router2 run was stopped by hand.

Cause
~~~~~

The packed design takes 76.5 % of the logic cells and 91 % of the EBRs. The
static placer aims its spreading at 70 % for every cell group, so it adds
no spacers to the logic cells and leaves about 10 % of them overlapping,
and its final legalisation moves them away from their nets. On seed 1 it
added 144,427 to the estimated wirelength (465,716 before, 610,278 after),
and 37 % of the commit engine's cells, 30 % of the placer's and up to 26 %
of a member's ended more than 30 tiles from the median of their own unit.
The accumulators' 96 EBRs, with no region of their own, were spread over
the whole width of rows 70 and 82. One 2048 x 72 buffer of accumulator 0
used sites at columns 4 to 116 in both rows, while the accumulator's logic
sat at columns 8 to 41, so every address and data bit of its 32 EBRs
crossed the core.

The router's maps put the overuse in two places. In the early iterations
about half of it lay in the core rows (rows 56 to 95), mostly on the
accumulators' and the commit engine's own nets. What remained and grew after
iteration 19 lay above the core in the middle of the members' edge
(columns 40 to 95, rows 8 to 47), where the members' own logic is densest
and where every net between the core and the thirteen members converges.
The congestion maps of seed 1 name the nets below at iteration 26.

===============================================  ======================
Nets                                             Share of the overuse
===============================================  ======================
Member controllers, their own nets               37.5 %
Core to member nets (sector count, read data,    18.6 %
completions, write data, counters)
Status copies and register read multiplexer      12.8 %
Read bus, top-edge multiplexer                   5.5 %
Placer, solvers, read path, membership, commit   17.3 %
Other units                                      8.3 %
===============================================  ======================

The member sector counts (``member_sec_count``, 32 bits from each member)
were the largest single group of core-to-member nets, because the
membership unit, the mover and the register copies each select them with
their own 13-to-1 multiplexer.

The placer's estimate of clk_core was 49.75 MHz on seed 1 and 43.97 MHz
on seed 2. A timing walk of the placed netlist with nextpnr's placement
delay estimate (the placer prints no path) found the worst clk_core paths
to be one combinational handshake through six units placed across the die:
the link's command queue (column 28, row 87), the dispatcher, the read
path's lookup offer, the commit engine's lookup port, the table arbiter's
fixed-priority grant beside the SDRAM pins (column 114), and back through
the commit engine and the read path to the placer and the link's command
port. Routing alone was about 12 ns of it. The next paths were the
start-up rebuild's 48-bit horizon compare and the allocator's ring count,
both carry chains behind the same handshake.


Cells per unit
~~~~~~~~~~~~~~

The cells of the 3ffdc13 netlist were counted by the instance path that
their names keep, as LUT equivalents (LUT4, plus two per CCU2C and four per
DPR16X4), against the rows of the plan's unit table. The counting script
was not kept.

=====================================  ==============  ===========  ======  ====
Plan unit                              Plan LUTs, EBR  LUT equiv.   FF      EBR
=====================================  ==============  ===========  ======  ====
Host link                              5,000, 16       4,771        3,507   16
Member controller (13)                 18,200, 52      17,041       17,431  52
P/Q accumulator (3)                    7,200, 96       6,797        4,529   96
Two-erasure solver (2)                 6,000, 8        3,407        1,312   8
Commit engine with membership          4,500, 12       7,195        3,495   11
SDRAM controller and table arbiter     2,500, 4        2,031        1,537   0
Placer, mover, summary, allocator      3,500, 4        10,403       3,682   4
Rebuild, registers, board port, flash  2,400, 2        4,344        2,021   3
Read path, bus trees, dispatcher       none            4,495        3,060   0
=====================================  ==============  ===========  ======  ====

The netlist holds 60,362 LUT equivalents (51,646 LUT4) against the
requirements' 47,900 LUTs. The placer (``write_scheduler``, 7,304) alone is
twice the plan's row for the placer, mover and summary writer together.
The commit engine with the membership unit is 2,700 over its row, the
rebuild, registers and flash update 1,900 over theirs, and the read path
has no row of its own. The members, the accumulators and the link are at or
below the plan.

Fix
~~~

The floorplan now holds each accumulator's 32 EBRs in one block of rows 70
and 82 (section Regions of the floorplan). The first version made two of
the blocks exactly full, and on three of four runs the placer's refinement
then ran for more than 40 minutes without a new log line and was stopped.
Neighbouring blocks now share one group of four sites in each row, and no
run stalled after that.

The read bus and the write bus each gained a register per group of three
neighbouring members on the top edge in place of one register for the whole
edge, with the same latency, so 72-bit buses from nine members no longer
meet in one spot. The mover reads the registered status copies of the
sector counts. The runs' tree also had the dispatcher take a read into a
holding register, so that the link's cmd_ready no longer waited for the read
path, the commit engine and the table arbiter. That change is not in the
design, because it changes the read path's acceptance and its top-level set
was run only in that tree. The last runs also hold the solvers' EBRs at the left of row 46 (section Regions of
the floorplan), because the solvers sat in the congested area.

Runs
~~~~

The runs are listed below with router2's lowest and last count of overused
wires and the iterations at which they were seen. The clock figures, in
MHz, are the placer's estimates, because no run routed.

==========  ====  ====================  ==========  ==========  =====  =====  ======  ======  ======
Netlist     Seed  Floorplan             Lowest, at  Last, at    core   mem    sdram   rx      tx
==========  ====  ====================  ==========  ==========  =====  =====  ======  ======  ======
3ffdc13     1     committed             3,214, 19   6,222, 31   49.75  78.72  113.74  117.83  125.05
3ffdc13     2     committed             8,010, 14   8,262, 15   43.97  88.10  89.75   113.37  141.50
with fixes  1     accumulators, full    5,189, 17   11,211, 30  42.13  76.16  107.60  144.26  171.79
with fixes  3     accumulators, shared  6,896, 10   8,035, 21   44.09  87.76  93.88   161.47  168.04
with fixes  4     accumulators, shared  5,450, 14   6,391, 20   39.55  78.72  115.37  163.11  182.32
with fixes  4     and solvers           131, 57     4,208, 91   47.32  79.18  95.55   135.45  152.18
with fixes  1     and solvers           2,743, 18   5,228, 29   40.75  88.28  89.25   141.62  162.47
==========  ====  ====================  ==========  ==========  =====  =====  ======  ======  ======

The clock targets are 93.75 MHz (core), 100 MHz (mem), 125 MHz (sdram) and
150 MHz (rx, tx). ref_clk and bc_sck were estimated at 121 MHz or more
against 25 MHz on every run.

The accumulator blocks removed the congestion of the core rows. At
iteration 17 of seed 1 only 9 % of the overuse lay in rows 56 to 95,
against 48 % at iteration 12 before, and the accumulators' nets held 1 %
of it. The overuse at the members' edge did not fall. In the fixed runs it
held 66 % of the total in rows 0 to 31 and 25 % in rows 32 to 55, on the
members' own nets (30 %), the core-to-member nets (15 %), the solvers
(10 to 14 %), the status copies, the register read multiplexer, the
membership unit's and the mover's sector count multiplexers (about 25 %
together) and the read bus group select (6 %). The estimate of clk_core did
not rise. The same timing walk of a fixed placement (seed 4, with the solver
trial) shows why: the worst clk_core path (about 25 ns in the walk, which
reads about 15 % slower than the placer) now enters the same handshake from
the page fetch port, with the start-up rebuild's fetch request, the read
path's fetch offer, the commit engine's lookup port, the table arbiter's
grant, and the commit engine's lookup count and the allocator's carry chain
behind it. The handshake between the read path, the commit engine's lookup
port and the table arbiter, whose req_ready follows every port's req_valid
in the same cycle, is the limit of the core, and it spans the die from the
read path to the SDRAM pins.

Before and after
~~~~~~~~~~~~~~~~

The best seed of the committed design and of the fixed design are compared
below.

==================================  ======================  ======================
Figure                              3ffdc13, best seed (1)  With fixes, seed 4
==================================  ======================  ======================
Lowest overused wires, iteration    3,214 at 19             131 at 57
Overuse in rows 56 to 95            48 % (iteration 12)     1 % (iteration 79)
Legalisation added to wirelength    144,427                 125,189
clk_core estimate                   49.75 MHz               47.32 MHz
clk_mem estimate                    78.72 MHz               79.18 MHz
clk_sdram estimate                  113.74 MHz              95.55 MHz
clk_rx estimate                     117.83 MHz              135.45 MHz
clk_tx estimate                     125.05 MHz              152.18 MHz
==================================  ======================  ======================

Placement took 15 to 20 minutes per seed and router2 one to two minutes per
iteration early on, with four runs and other jobs on the machine. No log
holds a hold line, because no run reached the end of routing.

Checks
~~~~~~

``make lint`` passes on the changed RTL. The core unit tests pass (write
path 2,183 passed and read path 1,553 passed, 0 failed, each with its
flipped-bit run reported as expected). In the runs' tree the read path test was changed to expect one read more
taken off the link with the dispatcher's holding register, which is not in
the design. Icarus elaborates the three changed core units alone. The top-level
CI set (``tests/top/run_tests.py``, two jobs, then the shorter runs in a
second call with ``--no-build``) passed 19 runs, failed degraded and
removal_6_8 as listed, and caught all five planted faults. The floorplan's
new counts stop the script when one accumulator or solver block RAM is
missing, which was seen with a stand-in for nextpnr's context.

Not run or not met
~~~~~~~~~~~~~~~~~~

No seed routed, so no routed Fmax, hold bound or bitstream comes from this
run, and the clock figures above are estimates. With every fix, seed 1
came down to 2,743 overused wires against 3,214 before, and seed 4 to
131, so the result still depends much on the seed. The overuse left lies at the
members' edge, on the members' own nets, the core-to-member nets, the status
copies and the sector count and register multiplexers. Those multiplexers
select among thirteen members in the core, and moving the selection to the
members' side, as the read and write buses now do, is the next fix. The
clk_core estimate stays near 45 MHz on every seed because of the handshake
between the read path, the commit engine's lookup port and the table
arbiter, which needs a registered stage between the read path and the
commit engine or in the arbiter's ports. The latter changes the acceptance
order that the SDRAM specification states, so it was not made here. The
timing walk used for the paths is a rough estimate of its own and was not
checked against a routed report.

Seventh run
-----------

The netlist of commit e3c7989 was synthesized with ``flow/synth.tcl`` and
with the mapping variants below, and placed and routed with the nextpnr
command of ``flow/pnr.sh`` with only its placer and router options changed,
three runs side by side on a machine shared with other jobs (load average 18
to 31 on 15 cores). The LPF constrains every clock and no allow-fail option
was given. No run routed, so no routed Fmax, hold figure or bitstream comes
from this run, and the clock figures below are the placer's estimates.

Cause
~~~~~

The sixth run found the logic above the static placer's 70 % spreading
target, so about 10 % of the cells overlap and legalisation moves them off
their nets. Two ways out were measured: fewer logic cells from synthesis,
and a placer and router that cope with the density. router2 logs no
congestion line of its own, so the overuse was located with its heat maps
(``HEATMAP=1``).

Synthesis
~~~~~~~~~

The ``synth_ecp5`` of Yosys 0.69 maps with ABC9 by default and has no
``-abc9`` option, so the committed netlist is already mapped by ABC9. Each
variant was packed with ``--pack-only`` before placing. The counts are
given below, with ABC's delay estimate and depth in LUT levels.

=====================  ======  =====  =======  ===========  =========  ======
Mapping                LUT4    CCU2C  DPR16X4  Logic cells  ABC delay  Levels
=====================  ======  =====  =======  ===========  =========  ======
Committed              52,621  3,242  578      65,109       5,872 ps   13
Wide LUTs allowed      52,755  3,235  578      65,221       4,872 ps   10
Area-oriented ABC      52,492  3,253  578      not packed   9,420 ps   19
Constant compares      52,525  2,659  578      63,309       6,117 ps   13
in soft logic
=====================  ======  =====  =======  ===========  =========  ======

Every variant keeps 41,255 flip-flops and 190 EBRs. The committed netlist
takes 77.8 % of the logic cells and the soft-logic compares take 75.7 %.
Mapping constant compares to LUT trees (``techmap -map +/cmp2softlogic.v``,
which ``synth_ecp5 -cmp2softlogic`` also runs) removes 583 CCU2C and about
540 of the cells that nextpnr adds around carry chains, 1,800 logic cells
in all, at the same depth. The map was checked for equivalence with
``equiv_make``, ``equiv_simple`` and ``equiv_induct`` on the RTL of the two
units checked that hold constant compares: all 362 points of the stripe
allocator and all 4,077 points of the write scheduler were proven. A copy
of the map with the two branches of its carry recurrence swapped left one
point unproven, so the check does fail on a wrong map. The SDRAM unit could
not be checked because its pad primitives have no SAT model, and the
member controller, its bus fabric and the commit engine did not finish.

Wide LUTs (without ``-nowidelut``) add 5,579 PFUMX and 102 L6MUX21 and save
no cell. An area-oriented ``&if -a`` in place of ABC's delay-oriented
mapping saves 129 LUT4 at six more levels, because the default mapping
already recovers area off the critical path. ``-dff`` was stopped after 30
minutes in one ABC call with every flip-flop in the network, against 12.5
minutes for the whole committed synthesis. The 578 DPR16X4 are read
asynchronously and the 18 free EBRs only synchronously, so moving them
needs RTL changes. Only the soft-logic compares were kept.

Placer
~~~~~~

The HeAP placer with its defaults (``--placer heap``, maximum density
0.9) placed the committed netlist legally in 38 to 43 minutes, with a final
wirelength of 668,678 and 650,568 on seeds 1 and 2, against 527,105 for
the static placer on the soft-logic netlist (seed 2). HeAP fills regions up
to its maximum density, and the members' edge is where the logic is
densest. Its overuse stayed at about twice the static placer's, as the
table below shows, and HeAP was dropped.

=========================  =======  ======  ======  ======  ============
Run                        It. 1    It. 5   It. 8   It. 10  Lowest, at
=========================  =======  ======  ======  ======  ============
HeAP, committed, seed 1    100,889  29,190  --      --      29,190, 5
HeAP, committed, seed 2    100,258  27,916  22,631  23,552  22,631, 8
Static, soft compares,     92,093   15,952  8,383   6,836   5,893, 13
seed 2
=========================  =======  ======  ======  ======  ============

Router
~~~~~~

In every route of the sixth run router2's overuse fell to a minimum and
then rose. Its present-congestion weight grows with every iteration, and
``--router2-alt-weights`` holds it at 5 with half the history weight
instead. Because the static placement does not depend on the router
options, seed 2 of the soft-logic netlist was routed with both schedules
from the same placement. The overused wires are given below.

===========  ======  ======  ======  ======  ============
Weights      It. 5   It. 10  It. 20  It. 30  Lowest, at
===========  ======  ======  ======  ======  ============
Default      15,952  6,836   7,763   12,691  5,893, 13
Alternative  22,031  13,931  9,256   7,373   4,946, 71
===========  ======  ======  ======  ======  ============

The alternative schedule does not rise, but it falls slowly and stayed
between 4,900 and 5,700 overused wires from iteration 55 to 78, when it was
stopped. It was not kept. The default schedule on a second copy of the same
run, with heat maps, repeated the first copy iteration by iteration.

Where the overuse lies
~~~~~~~~~~~~~~~~~~~~~~

The heat maps of the default schedule (seed 2) put the overuse at the
members' edge, as in the sixth run. At iteration 13, the minimum, 70 % of
it lay in rows 0 to 31, 21 % in rows 32 to 55 and 9 % in the core rows, and
28 % in the 16 by 16 tiles at columns 48 to 63 and rows 16 to 31, below
members 4 and 5. By iteration 17 the core rows held 3 %. The nets of
iteration 13 are grouped below.

============================================================  ==========
Nets                                                          Share
============================================================  ==========
Member controllers, their own nets                            32.3 %
Core to member nets (sector counts, write and read data,      13.5 %
completions)
Write scheduler (move room, next page, command state)         13.5 %
Register file (status read multiplexer, member index)         6.7 %
Read bus group select and data                                6.2 %
Membership unit (chunk count)                                 4.8 %
Sector count copies                                           3.2 %
Other units                                                   19.8 %
============================================================  ==========

The sector counts and the selections among them hold 16.6 %: the
top-level ``member_sec_count`` nets and their copies, the register read
multiplexer, the membership unit's chunk count and the mover's scan. Every one of these
is a selection among the thirteen members made in the core, the fix that
the sixth run named, and none of them changes with a flow setting.

Runs
~~~~

The runs are listed below. Placement took 19 to 30 minutes for the static
placer and 38 to 43 minutes for HeAP. The clock figures, in MHz, are the
placer's estimates against the targets of 93.75 (core), 100 (mem), 125
(sdram) and 150 (rx, tx).

==============  ======  =======  ====  ==========  ==========  =====  =====  ======  ======  ======
Netlist         Placer  Weights  Seed  Lowest, at  Last, at    core   mem    sdram   rx      tx
==============  ======  =======  ====  ==========  ==========  =====  =====  ======  ======  ======
Committed       HeAP    default  1     29,190, 5   29,190, 5   51.81  79.89  156.89  156.91  179.60
Committed       HeAP    default  2     22,631, 8   23,552, 10  43.56  83.31  152.16  142.63  146.11
Soft compares   static  alt.     2     4,946, 71   5,045, 78   45.96  71.40  124.25  129.05  168.38
Soft compares   static  default  2     5,893, 13   12,691, 30  45.96  71.40  124.25  129.05  168.38
==============  ======  =======  ====  ==========  ==========  =====  =====  ======  ======  ======

Seed 3 of the HeAP trial was stopped during placement to free its core.
On seeds 1, 3, 4 and 5 of the soft-logic netlist the static placer's
refinement stopped logging after its iteration 10 and ran on for 11 to 28
minutes without a new line, and those runs were stopped. On seed 5 a debugger
found the main thread in one function of the stripped binary on three
samples.
The sixth run saw the same stall with block RAM regions that were exactly
full, but no region is full here, and the cause was not found. Seed 2
finished its refinement in 540 to 595 s on all three tries. Seed 1 carried the heat
maps of the alternative schedule, so none were kept for it.

Before and after
~~~~~~~~~~~~~~~~

The committed flow on this commit and the best run of each trial are
compared below.

=================================  ===================  ====================
Figure                             Committed flow       Seventh run, static,
                                                        soft compares, seed 2
=================================  ===================  ====================
Logic cells                        65,109 (77.8 %)      63,309 (75.7 %)
COMB overlap before legalisation   about 10 %           9.8 %
Legalisation added to wirelength   125,189 (sixth run,  143,047
                                   seed 4)
Lowest overused wires, iteration   131 at 57 (sixth     5,893 at 13 (default),
                                   run, seed 4)         4,946 at 71 (alt.)
clk_core estimate                  47.32 MHz (sixth     45.96 MHz
                                   run, seed 4)
=================================  ===================  ====================

Not run or not met
~~~~~~~~~~~~~~~~~~

No seed routed, so the routed Fmax of every clock, the hold and min-delay
lines of the log, the hold bound of ``tools/hold_report.py`` and a
placement picture were not produced, and ``placement.png`` stays the sixth
run's. The stalls left one static placement of the soft-logic netlist, so
the comparison of the router schedules rests on seed 2 alone. The
soft-logic compares are checked for equivalence on two units only, and the
top-level testbench, which runs on the RTL, does not see the mapping. The
out-of-context flows (``flow/ooc.sh``, ``flow/ooc_link.sh``) keep their own
synthesis script and were not changed. The flow settings measured here do
not remove the congestion at the members' edge.
