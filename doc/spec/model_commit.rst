.. ============================================================================
.. model_commit.rst : Murphi model of the commit pipeline
.. ============================================================================

Commit pipeline model
=====================

The commit protocol is checked in the Murphi model ``model/commit.m`` with the
rumur model checker. The model follows the commit engine one step at a time.
Every placement, seal, retirement step, read lookup, free decision and
allocation is one rule, so the block index, the table and the seal see one
order, as the protocol requires. Members, the power supply and the host act
between any two steps.

Model contents
--------------

Each stripe is free, open, sealed, retired or, during start-up, stale. An
open stripe holds block index entries (logical block, kind, live flag, data
version, and the source of a move). A sealed stripe adds its sequence number,
the horizon it records, a retirement pointer and the durable scoreboard, one
flag for each block page and one for the summary page (which stands for the
summary and P and Q). Members complete pages in any order. A stripe commits
when all of its flags are set, and the head of the sealed stripes then retires
one live entry per step with a compare-and-write on the table, followed by one
step that writes the record and moves the commit horizon and A. Valid counts
and the stripe that emptied each victim are kept as in the specification.

Flash holds, for every stripe, the last durable summary and the contents of
each block page (block and version, or a lost page). Everything else is
volatile. A power cut stops the engine at once. Each summary still in flight
then lands, tears or is never written, every page write in flight is lost, and
the volatile state is cleared. Start-up steps 2 to 7 run as one step, followed
by steps 8 to 10 with their own seals, commits and retirements, and power can
be cut again at any point of them. Membership (step 1) is not modelled.

An SDRAM fault can strike at any step after start-up step 7. From then on the
table is untrusted, so grants, placements, moves, retirement steps, freeing,
lookups and completion stop, while the members finish the pages they hold.
The flush, seal and carrier rules stay enabled after the fault, although the
engine refuses every placement from then on and therefore never seals. The
model then also covers stripes and carriers that seal after the fault with the
frozen horizon (design review R37). Only a core reset leaves the fault. It is
taken as a power cut, because a summary in flight may land, tear or never be
written in either case, and start-up runs again.

The host writes into any open stripe that accepts host blocks, keeps a window
of unacknowledged writes, sends flushes and reads, names victims, and can
stop sending until the image is quiet. The data version of a write is its
write tag, so the completed tag, the kill inheritance and the data checks use
one number.
The mover reads one victim page at a time and later places or drops the copy.
The flush timer has no count, so a timer flush can happen at any step while
the timer runs.

Sizes
-----

The model runs at the smallest size at which two open stripes, a carrier and
a power cut collide. The sizes are listed below against the design's.

=========================  ============  ==============================
Quantity                   Model         Design
=========================  ============  ==============================
Stripes                    4 (5 wide)    up to 2^20
Block slots per stripe     2             39
Logical blocks             2 (1 wide)    29,360,128
Open stripes               2 (1 wide)    3
Carrier reserve            2             2
Relocation reserve         0             3
Outstanding host writes    2             2^16
Reads in flight            1             many
Moves pending              1             many
Sequence numbers           0 to 15       48 bits
Write tags                 0 to 15       32 bits
=========================  ============  ==============================

Sequence numbers and tags are only compared, or taken as one above the highest
in use, so after every step the numbers in use are renumbered densely from
zero. This reduction is exact, and the model stops with an error if a range is
ever too small. Stripes and blocks are scalarsets, so rumur also reduces by
their symmetry. The free ring is not ordered in the model: any free stripe can
be allocated, which includes every ring order. Pad pages are durable when they
are placed, and the pages of a stripe read as lost once it is freed or
resealed. A block page that no summary marks live is treated as lost as well.
The last three choices can only turn a good read into a failed one.

Properties
----------

The checks are listed below. A rule that finds its check failing stops the
run with an assertion.

=====================================  ========================================
Check                                  Form
=====================================  ========================================
One live entry per block               No block has two live entries in open
                                       stripes
Accumulators                           No more open stripes than accumulators
Table points at committed stripes      Every mapped entry names a retired
                                       stripe, or the committed head that is
                                       retiring
Move sources held                      The source of every live, unretired
                                       move is a retired stripe
Read holds its stripe                  A read in flight never names a free
                                       stripe
Valid counts                           Every count equals the number of table
                                       entries that name the stripe
Table holds completed data             For every block with a completed write,
                                       the table names a good page of that
                                       block at that version or later
Completed writes acknowledged          Every completed write has a copy at
                                       its version or later in a retired,
                                       acknowledged stripe whose durable
                                       summary marks it live
Reads                                  A read returns a good page of its block
                                       at the newest version completed when it
                                       started, or later, or zeros when none
                                       was completed
Restart                                After start-up step 7, every completed
                                       write is mapped at its version or later
Summary matches the seal               A durable summary carries the sequence
                                       number, horizon and live flags frozen
                                       at seal
Retirement order                       Retired stripes lie at or below the
                                       commit horizon, sealed ones above it,
                                       and A never passes the commit horizon
Free stripes                           No free stripe holds a summary above A
Compare-and-write                      A retiring move finds its source
Nothing retires after the fault        No retirement step is taken between
                                       an SDRAM fault and the next start-up
Image goes quiet (liveness)            From every state, a state can be
                                       reached with the image running, no
                                       flush pending, the timer stopped,
                                       nothing sealed or holding blocks and
                                       every host write complete
Deadlock                               rumur's stuttering deadlock check
=====================================  ========================================

rumur's liveness check proves that the quiet state can be reached from every
state, not that every run reaches it. Every run does reach it once the host
stops, by the following argument, which the model does not check. With the
host stopped nothing new is placed, an empty open stripe is never sealed, a
carrier is sealed only while a non-carrier stripe is unacknowledged, and every
other step moves a stripe forward through its states or marks a page durable.
The steps therefore cannot repeat forever, and the state where they stop is
quiet, because a stopped state that is not quiet would fail the liveness
check. The model lets the host stop only while the image is running, and it
cuts no power after the host has stopped, so that the quiet state is reached
without help from a restart.

Configurations
--------------

Each configuration switches parts of the model off to stay within five
minutes. The configurations are listed below with what each leaves out.

==============  ==========================================  ==================
Configuration   Contents                                    Left out
==============  ==========================================  ==================
flush           Host writes, flush, carriers, liveness      Power, reads,
                                                            moves
moves           As flush, with moves                        Power, reads
reads           As flush, with reads                        Power, moves
power           As flush, with power cuts and start-up      Reads, moves
wide            Power cuts on 5 stripes, 1 block, 1 open    Reads, moves,
                stripe, no liveness                         liveness
pair            Moves and reads together, no liveness       Power, liveness
mixed           Moves and power cuts, 1 open stripe, no     Reads, liveness
                liveness
fault           As flush, with SDRAM faults, each followed  Power cuts, reads,
                by a core reset and start-up                moves
==============  ==========================================  ==================

The first five and fault run in ``model-commit``. The pair and mixed configurations take
longer than five minutes and run in ``model-commit-long``. No configuration
combines reads with power cuts, because a read in flight is lost at a cut and
the restart check covers what a later read would see.

Earlier rules
-------------

Each switch in the model's constant list restores one earlier rule. Every
switch must produce a counterexample, and each counterexample is kept as a
trace in ``tests/cases/commit``. The switches are listed below with the check
that fails first.

========================  ===============================  =====  ====================
Switch                    Earlier rule                     Run    Check that fails
========================  ===============================  =====  ====================
OLD_NO_BLOCK_INDEX        A host write kills only in its   flush  One live entry per
                          own stripe (design review R1)           block
OLD_LATER_WINS            Moves are placed unchecked, a    moves  Table holds
                          later placement wins, and the           completed data
                          table is checked at seal (R2)
OLD_NO_INDEX_CHECK        A move is checked against the    moves  One live entry per
                          table only (R3)                         block
OLD_CARRIER_RULE          A flush seals a carrier right    flush  Deadlock
                          after padding, and only if it
                          padded a stripe (R6)
OLD_SUMMARY_FIRST         The summary is built when the    flush  Summary matches the
                          last slot fills (R7)                    seal
OLD_NO_STARTUP_CARRIER    Start-up reseals without a       power  Restart
                          carrier first
OLD_RESEAL_OWN_HORIZON    A reseal records the commit      wide   Restart
                          horizon
OLD_KILLED_TAG            A killed write completes with    flush  Completed writes
                          its own stripe                          acknowledged
OLD_TIMER_RETIRED_ONLY    The flush timer runs only while  flush  Deadlock
                          a retired stripe waits
OLD_CARRIERS_COUNTED      Carriers keep the timer and the  flush  Image goes quiet
                          carrier rule going
OLD_ONE_CARRIER_STRIPE    One free stripe is kept for the  flush  Deadlock
                          carrier
OLD_MOVE_SOURCE_FREE      A victim can be freed under a    moves  Table holds
                          pending move                            completed data
OLD_STARTUP_FREE_STRIPES  Start-up steps 8 and 10 always   power  Image goes quiet
                          take free stripes
OLD_FAULT_LATE_RETIRE     A retirement step taken before   fault  Nothing retires
                          the fault finishes after it             after the fault
                          (R36)
========================  ===============================  =====  ====================

OLD_NO_INDEX_CHECK first fails with a host write and a stale move of the same
block in one stripe, which the retirement compare-and-write would later flag.
The victim chosen twice, the case of design review R3, was written as a second
trace by hand from the same rule, and the model did not produce it.

Results
-------

The model is run by ``make -f mk/model_commit.mk model-commit`` from the
repository root. The target fails if rumur is missing, if an override of a
constant does not apply, if the specified rules give an error, if a switch
gives no counterexample or a different one, or if any run takes more than
300 s. Each verifier is built with ``cc -O2 -mcx16`` and runs four threads.

The figures below are from ``make -f mk/model_commit.mk model-commit -j2`` on
the 15-core build machine, shared with other jobs. The whole target took
12 min 26 s of wall time, including rumur and the C compiler (about 17 s per
verifier). The state counts of the failing runs depend on the thread schedule,
because a run stops at the first error that any thread finds.

=========================  ======  ===========  ============  ========
Run                        Result  States       Rules fired   Time (s)
=========================  ======  ===========  ============  ========
flush                      pass    49,643       141,998       13
moves                      pass    575,463      2,106,502     168
reads                      pass    303,395      1,157,453     80
power                      pass    735,291      1,859,554     134
wide                       pass    2,868,599    7,470,305     121
OLD_NO_BLOCK_INDEX         fail    26           57            0
OLD_LATER_WINS             fail    31,726       88,996        1
OLD_NO_INDEX_CHECK         fail    747          1,678         1
OLD_CARRIER_RULE           fail    1,399        3,652         0
OLD_SUMMARY_FIRST          fail    258          462           0
OLD_NO_STARTUP_CARRIER     fail    6,666        15,075        1
OLD_RESEAL_OWN_HORIZON     fail    129,793      293,780       8
OLD_KILLED_TAG             fail    1,359        3,419         0
OLD_TIMER_RETIRED_ONLY     fail    83           154           0
OLD_CARRIERS_COUNTED       fail    320,467      1,097,942     66
OLD_ONE_CARRIER_STRIPE     fail    23,211       61,979        1
OLD_MOVE_SOURCE_FREE       fail    182,277      562,940       10
OLD_STARTUP_FREE_STRIPES   fail    312,451      783,074       61
=========================  ======  ===========  ============  ========

The target was also seen to fail on bad inputs: with a copy of the model in
which OLD_KILLED_TAG had no effect (no counterexample, exit 0), with a limit
of 5 s on the moves run (exit 124), with rumur named as a missing program,
and with a copy of the model that lacked the OLD_CARRIERS_COUNTED constant
(override not applied).

The two longer configurations ran with
``make -f mk/model_commit.mk model-commit-long -j2``, which allows 900 s per
run, on the same machine. Both passed, and the target took 8 min 29 s.

=========================  ======  ===========  ============  ========
Run                        Result  States       Rules fired   Time (s)
=========================  ======  ===========  ============  ========
pair                       pass    1,982,933    9,245,309     161
mixed                      pass    11,172,673   30,490,946    465
=========================  ======  ===========  ============  ========

The fault configuration and its switch were run with ``make -f
mk/model_commit.mk COMMIT_THREADS=2 commit-pass-fault
commit-fault-fault-late-retire`` on the same machine, two threads per
verifier, which took 3 min 47 s in all. The other runs above were made
before the fault rule was added.

=========================  ======  ===========  ============  ========
Run                        Result  States       Rules fired   Time (s)
=========================  ======  ===========  ============  ========
fault                      pass    1,478,071    3,982,639     172
OLD_FAULT_LATE_RETIRE      fail    10           19            0
=========================  ======  ===========  ============  ========

A whole run of ``make -k -f mk/model_commit.mk model-commit COMMIT_THREADS=2
COMMIT_LIMIT=600`` after the fault rule was added took 25 min. Every
configuration passed with the state counts above, and every switch gave its
counterexample, but the target failed on OLD_KILLED_TAG, whose first error was
"table holds completed data" instead of "completed writes are acknowledged".
Both checks fail on that rule, and which one a thread finds first depends on
the schedule. The model before the fault rule gave either message in three
runs with two threads, so the target's check of the message is not reliable
for this switch.

OLD_FAULT_LATE_RETIRE lets one retirement step run after the fault, and only
the check that states the rule fails. Completion stays stopped in that run,
so the model shows no lost or early completion from the earlier rule, which
agrees with design review R36 being minor.

Findings
--------

The model confirmed every rule that the design review and the reading of the
plan had added: each switch above gives a counterexample, and the rules as
specified give none. It also found three faults in the rules as first
written in the Commit protocol section, and the rules there now include the
fixes.

Carrier reserve. One free stripe was kept for the carrier, but a carrier
keeps its own stripe until a later summary records a higher horizon, which in
practice is the next carrier. If the carrier before it has already been freed
by a data stripe's summary and an accumulator then opens a stripe, the newest
carrier takes the last free stripe and the next carrier finds none. Writes in
the stripes sealed after it are never acknowledged, nothing empties, and the
image hangs. The reserve is now two stripes, counted over free stripes and
unacknowledged carriers (switch OLD_ONE_CARRIER_STRIPE, trace
``one_carrier_stripe.trace``).

Pending move. The mover's copy of x is checked against the table at placement,
but the victim could be emptied, acknowledged, freed and reopened while the
copy waited. A new write of x then lands in the same slot of the reopened
stripe, the table again names the move's source, and the stale copy is placed
and retired over the newest data. A pending move now holds its source stripe
like a read in flight (switch OLD_MOVE_SOURCE_FREE, trace
``move_source_free.trace``).

Start-up stripes. Steps 8 and 10 each took a free stripe, and the stripes of
steps 8 and 9 stay unacknowledged until step 10 commits. With one free stripe
at the restart, step 10 had none and start-up stalled. A power cut after step
8 also left its carrier stale, so each interrupted start-up used up one more
free stripe until none was left. Step 8 now runs only while fewer than two
summaries record H, and step 10 goes in place over the step 8 carrier or the
last reseal (switch OLD_STARTUP_FREE_STRIPES, trace
``startup_free_stripes.trace``).

The step 10 change relies on a rule that the text did not state: reseals run
one at a time, each committed before the next is sealed, so that a power cut
tears at most one copy of H.

One more fault was found by reading while the model was written. The
relocation-only rule (free count after allocation four or less) held back four
stripes for relocation, not the three that the text named, because the
carrier's stripe was counted in the free count as well. The rule is now
written in terms of the reserve count.

Decisions
---------

The specification left the following points open, and the model and the
Commit protocol section now fix them as below.

* A carrier waits until no open stripe is full and waiting to seal, besides
  the horizon condition, so a stripe padded by the flush is covered by it.
* A flush whose stripes are all acknowledged by the time the horizon catches
  up ends without a carrier.
* The mover may read any block that a retired victim's summary marks live,
  stale or not. Placement decides, as the rules say.

The model also assumes the following, which the specification does not state
and the engine design must settle.

* A carrier, a start-up carrier and a reseal can be sealed while every
  accumulator holds an open stripe. The specification does not say whether an
  empty stripe needs an accumulator, or whether its block pages are written as
  pads so that its parity holds.
* A full stripe may wait any number of steps before its seal step. A design
  that seals on the 39th slot only narrows the interleavings.

Relocation reserve
------------------

The case of host writes taking the last free stripes, so that garbage
collection can no longer run, has no counterexample in the model, and the
model runs without a relocation reserve. The stall needs an array that is
nearly full of live blocks spread over partly live stripes, so that moving
them frees more stripes than it uses. With two logical blocks at most two
stripes ever hold live data, and every other stripe returns to the free ring
once it is acknowledged, so the array never fills. The scaled reserves also
leave no room for a relocation reserve: with four stripes and two kept for
carriers, a relocation reserve of one leaves a single stripe for host writes,
and the case of design review R1 needs two open host stripes.

The reference model test must therefore show it at a reduced stripe count
with full-size stripes, for example 16 stripes of 39 slots. The host writes
distinct blocks until writes stall, rewrites blocks at random so that every
stripe is partly live, and then names victims one at a time. With the
specified reserves every round of moves must complete, free at least one
stripe and let host writes resume. With no relocation reserve the same
sequence must reach a state where no stripe can be opened for a move.

Limits of the model
-------------------

The model leaves out the following.

* Members as devices: absent members, the membership record, solving from
  survivors and parity values. The summary flag stands for the summary page
  and for P and Q.
* Overlap inside the engine pipeline. The model takes one operation per step,
  so any overlap in the design must give the same result as this order, with
  bypasses that the model does not check.
* Host flush completion: a flush is modelled as a request, and the rule that
  it completes when the completed tag covers the writes before it is not
  checked.
* The space-low mode and the fullest-first rule for moves, for the reason
  given under Relocation reserve.
* Reads during start-up, the lost link clock, and sequence numbers that wrap.
* The SDRAM fault combined with power cuts, reads or moves, and a table that
  returns wrong data before the fault is seen. The fault configuration keeps
  the table of the model intact and only stops its use.
