.. ============================================================================
.. powercut.rst : full power-cut set
.. ============================================================================

Full power-cut set
==================

The full power-cut set runs the top-level case powercut_full as several
simulations side by side. Each simulation takes its own share of the eleven
phases and its own seed, and makes two attempts in every phase of its share.
An attempt cuts power at a random point of the phase. The simulation then
restarts, reads every written block back and checks every committed
stripe's P and Q on flash at each cut. A summary adds the cuts per
phase over all simulations and fails on a phase without a cut and on any
simulation that fails, times out or prints a line that it cannot parse.

The record run was ``make powercut-full JOBS=3 TB_BUILD=0`` on the RTL of
commit e3c7989, with the testbench and make target of this record's change
in the tree, except the listing of open stripes and write tags described in
section 4, which was added after it. The testbench was built beforehand with
the Verilator command of ``tests/top/run_tests.py`` at three compile jobs
instead of eight, hence ``TB_BUILD=0``. The make target took 3,103 s of wall time (51 min 43 s)
after a build of about 10 min, on a machine shared with other simulations
and syntheses at a load of 28 to 32 on 15 cores.

The final tree of the change, listing included, was then run through the
same target on the build of the reruns of section 4 (``make powercut-full
JOBS=3 TB_BUILD=0`` with ``PC_BIN`` and ``PC_LOGS`` pointing at that build
and a folder of its own). It took 2,296 s at a load of about 9 and gave the
same plans, cuts, times, figures and first errors as the record run, with
powercut_0, powercut_1 and powercut_2 taking 1,604 s, 2,294 s and 2,263 s.

1 Simulations
-------------

The three simulations of the record run are listed below. A simulation with
resealing also cuts while waiting durable, because a cut in that phase
leaves the summary above the horizon that resealing needs.

===========  ====  ===========================================  ========  ========  =========
Simulation   Seed  Phases                                       Attempts  Wall      Simulated
===========  ====  ===========================================  ========  ========  =========
powercut_0   1     filling, seal, summary write                 6         2,273 s   22,728 µs
powercut_1   2     waiting durable, retirement,                 8         3,094 s   32,522 µs
                   acknowledgement, carrier
powercut_2   3     freeing, move in flight, start-up rebuild,   10        3,101 s   32,377 µs
                   resealing (and waiting durable)
===========  ====  ===========================================  ========  ========  =========

2 Cuts per phase
----------------

Every attempt of the plan was cut, so no phase missed an attempt. The cuts
per phase from the summary are given below.

===================  ====  ==========  ==========  ==========
Phase                Cuts  powercut_0  powercut_1  powercut_2
===================  ====  ==========  ==========  ==========
filling              2     2           0           0
seal                 2     2           0           0
summary write        2     2           0           0
waiting durable      4     0           2           2
retirement           2     0           2           0
acknowledgement      2     0           2           0
carrier              2     0           2           0
freeing              2     0           0           2
move in flight       2     0           0           2
start-up rebuild     2     0           0           2
resealing            2     0           0           2
Total                24    6           8           10
===================  ====  ==========  ==========  ==========

The start-up rebuild was cut 38,693 and 7,795 core cycles into the summary
scan. The two moves in flight followed a RELOCATE of stripe 1 (seq 13).

3 Result
--------

The set failed. powercut_1 passed. powercut_0 and powercut_2 made every
cut, and every read-back after a restart was exact, with no scoreboard
error, but both failed the closing checks on a stripe that was open again
at the end. The summary ended as follows.

.. code-block:: text

   powercut_0          1        6     6  2273 s    22728 us  FAIL
   powercut_1          2        8     8  3094 s    32522 us  PASS
   powercut_2          3       10    10  3101 s    32377 us  FAIL
   FAIL power-cut set: 4 problems, 24 cuts in 3 runs

The figures of each simulation are listed below.

=======================================  ==========  ==========  ==========
Figure                                   powercut_0  powercut_1  powercut_2
=======================================  ==========  ==========  ==========
Power cycles                             6           8           10
Committed stripes' parity at the cuts    11          21          41
Reads                                    501         827         935
Summaries checked at the end             3           4           6
Verdict                                  FAIL        PASS        FAIL
=======================================  ==========  ==========  ==========

4 Closing-check failures
------------------------

powercut_0 failed at 22,728 µs with "closing: stripe 2 slot 0 pad page is
not zero", the same for 21 more slots, and "stripe 2 seq 15 page 0 word 0:
P does not hold (P 0000000000000000, expected f7469740fd4ce74c)". Seq 15 is
the reseal of stripe 2 that followed cut 4 (summary write, 12,036 µs), when
stripe 2 seq 13 with 22 blocks was above the horizon. Stripe 2 was later
freed and reused as seq 20 with 22 blocks, and cut 6 (seal, 18,811 µs) came
with 29 of its 48 durable reports in and before its summary was written.
After the restart the flash of stripe 2 still held the summary of seq 15,
which names every slot a pad, with P and Q of zeros. At the end stripe 2
was open again with no block placed.

powercut_2 failed at 32,377 µs with "closing: stripe 6 slot 32 pad page is
not zero" and "stripe 6 seq 18 page 0 word 0: P does not hold". Seq 18 is
the reseal of stripe 6 that followed cut 4 (move in flight, 12,944 µs),
when stripe 6 seq 16 held two blocks. Stripe 6 was open again at the end
with no block placed.

The pages could have been left by a later use of the stripe that a cut
stopped before its own summary was written, or by the reseal if it did not
zero every data page. To tell the two apart, the case now lists the blocks
and write tags on the pages of every stripe still open at the end, and the
next write tag at every cut. Seeds 1 and 3 were run again with the same
settings on a build with that listing, side by side (1,353 s and 2,029 s).
Both made the same cuts at the same times and failed with the same first
errors. The lines below are from those runs.

.. code-block:: text

   seed 1  cut 5 (filling): ... next write tag 99
   seed 1  cut 6 (seal): ... oldest unretired stripe 2 seq 20 (22 blocks, ...), next write tag 129
   seed 1  open stripe 2 holds 22 pages on flash (slot:block/tag): 0:763/101 1:759/111 ...
           32:785/99 ... 38:707/120
   seed 3  cut 8 (resealing): ... next write tag 202
   seed 3  cut 9 (move in flight): ... next write tag 226
   seed 3  open stripe 6 holds 1 pages on flash (slot:block/tag): 32:816/215

The 22 pages of stripe 2 hold write tags 99 to 120, sent between cuts 5 and
6, so they are the blocks of seq 20 and not those of seq 13, whose writes
came before tag 96. The page of stripe 6 holds tag 215, sent between cuts 8
and 9, long after the reseal. The first cause holds in both runs, and the
reseals did zero their pages. The slots of stripe 2 that read zero are the
pages of seq 20 that were not durable at the cut.

The flash then holds a reseal summary that the start-up takes as committed
over pages that do not belong to it, so its P and Q no longer hold. The
stripe has no live entry, and the table comes out right, as every read-back
showed. A member absent at a later start-up would make that summary
unsolvable, and its loss was not traced further. Whether the start-up must
stop trusting such a summary, or the closing rule must allow it, is not
decided, and the check was not changed. The failure is listed in the known
issues as top-level/powercut_full.

The other open stripes also held pages that decode to no write, 7 pages on
stripes 3 and 4 of seed 1 and 6 on stripe 4 of seed 3, probably pages that a
cut left written in part. These stripes kept no summary, so no check judges
their pages, and they were not traced further.

5 Not run or not checked
------------------------

Each phase was cut in one simulation only, on one seed, except waiting
durable. The start-up rebuild was cut only after cuts in freeing and move
in flight. The rounds of ``make powercut-full`` give two attempts per
phase, and the summary's default demands one cut per phase
(``MIN_CUTS=1``). The same logs with ``MIN_CUTS=2`` fail only on the two
failed simulations. No removal set was run. The build used three compile
jobs, and the build of the two reruns two, through a copy of the runner's
Verilator command, not the ``powercut-build`` step itself. The reruns were
started by hand with the plusargs of the record run, not through the make
target.

The summary was seen to fail on bad inputs. Its self-test, the first step of
``make powercut-full``, passes a made-up set and fails six made-up bad
inputs, each for its own reason: a phase with no cut, a failed simulation,
a time-out, an unparsed line, a missing exit status and cut lines that
disagree with the totals. On the record logs, powercut_1's log with its
two carrier cuts rewritten as missed attempts failed on "phase carrier: 0
cuts", alone and beside the other two logs.

The CI case powercut_ci was run alone on the record build after the change
and passed in 933 s, with its three cuts (waiting durable, retirement,
acknowledgement) and 321 reads.

6 Closing rule for a reused stripe
----------------------------------

The failures of section 4 were a fault of the closing check, not of the
start-up. A stripe is freed only once its own sequence number and the
retirement that emptied it are acknowledged, so a summary left over from an
earlier use lies at or below H, records a horizon below H, and names no
live block that a later summary does not override. Start-up therefore takes
it into no table entry, no copy of H and not M, and returns the stripe to
the free ring. The later use never committed, so none of its writes was
acknowledged. The Start-up section of the specification now gives this
argument, with the variants of an older data summary, a later degraded
read, a second cut and a start with the member of slot 39 absent.

The requirement that every committed stripe's parity holds applies to a
stripe whose current use has committed. The closing summary and parity
checks now leave out a kept summary whose stripe the testbench saw
allocated again after that summary's seal, and name it in a note. A summary
stays in the checks when the rebuilt table maps a block through it, when it
lies above the rebuilt H or when it records that H, because start-up
depends on it then. The parity check at each cut already judged only the
newest committed seal of each stripe and is unchanged.

The check was seen to fail on a planted error. With ``+tb_plant_parity``
the case writes one stripe of blocks before its final flush and then flips
bit 0 of P page 0 of the first stripe that the rebuilt table maps a block
into. ``+tb_plant_parity_reopened`` also records that stripe as allocated
again. Both were run on powercut_full with one cut in acknowledgement
(``+seed=1 +phase_first=5 +phase_count=1 +cuts=1``), and both failed on
the planted stripe alone.

.. code-block:: text

   plant: bit 0 of P page 0 of stripe 2 seq 7 flipped on member 2, stripe recorded as allocated again
   closing: stripe 2 seq 7 page 0 word 0: P does not hold (P 3ebbb218dbd97d1f, expected 3ebbb218dbd97d1e;
   Q f322dfce7959cf1a, expected f322dfce7959cf1a)

7 Run with the closing rule
---------------------------

The set was run as ``make powercut-full JOBS=3 BUILD_JOBS=3`` on commit
e95d075 with the closing rule of section 6 in the tree. ``BUILD_JOBS`` is
new and sets the compile jobs of the testbench build. The target took
2,653 s of wall time, of which the build took 600 s, at a load of 13 to 15
on 15 cores. The RTL differs from that of the record run, so the seeds did
not repeat its cuts. The summary ended as follows.

.. code-block:: text

   powercut_0          1        6     6  1486 s    23818 us  PASS
   powercut_1          2        8     8  2010 s    33143 us  PASS
   powercut_2          3       10    10  2055 s    32990 us  PASS
   PASS power-cut set: 24 cuts in 3 runs, every phase at least 1

Every attempt was cut, with the phases shared out as in section 1. The
cuts per phase are listed below.

===================  ====  ==========  ==========  ==========
Phase                Cuts  powercut_0  powercut_1  powercut_2
===================  ====  ==========  ==========  ==========
filling              2     2           0           0
seal                 2     2           0           0
summary write        2     2           0           0
waiting durable      4     0           2           2
retirement           2     0           2           0
acknowledgement      2     0           2           0
carrier              2     0           2           0
freeing              2     0           0           2
move in flight       2     0           0           2
start-up rebuild     2     0           0           2
resealing            2     0           0           2
Total                24    6           8           10
===================  ====  ==========  ==========  ==========

The start-up rebuild was cut 11,310 and 53,594 core cycles into the
summary scan, and both moves in flight followed a RELOCATE of stripe 1
(seq 13). The figures of each simulation are given below.

=======================================  ==========  ==========  ==========
Figure                                   powercut_0  powercut_1  powercut_2
=======================================  ==========  ==========  ==========
Power cycles                             6           8           10
Committed stripes' parity at the cuts    11          26          32
Reads                                    621         874         975
Summaries checked at the end             2           4           3
Summaries left out at the end            2           2           2
Verdict                                  PASS        PASS        PASS
=======================================  ==========  ==========  ==========

Every summary left out belonged to a stripe that was open again at the end
with no block placed, and none had a block mapped through it.

.. code-block:: text

   seed 1  stripe 2 seq 14 left out of the closing checks: allocated again since that seal (open), ...
   seed 1  open stripe 2 holds 4 pages on flash (slot:block/tag): 8:805/182 16:745/183 24:727/184 36:806/181
   seed 1  stripe 3 seq 18 left out ... (stripe 3 holds no page)
   seed 2  stripe 4 seq 30 left out ... (stripe 4 holds no page)
   seed 2  stripe 5 seq 14 left out ... (stripe 5 holds 36:799/148)
   seed 3  stripe 2 seq 23 left out ... (stripe 2 holds 17 pages, tags 298 to 308)
   seed 3  stripe 5 seq 18 left out ... (stripe 5 holds 36:722/280 37:726/287 and one page written in part)

By the next write tag printed at each cut, four of these stripes hold
writes sent after the seal of the summary that was left out, so their
pages belong to a later use that a cut stopped. The other two hold no page
at all, and the rule leaves their summaries out although the pages agree
with them.

To measure the change, the same three simulations were run again with the
testbench of commit e95d075 as it was, built from an export of that commit
and started by hand with the plusargs and wall limits of the make target.
They made the same cuts and ended at the same simulated times, and all
three failed on exactly the stripes that the new rule leaves out, while the
two summaries over zero pages (seed 1 stripe 3, seed 2 stripe 4) passed
there. The results are compared below.

==========================  ===================================  ==============================
Simulation                  Closing rule of commit e95d075       Closing rule of section 6
==========================  ===================================  ==============================
powercut_0 (seed 1)         FAIL, stripe 2 seq 14: 4 pad pages   PASS, 2 left out, 2 checked
                            not zero, P does not hold (1,540 s)  (1,486 s)
powercut_1 (seed 2)         FAIL, stripe 5 seq 14: 1 pad page    PASS, 2 left out, 4 checked
                            not zero, P does not hold (2,143 s)  (2,010 s)
powercut_2 (seed 3)         FAIL, stripes 2 seq 23 and 5 seq     PASS, 2 left out, 3 checked
                            18: 22 pad pages not zero, P does    (2,055 s)
                            not hold on both (2,311 s)
==========================  ===================================  ==============================

8 Not run or not checked
------------------------

The branches of the rule that keep a summary above H or one that records H
in the checks were not seen to act, because no run left such a summary on a
stripe allocated again, and no bad input was planted for them. The plant
was run on one short plan with one cut, not on the full set. In powercut_0
every summary kept at the end is a reseal or a carrier, so its closing
checks judged no host block. The argument of the Start-up section was
worked by hand and is not covered by the commit pipeline model. No removal
set was run, so no start with the member of slot 39 absent met a left-over
summary. The CI case powercut_ci passed in 872 s on the build of this
change, and r4 and reseal_cut passed (564 s and 579 s) on the build before
the plant writes were added, which they do not use.
