.. ============================================================================
.. rate.rst : first sustained rate run
.. ============================================================================

First sustained rate run
========================

The rate testbench (``tests/rate``) drove ``bourges_top`` through its pins
with the host link peer at the full link rate, thirteen eMMC models at the
assumed device speeds (45 MB/s write, 80 MB/s read), 64 stripes and the
simulation sizes of the top-level testbench. The host wrote a working set of
390 blocks in order at 300 MB/s on a fixed schedule and read random
completed blocks at 150 MB/s. The peer's turnaround for CREDIT and ACK was
10 µs, the assumed maximum of the credit loop budget. The window opened on
the first seal after four seals and 300 µs of reads and closed 14 seals
later, so every member wrote 56 pages in it. Only runs 10 and 11 below
sent RELOCATE, so the writes of the other runs are host writes only.

Every run below was built from commit 9b2a83c with uncommitted changes in
the working tree, made while other units (mover, solvers, start-up rebuild)
were being added, so the runs differ in the RTL they contain. Run 1 is the
record run, ``make rate RATE_ARGS=+trace_us=50``. It took 921 s of wall
time for 14.1 ms of simulated time, and 1,032 s with the build, on a machine
shared with other jobs. The other runs of 14 seals took 997 s to 1,532 s
each, with three or four at once, and runs 7 and 8 took 1,844 s and 1,775 s
side by side. Run 9 took 848 s, and 937 s with the build, and gave the
figures of run 1 to the last digit. Run 11 took 727 s. The runs are listed below.

======  =====================================================================
Run     Settings
======  =====================================================================
1       300 MB/s writes, 150 MB/s reads (``make rate``)
2       The same settings on a build of the tree 30 minutes before run 1
3       400 MB/s offered writes, 150 MB/s reads, build of run 2
4       400 MB/s offered writes, no reads, build of run 2
5       300 and 150 MB/s with the peer turnaround at 2 µs, tree 54 minutes
        before run 1
6       300 and 150 MB/s with a device write speed of 60 MB/s
        (``--define RATE_EMMC_WRITE_MB=60.0``), tree 24 minutes before
        run 1
7       As run 1 with a window of 40 seals (``+measure_seals=40``), build of
        run 1
8       As run 3 with a window of 40 seals, build of run 1
9       As run 1 with the final testbench on the tree 50 minutes after run 1
        (``make rate``)
10      As run 1 with a RELOCATE every 500 µs (``+relocate_us=500``), build
        of run 9
11      As run 10 with the final testbench, which keeps at most four victims
        named, tree 30 minutes after run 9
======  =====================================================================

1 Results
---------

The figures of run 1 are listed below against the targets of the
requirement and the budgets of the specification (derived sizes, rates).

==================================  ===============  ==================
Figure                              Run 1            Target or budget
==================================  ===============  ==================
Writes into stripes                 276.7 MB/s       300 MB/s
Writes completed (WR_DONE)          272.7 MB/s       300 MB/s
Reads returned                      150.1 MB/s       150 MB/s
Read latency, mean and maximum      160 µs, 450 µs
Member bus data, mean and maximum   40.8%, 47.9%     43%
Member bus held, mean and maximum   85.2%, 95.2%
Device busy, mean and maximum       78.5%, 87.0%     84%
Device occupied, mean and maximum   84.7%, 94.5%     88.8%
Member write buffer full, mean      76.4%
Write credits held, mean            3.60 of 4
All four write credits held         77.7% of time
Receive slots in use, mean          2.77 of 4
All four receive slots in use       27.1% of time
Replay payload, mean and peak       3.2, 16 KiB      16 KiB
Replay buffer full                  0.1% of time
Stripe pads placed                  0
Seal spacing, shortest and longest  409 µs, 878 µs   about 530 µs
Host lag behind schedule, maximum   594 µs
==================================  ===============  ==================

"Bus data" counts the sectors moved at 100 MB/s. "Bus held" is the time the
bus engine spends outside its idle step, which includes the programming busy
between the sectors of a page, so it is close to the device occupancy and
far above the 53.2% of bus transfers and commands in the budget. "Device
busy" is sectors written at 45 MB/s plus sectors read at 80 MB/s, the
specification's definition. Scaled to the measured 276.7 MB/s of writes the
budget gives 78.7%, against 78.5% measured.

The other runs gave the figures below.

===  ============  ==========  ===========  ===========  ==========  =======
Run  Writes        Reads       Device busy  Credits      Placer      Verdict
                                            held (mean)  waiting
===  ============  ==========  ===========  ===========  ==========  =======
1    276.7 MB/s    150.1 MB/s  78.5%        3.60         82.1%       FAIL
2    280.4 MB/s    150.0 MB/s  79.3%        3.61         80.3%       FAIL
3    295.4 MB/s    149.9 MB/s  83.1%        3.93         86.6%       FAIL
4    380.8 MB/s    none        87.0%        3.85         92.2%       FAIL
5    278.3 MB/s    149.9 MB/s  79.1%        3.49         80.3%       FAIL
6    300.0 MB/s    150.0 MB/s  67.3%        1.34         0.1%        PASS
7    273.4 MB/s    150.0 MB/s  77.9%        3.82         86.0%       FAIL
8    285.2 MB/s    150.0 MB/s  80.7%        3.93         88.5%       FAIL
9    276.7 MB/s    150.1 MB/s  78.5%        3.60         82.1%       FAIL
10   263.4 MB/s    149.9 MB/s  78.6%        3.85         85.0%       FAIL
11   263.4 MB/s    149.9 MB/s  78.6%        3.85         85.0%       FAIL
===  ============  ==========  ===========  ===========  ==========  =======

The verdict was seen both ways. Run 6 passed, and a run cut by
``+timeout_us=3500`` before its window failed with "simulated time limit of
3500 us reached" and "the measurement window did not close".

Runs 10 and 11 are the only runs with relocation traffic. Their writes
into stripes were 253.7 MB/s of host blocks and 9.7 MB/s of relocated
blocks. Run 10 named 14 victims in the window, of which 6 were answered
done (status 0x00) and 6 queue full (0x01), because it named a victim every
500 µs whatever the mover's queue of four held. Run 11 keeps at most four
victims named. It named 7, and 6 were answered done in the window, with the
same rates to the last digit.

Run 4 fails on its reads, which it does not send. Its completions ran at
303.9 MB/s against 380.8 MB/s placed, so the sealed and unacknowledged
stripes were still growing when its window closed, and a longer run would
show whether the commit side holds the placement back.

2 Cause of the write shortfall
------------------------------

The reads reach 150 MB/s in every run, and the replay buffer is full for
0.1% of the window, so the read side is not short. The writes fall short
because the placer cannot place the host block it holds. In run 1 the placer
held a host block that no open stripe could take
(``dut.core.placer.host_pending`` high and ``host_go`` low) for 82.1% of the
window. For 80.3% of the window an array member had an empty, unclaimed
write buffer at the same time (``dut.core.placer.available``), but none of
the three open stripes had room left on that member. The block then waits
in the receive buffer, 40.9 µs on average (2.77 slots at 67,550 blocks/s)
against the 5.46 µs in the credit loop budget, so the four write credits
are all held for 77.7% of the window and the host falls behind by up to
594 µs.

The trace lines of run 1 show the state. At 9,158.4 µs the write buffers of
members 1, 2 and 10 were empty (``dut.core.member_wbuf_empty``), the peer
held all four credits and the receive buffer three slots. Members with room
in the open stripes of accumulators 0, 1 and 2 were {0, 3 to 11}, {6, 9} and
{4, 6, 7, 9, 10}. Members 1 and 2 had filled their chunks in all three open
stripes and idled, while the stripes waited for members 3 to 9 and 11,
whose buffers were full.

::

   TRACE 9158.4 us sent 459 placed 455 ... seals 12 ... host 111 credits 4 rx 3
     replay 0 waiting 1 placer 1 open 3 wbuf 0101111111001
     room 0111111111001 0001001000000 0011011010000

Each member can run ahead of the slowest member of the open stripes by at
most their remaining room, four pages per stripe, which is about 1.1 ms of
device time with all three stripes open and 0.7 ms during a seal-to-swap
(2.67 stripes open on average). The load does not spread evenly inside that
span. The random reads of run 1 put 13 to 39 pages on single members in the
window (member 6 read 312 sectors, member 3 read 106), and each seal sends four P
pages and four Q pages to two members at drain priority. Members with
less work then reach the end of their room and idle, so the devices are busy
78.5% on average and 87.0% at most while the writes fall short. The effect
grows with the device load: with 60 MB/s devices (run 6) the placer waited
0.1% of the window and the run passed with 1.34 credits held on average.

With the host always holding a write ready the sled placed 295.4 MB/s in
a window of 14 seals (run 3) and 285.2 MB/s in one of 40 seals (run 8), and
run 5 with a 2 µs turnaround reached 278.3 MB/s, so the credit loop and the
host turnaround are not the limit. At exactly 300 MB/s offered the windows
of 14 seals gave 276.7 and 280.4 MB/s on two states of the tree (runs 1 and
2) and the window of 40 seals 273.4 MB/s (run 7), where the host fell
behind by up to 2,036 µs. Over 40 seals the reads spread evenly (62 to 83
pages per member), and the placer still waited 86.0% of the window with a
free member 85.2%, so it is the short-term spread inside the room of the
open stripes that matters.

3 Fix
-----

No fix was applied. The shortfall comes from the slack between members,
which is set by the three open stripes and the single page of write buffer
per member. More open stripes would need a fourth accumulator (32 EBRs), and
a second page of write buffer per member 26 EBRs, and neither fits the 208
EBRs with the units still to be built (194 in the memory budget of the
specification). The changes that fit are in the order of member work, in
``rtl/core/write_scheduler.sv`` and ``rtl/member/member_fabric.sv``, which
this run does not own:

* In the member command queue (``member_fabric.sv``, the in-order queue of
  four commands, ``queue_op``), a page write of an open stripe could pass
  queued reads when that member holds the stripe back. This moves read
  latency onto the members that are ahead.
* The placer (``write_scheduler.sv``, job choice stage 3, the drain-first
  priority) fills the fullest open stripe first. Filling the chunk of the
  member that is furthest behind first, where a choice exists, would keep
  the room spread.

Neither of these was tried. A third change, placing host blocks ahead of
parity drains, was tried in a scratch copy of the tree taken just before
run 1 and made things worse. The drains starved, so the accumulators could
not swap, 1.50 stripes were open on average and the writes fell to
245.5 MB/s with completions at 83.4 MB/s. The drain-first order is needed.

4 Review rows
-------------

The run gives the following for the review rows that name it.

=====  ========================================================================
Row    Result
=====  ========================================================================
R8     Not shown at the assumed device speeds, because the writes fall short
       for the reason above. With 60 MB/s devices (run 6) the write path
       carried 300 MB/s of host writes with their parity and summaries and
       the placer never waited, so the 72-bit member buffer port and the
       write bus are not the limit.
R9     Not met at the assumed device speeds. A credit took 53.3 µs to come
       back in run 1 (3.60 credits at 67,550 blocks/s), against 29.6 µs in
       the budget and 54.6 µs allowed, because blocks waited 40.9 µs in the
       receive buffer for the placer. With the turnaround at 2 µs instead of
       10 µs the writes were 278.3 MB/s. With the placer not waiting (run 6)
       a credit came back in 18.3 µs (1.34 credits at 73,240 blocks/s) with
       the turnaround at its assumed maximum, inside the budget.
R10    Holds. The replay payload averaged 3.2 KiB and was full for 0.1% of
       the window and the reads reached 150.1 MB/s, with the peer's ACK
       turnaround at 10 µs.
R24    Holds at full load. No pad was placed in the window of any run, and
       the stripes sealed 409 µs to 878 µs apart in run 1.
=====  ========================================================================

5 Not covered
-------------

The working tree of run 1 already held the relocation mover that was being
added. Only runs 10 and 11 sent RELOCATE, at a low rate, so the 300 MB/s of host and
relocation writes of the requirement was measured with host writes only and
the mix of the two is not covered. Degraded reads, a removed member and the
hot spare were not run. The window of 14 seals is short, so its figures
vary by a few percent between runs, and runs 7 and 8 give the longer
average. The sled runs the shortened member millisecond and the 1,024-block
table of the top-level testbench, and the working set is written in order,
because without relocation random overwrites would use up the free stripes.
Each read is checked against the writes of its block, and the flash
contents, parity and summaries are not checked by this bench.

6 Member order in the placer
----------------------------

The placer took the fullest open stripe with a ready member and, inside it,
the lowest data chunk whose member had an empty write buffer. Which of
several ready members got a block was therefore set by the rotation and not
by how far each member was behind, so the members with few reads took blocks
as soon as their buffers emptied, used up their free pages in all three open
stripes and then idled (section 2).

The change below was tried and is not in the image. It made the write-path
unit bench fail its check that moves reach a relocation-only stripe (2,140
passed, 1 failed), because in its random traffic the one relocation-only
stripe then took no move and the final flush padded it whole, and it was
not run through the relocation cases of the top-level set. The image keeps
the lowest-chunk rule, and the shortfall of section 2 stands.

The tried placer gave a block to the ready member with the most free pages
left across the open stripes, still inside the fullest open stripe with a
ready member, the lower member on a tie. A summary is also placed ahead of
the parity drains, because the chunk 9 member of a stripe is the P member of
the stripe before it, and with drains first a summary could wait for four P
pages while its accumulator stayed out of the open set. The member order adds a
register stage to the job choice, so a job starts after four idle cycles
instead of three. The placer alone (``flow/ooc.sh FOLDER placer``, seed 1)
reached 140.81 MHz against 125 MHz.

Runs 12 to 16 were made with ``python3 tests/rate/run_rate.py --build
FOLDER`` at the default settings. Run 12 is the working tree just before the
change and gave the figures of run 1 to the last digit. Runs 13 to 16 were
made from copies of ``rtl`` and the rate testbench taken from the working
tree, one for each placer, so that they could run side by side. The runs are listed below.

======  =====================================================================
Run     Placer
======  =====================================================================
12      Before the change (lowest chunk in the fullest stripe)
13      Member with the most free pages first, then its fullest stripe
14      Fullest stripe first, then its member with the most free pages
15      As run 14, with summaries ahead of parity drains (the change)
16      As run 15 with a window of 40 seals (``+measure_seals=40``)
======  =====================================================================

They gave the figures below. "Lag" is the longest time the host was behind
its schedule, and "open" the open stripes that take host blocks.

===  ==========  ==========  ==========  ======  =======  ==========  =====  =========  =======
Run  Writes      Completed   Reads       Busy    Credits  Placer      Open   Lag        Verdict
                                                          waiting
===  ==========  ==========  ==========  ======  =======  ==========  =====  =========  =======
12   276.7 MB/s  272.7 MB/s  150.1 MB/s  78.5%   3.60     82.1%       2.67   594 µs     FAIL
13   235.9 MB/s  204.9 MB/s  150.0 MB/s  74.1%   3.93     89.0%       2.57   3,173 µs   FAIL
14   293.8 MB/s  257.2 MB/s  150.1 MB/s  82.6%   3.01     61.7%       2.77   126 µs     FAIL
15   294.8 MB/s  248.1 MB/s  150.4 MB/s  83.1%   2.90     60.1%       2.86   107 µs     FAIL
16   293.8 MB/s  290.6 MB/s  150.0 MB/s  82.6%   3.57     78.9%       2.88   475 µs     FAIL
===  ==========  ==========  ==========  ======  =======  ==========  =====  =========  =======

Run 13 spread the blocks over the three stripes, which then filled side by
side. Its stripes sealed 453 µs to 832 µs apart with fewer open on average,
and the host fell behind by 3.2 ms, so choosing the member before the stripe
was dropped. Keeping the stripe first (run 14) cut the time the placer held a
block that no stripe could take from 82.1% to 61.7% of the window, and the
time a member sat free meanwhile from 80.3% to 57.3%. Placing summaries first
(run 15) raised the open stripes from 2.77 to 2.86 on average, narrowed the
seal spacing from 464-744 µs to 459-641 µs and brought the time with a member
free to 52.9%. No pad was placed in any of these windows, so review row R24
still holds.

The requirement is still not met. Run 15 reads below the 297 MB/s pass line
with the host behind by at most 107 µs, which suggested that its 14-seal
window ended on a short lag. The window of 40 seals (run 16, 2,084 s of wall
time) rules that out: it gave 293.8 MB/s, against 273.4 MB/s in run 7 before
the change, with the host behind by up to 475 µs and the placer waiting 78.9%
of the window (71.1% with a member free). The change therefore closes about
three quarters of the shortfall, and the rest still comes from members that
run out of free pages in the open stripes. The completions of the 14-seal
windows of runs 14 and 15 (257.2 and 248.1 MB/s) are short of the blocks
placed, while run 16 completed 290.6 MB/s, so those two figures are taken as
the spread of a short window and were not analysed further.

The top-level cases that place blocks passed on the changed placer
(``python3 tests/top/run_tests.py --jobs 3 flush_rules idle_five r1``:
flush_empty, boundary, idle_five, r1 and r1_restart, 3 runs passed in
2,245 s with the build).

Other changes that fit the block RAM were not tried in this pass: a page
write of an open stripe passing queued reads in the member command queue
(section 3), and a member order that also counts the parity pages that a
member still has to drain.

The write-path unit bench (``make -f mk/unit_core.mk unit-core``) passes
every check but one on the changed placer (2,140 passed, 1 failed). In its
random traffic the one relocation-only stripe now gets no move before the
final flush pads it whole, so the check that moves went into a
relocation-only stripe fails ("moves went into 0 relocation-only stripes and
12 stripes with host blocks"). On the placer before the change the same bench
put 39 moves into that stripe. Both placers send a move to the fullest open
stripe with a ready member, which an empty relocation-only stripe rarely is,
so the earlier pass depended on the timing of the traffic. The check is kept
and listed as failing. A relocation-only stripe that is padded whole wastes a
free stripe while free stripes are scarce, and sending moves to a
relocation-only stripe first would avoid that. It is not done here.

7 Pages owed in the placer
--------------------------

The write-path unit bench was right to fail, and the placer of section 6 was
wrong against the specification. A relocation-only stripe comes out of the
stripes held back for relocation (commit protocol, free stripes and
reserves) and takes no host block. Every move that the placer sends to
another stripe leaves it to be padded whole by the next flush, which spends
a reserve stripe without moving a block. Moves now go to a relocation-only
stripe first and otherwise to the fullest open stripe as before, and the
check is kept unchanged.

With that rule the bench failed two other checks, both from one request. It
asked for a carrier on accumulator 2, whose first stripe took no block in
the whole random traffic, because an empty open stripe gets none while a
fuller one has a ready member. The request was served only at the start of
the space-low phase, so the random traffic had no carrier and the space-low
phase counted the carrier among its three relocation-only seals (78 moves
found instead of 117). The bench now gives the carrier to whichever
accumulator opens next, unless that one is due to become relocation-only,
and every check is kept.

The placer of section 6 gave a block to the ready member with the most free
data pages in the open stripes. That count sees a member that holds P or Q
of an open stripe as four pages ahead, although it must write those pages at
drain priority right after the seal, and the stripes then wait for it while
it drains. The placer now counts the pages that each member still owes to
the stripes the accumulators hold (data, summary, P and Q, and drain pages
not yet started) and gives the block to the ready member that owes the most.
The rule and its derivation are in the specification (core partition, slot
choice). The member choice was also folded into the second stage of the job
choice, so a job is again taken after three idle cycles. The placer alone
(``flow/ooc.sh FOLDER placer``, seed 1) reached 131.54 MHz against
125 MHz.

The runs below were made with ``python3 tests/rate/run_rate.py --build
FOLDER +trace_us=50`` at the default settings, each from a copy of ``rtl``
and ``tests``. Runs 17 and 18 were copied from the working tree on top of
commit 74493b2, which held an uncommitted change to the commit engine, and
run 19 from commit 74493b2 itself. Each had ``write_scheduler.sv`` replaced
by the placer named.

======  =====================================================================
Run     Placer
======  =====================================================================
17      Run 15 with moves sent to a relocation-only stripe first
18      Pages owed, member choice in its own register stage (four idle
        cycles)
19      Pages owed, member choice folded into stage 2 (three idle cycles),
        the placer of this change
======  =====================================================================

They gave the figures below against runs 12 and 15. Run 17 took 1,144 s of
wall time, run 18 1,203 s and run 19 1,824 s, on a machine with a load
average of about 30.

===  ==========  ==========  ==========  ======  =======  ==========  =====  =========  =======
Run  Writes      Completed   Reads       Busy    Credits  Placer      Open   Lag        Verdict
                                                          waiting
===  ==========  ==========  ==========  ======  =======  ==========  =====  =========  =======
12   276.7 MB/s  272.7 MB/s  150.1 MB/s  78.5%   3.60     82.1%       2.67   594 µs     FAIL
15   294.8 MB/s  248.1 MB/s  150.4 MB/s  83.1%   2.90     60.1%       2.86   107 µs     FAIL
17   294.8 MB/s  248.1 MB/s  150.4 MB/s  83.1%   2.90     60.1%       2.86   107 µs     FAIL
18   299.6 MB/s  252.8 MB/s  149.8 MB/s  83.6%   1.65     20.1%       2.90   0 µs       PASS
19   299.4 MB/s  240.0 MB/s  150.0 MB/s  83.5%   1.62     18.9%       2.88   0 µs       PASS
===  ==========  ==========  ==========  ======  =======  ==========  =====  =========  =======

Run 17 gave the figures of run 15 to the last digit, because it sends no
RELOCATE. Counting pages owed (runs 18 and 19) took the writes to the
offered rate. The host was never behind its schedule in the window, the
write credits held fell from 2.90 to 1.62 on average, and the placer held a
block that no stripe could take for 18.9% of the window, 11.7% with a member
free, against 60.1% and 52.9% in run 15. The writes of run 19 read 0.2%
below 300 MB/s and the reads 0.01% below 150 MB/s, inside the counting
resolution of the bench, while the host sent 299.97 MB/s against 300 MB/s
offered.

The trace of run 19 shows why the placer still waits. In most lines every
array member has room in some open stripe, and the placer holds a block
only while every write buffer is full.

::

   TRACE 8408.4 us sent 422 placed 420 ... seals 12 ... credits 3 rx 1
     replay 1 waiting 0 placer 1 open 3 wbuf 0111111111111
     room 0111111111001 0011111111100 0001111111000

Over the 156 trace lines of the window each array member had an empty write
buffer and no room in 1% to 11% of the lines, against 5% to 25% in the 151
lines of run 17. The members that read most now set
the pace: members 6 and 10 read 32 and 34 pages in the window, against 12
for member 2, and their buses were held 95.6% of the window (device
occupied 94.9%, busy 87.7%). That device time is the next limit. At 300 MB/s
the busiest members keep about 5% of their time, and a longer burst of
reads on one member would hold the stripes back again.

The completions of run 19 (240.0 MB/s over 11 WR_DONE) are short of the
blocks placed. Its 14 seals took 7,783 µs, so the sealed blocks came to
287.3 MB/s while 299.4 MB/s were placed, and 23 more blocks sat in the
open stripes at the end of the window than at its start. A stripe seals
only when its slowest member has written its chunk, and the members ahead
fill the next stripes meanwhile, so over a short window the open stripes can
run ahead of the seals by up to their 117 slots.

No pad was placed in the windows of runs 17 to 19, and the seals of run 19
came 423 µs to 806 µs apart, so review row R24 still holds.

Not covered: the runs were made with host writes only, so the move rule was
run only in the write-path unit bench, and the mix of host and relocation
writes at 300 MB/s is not measured. Run 19 was built without the
membership-record job of the placer and the membership unit, which were
added to the working tree at the same time, so the rate of the tree with
both is not measured.

8 Run of the image with the membership unit
-------------------------------------------

Run 20 was made with ``make rate`` from commit b166702, which holds the
placer of run 19 together with the membership unit and the smaller read
path. It took 860 s of wall time, and 959 s with the build, beside four
nextpnr runs and a top-level run.

===  ==========  ==========  ==========  ======  =======  ==========  =====  =========  =======
Run  Writes      Completed   Reads       Busy    Credits  Placer      Open   Lag        Verdict
                                                          waiting
===  ==========  ==========  ==========  ======  =======  ==========  =====  =========  =======
19   299.4 MB/s  240.0 MB/s  150.0 MB/s  83.5%   1.62     18.9%       2.88   0 µs       PASS
20   300.0 MB/s  241.2 MB/s  149.7 MB/s  83.8%   1.69     21.0%       2.90   0 µs       PASS
===  ==========  ==========  ==========  ======  =======  ==========  =====  =========  =======

The report of run 20 gives the lines below.

::

   Writes into stripes              300.0 MB/s  300.0 MB/s
   Reads returned                   149.7 MB/s  150.0 MB/s
   Member bus held (mean, max)     90.8%  95.5%
   Device busy (mean, max)         83.8%  87.9%  84% busy
   Device occupied (mean, max)     90.2%  94.9%  88.8% occupancy
   Placer waiting for a member     21.0%        (15.3% with a member free)
   Seal spacing (min, max)          423    806  us
   Window                            7824 us, 14 seals

The membership unit writes no record while every member is good, so it
costs the run nothing. The completions are short of the writes as in run 19,
because the open stripes run ahead of the seals over a window of 14 seals.
Run 20 sent no RELOCATE, so the mix of host and relocation writes at
300 MB/s is still not measured, and the device occupancy of the busiest
member (94.9%) is above the 88.8% of the plan.

9 Runs of main with relocation in the mix
-----------------------------------------

Run 21 was made with ``make rate RATE_ARGS=+trace_us=50`` from commit
e3c7989, which adds the page-3 hold of review row M2 (P and Q page 3 wait
for the summary) to the image of run 20. The build and the first 11 minutes
of the run were held to two cores, and the run took 1,149 s of wall time,
1,348 s with the build, on a machine with a load average of about 25. It
gave the figures of run 20 within the resolution of a window of 14 seals,
so the hold costs the write path nothing that this run can see.

===  ==========  ==========  ==========  ======  =======  ==========  =====  =========  =======
Run  Writes      Completed   Reads       Busy    Credits  Placer      Open   Lag        Verdict
                                                          waiting
===  ==========  ==========  ==========  ======  =======  ==========  =====  =========  =======
20   300.0 MB/s  241.2 MB/s  149.7 MB/s  83.8%   1.69     21.0%       2.90   0 µs       PASS
21   299.9 MB/s  264.4 MB/s  150.2 MB/s  84.1%   1.69     21.9%       2.85   0 µs       PASS
===  ==========  ==========  ==========  ======  =======  ==========  =====  =========  =======

The busiest member of run 21 was busy 88.9% and occupied 95.7% of the
window, against 87.9% and 94.9% in run 20.

The requirement asks for 300 MB/s of host and relocation writes with
150 MB/s of reads, and counts the relocation reads in those 150 MB/s.
Neither the requirement nor the plan gives the share of relocation. Every
moved block is read once, so a relocation rate of R MB/s leaves
300 − R MB/s for host writes and 150 − R MB/s for host reads, and R can be
at most 150 MB/s. The main mix is that limit, 150 MB/s of host writes and
150 MB/s of relocation with no host reads, which is also the run that the
review table plans for row R45. A second mix at 30 MB/s of relocation (10%)
tests a share near what the mover moved in the first.

For these runs the testbench was extended. With ``+relocate_mbps`` the host
names victims at a paced rate of live blocks, and the window reports host and
relocation MB/s placed and retired, the mover's reads and their latency, the
victims named and the staging buffers in use, beside the bus, device, credit
and buffer figures of the earlier runs (``tests/rate/README.rst``). The read
check now compares the host reads and the mover's reads together with
150 MB/s, and is unchanged when no RELOCATE is sent. Runs 22 and 24 were
built from commit e3c7989 with that testbench before ``+flush_time_us`` was
added to it. Runs 23, 25 and 26 were built from a copy of the same tree with
the final testbench and the change to the mover of section 11, which is not
in the image.

======  =====================================================================
Run     Settings
======  =====================================================================
21      ``make rate RATE_ARGS=+trace_us=50``, commit e3c7989
22      150 MB/s host writes, 150 MB/s relocation, no host reads,
        warm-up 8 seals, window 36 seals (``make -f mk/rate.mk rate-mix``)
23      As run 22 with the mover of section 11
24      270 MB/s host writes, 30 MB/s relocation, 120 MB/s host reads,
        working set 1,024 blocks, warm-up 8 seals, window 36 seals
25      As run 23 with the flush timer at 5,000 µs (``+flush_time_us=5000``)
26      As run 24 with the mover of section 11
======  =====================================================================

Runs 22 to 26 were made with ``python3 tests/rate/run_rate.py --no-build
--build FOLDER --wall-limit 7200`` and the plusargs of their settings, with
``+timeout_us=90000 +trace_us=50``. Run 22 has the settings of the target
``make -f mk/rate.mk rate-mix``, which was written after it. Each took
1,653 s to 2,155 s of wall time, two side by side, and run 23 375 s more for
its build on one core. They gave the figures below.
"Into stripes" is host and relocation blocks placed, the figure that the
check compares with 300 MB/s, and "reads" is the host reads and the mover's
reads together.

===  ==========  ==========  ==========  ==========  ==========  ==========  ======  =======  =======
Run  Host        Relocation  Pads        Into        Reads       Mover       Busy    Fetch    Verdict
     placed      placed                  stripes                 reads               latency
===  ==========  ==========  ==========  ==========  ==========  ==========  ======  =======  =======
22   158.1 MB/s  28.6 MB/s   101.4 MB/s  186.7 MB/s  38.1 MB/s   38.1 MB/s   70.0%   162 µs   FAIL
23   150.0 MB/s  38.5 MB/s   119.1 MB/s  188.5 MB/s  53.7 MB/s   53.7 MB/s   75.4%   108 µs   FAIL
24   264.7 MB/s  23.7 MB/s   0           288.4 MB/s  147.6 MB/s  27.4 MB/s   80.8%   259 µs   FAIL
25   150.1 MB/s  67.6 MB/s   0           217.6 MB/s  77.5 MB/s   77.5 MB/s   57.7%   94 µs    FAIL
26   263.8 MB/s  31.0 MB/s   0           294.9 MB/s  152.0 MB/s  31.8 MB/s   82.7%   147 µs   FAIL
===  ==========  ==========  ==========  ==========  ==========  ==========  ======  =======  =======

The other figures of runs 22 and 24 are listed below.

==================================  ==============  ==============
Figure                              Run 22          Run 24
==================================  ==============  ==============
Host writes offered                 150 MB/s        270 MB/s
Relocation offered, named           150, 70.7 MB/s  30, 31.3 MB/s
Relocation retired                  23.9 MB/s       20.9 MB/s
Host writes completed (WR_DONE)     142.0 MB/s      257.2 MB/s
Host reads returned                 none            120.2 MB/s
Victims named, mean                 3.95 of 4       1.03 of 4
Staging buffers fetching, mean      1.47 of 2       1.72 of 2
Device busy, mean and maximum       70.0%, 75.1%    80.8%, 84.0%
Device occupied, mean and maximum   74.4%, 80.2%    87.1%, 90.7%
Write credits held, mean            2.64 of 4       3.13 of 4
All four write credits held         55.6% of time   61.8% of time
Placer waiting (a member free)      56.4% (47.2%)   64.8% (56.6%)
Seal spacing, shortest and longest  23, 1,367 µs    387, 728 µs
Host lag behind schedule, maximum   1,466 µs        387 µs
Window                              19,223 µs       20,179 µs
==================================  ==============  ==============

Run 22 placed 158.1 MB/s of host blocks against 150 MB/s offered, because
the host had fallen behind before the window opened and sent back to back
inside it. The victims named in runs 22 and 23 held 70.7 and 95.4 MB/s of
live blocks, but with four victims queued each one waited several
milliseconds, and the host rewrote many of their blocks meanwhile (its
working set of 390 blocks takes 10.6 ms at 150 MB/s). Those fetches ended
stale without a member read. Of the pages read, those rewritten before
their placement were dropped by the move rule, so the mover read 36.2 MB/s
of pages in run 22 and placed 28.6 MB/s of moves.

10 Cause of the shortfall with relocation
-----------------------------------------

Runs 22 to 25 fall short because the mover moves far less than is
offered. It has two staging buffers and issues a page fetch only into a
free one, and both were mostly waiting for their pages
(``mover_fetching_mean`` 1.47 to 1.72 of 2), so its rate is at most two
pages per fetch latency. The latency is that of a member read
queued behind the member's page writes, 162 µs in run 22 and 259 µs at the
full write load of run 24, which caps the mover near 50 MB/s and 32 MB/s.
Slots are also visited in order, so the two fetches in flight mostly go to
the four pages of one chunk on one member and wait for each other. The mover
read 38.1 MB/s in run 22 and 27.4 MB/s in run 24, below even the 30 MB/s
share. Review row R45 predicted this limit (about 20 MB/s at full write
load), and the row is still open.

At 150 MB/s of host writes a second effect sets in. A stripe seals after
39 blocks, so the seals of 150 MB/s alone come 1,065 µs apart, longer than
the 1,000 µs default of the flush timer, which restarts at every seal.
Whenever the moves did not fill the gap, the timer padded every open stripe
that held blocks. Pads took 101.4 MB/s of the write bus and the members in
run 22, and were being placed in 36% of the 50 µs trace intervals. A padded
stripe takes no host block, so all four write credits were held 55.6% of the
window and the host fell behind by up to 1,466 µs. The trace below shows
one such stretch, with every open stripe padding (``host 000``), the host
stopped with four credits and four slots, the mover waiting on two member
reads and 193 blocks owed to the offered relocation rate.

::

   TRACE 12638.4 us sent 348 placed 344 pads 340 completed 225 ... seals 17
     free 50 ... host 000 credits 4 rx 4 replay 0 waiting 1 placer 1 open 0
     ... moves 70/70 victims 4 owed 193.4 mover 6 queue 3 fetching 2 staged 0

Run 24 placed no pad, because 300 MB/s into stripes seals every 530 µs.
There the host writes were also short, 264.7 MB/s of 270 MB/s, and the
placer waited for a member 64.8% of the window against 21.9% in run 21,
56.6% with a member free. The working set of run 24 is larger than that of
run 21, so the two are not a like-for-like pair. Four page reads in a row
on one member were suspected of putting that member behind the others (the
member slack of section 2), but run 26, which spreads the reads, waited
more (75.8%), so the cause of the host shortfall at this mix was not found
and was not traced further. With the mover short of its 30 MB/s the reads
of run 24 were short as well, and the run failed on both checks.

11 Mover fetch order
--------------------

The change below was tried and is not in the image. With it the top-level
case move_order no longer reached its order of a host write and a move in
another stripe within four rounds, and the specification's end of the
victim sequence was left after slot 38 (design review, row T4). The mover visits the slots
of a victim chunk by chunk (0, 4, ..., 36, then 1, 5, ..., 37, then 2, ...,
38, then 3, ..., 35) instead of in order, so two fetches in a row go to two
members. Nothing else changes. The mover unit bench (``make -f
mk/unit_mover.mk unit-mover``) passed with it, 30 passed and 0 failed, and
the top-level cases and the write-path unit bench were not run on it.

The change gave the figures below against the runs of the image.

===  ==========  ==========  ==========  ==========  =======  ==========  =======
Run  Mover       Relocation  Into        Reads       Fetch    Placer      Verdict
     reads       placed      stripes                 latency  waiting
===  ==========  ==========  ==========  ==========  =======  ==========  =======
22   38.1 MB/s   28.6 MB/s   186.7 MB/s  38.1 MB/s   162 µs   56.4%       FAIL
23   53.7 MB/s   38.5 MB/s   188.5 MB/s  53.7 MB/s   108 µs   59.8%       FAIL
25   77.5 MB/s   67.6 MB/s   217.6 MB/s  77.5 MB/s   94 µs    0.0%        FAIL
24   27.4 MB/s   23.7 MB/s   288.4 MB/s  147.6 MB/s  259 µs   64.8%       FAIL
26   31.8 MB/s   31.0 MB/s   294.9 MB/s  152.0 MB/s  147 µs   75.8%       FAIL
===  ==========  ==========  ==========  ==========  =======  ==========  =======

With the chunk-by-chunk order the two fetches in flight go to two members,
and at the mix of run 22 the fetch latency fell from 162 µs to 108 µs, so
the mover read 41% more and placed 35% more (run 23). The writes into stripes
hardly moved, because the flush timer padded as before (119.1 MB/s of pads).
With the timer also set to 5,000 µs (run 25), no pad was placed, the host
kept its schedule with 0.65 credits held on average, and the mover placed
67.6 MB/s. Its buffers were fetching 1.73 of 2 on average at a latency of
94 µs while the members were busy 57.7%, so the two staging pages alone set
its rate. Moving 150 MB/s at that latency needs about four pages in flight
(150 MB/s × 94 µs / 4 KiB = 3.4), and more at full write load. That is more
staging memory for the mover and a wider buffer number at the placer
interface, which is not a small change and was not tried. The flush time of
run 25 shows only what the pads cost, and whether the default of 1,000 µs
should change is not decided by these runs.

At the mix of run 24 the change brought the mover to the offered rate
(run 26). It read 31.8 MB/s at a fetch latency of 147 µs against 259 µs,
placed 31.0 MB/s of moves and retired 28.3 MB/s, and the reads reached
152.0 MB/s and passed. The host writes stayed short at 263.8 MB/s, with all
four credits held 77.0% of the window and the placer waiting 75.8%, so the
writes into stripes reached 294.9 MB/s, 1.7% below 300 MB/s, and the run
failed on that check.

12 Not covered
--------------

Runs 22, 23 and 25 send no host reads, so the data that the mover moved was
never read back. Runs 24 and 26 read random completed blocks, moved ones included,
and every read returned a write of its block that was not older than the
newest completed one. The flash contents, parity and summaries are not
checked by this testbench. The victims are chosen by the testbench's own
rule (most live blocks, paced), and its working sets are written in order,
so every block is rewritten within 10.6 to 15.5 ms and many named blocks go
stale before the mover reaches them. A host that moves cold data would give
the mover more pages per victim. Space-low mode was not reached (at least
26 free stripes), and degraded reads, a removed member and the hot spare
were not run. Runs 21, 22 and 24 are the image of commit e3c7989, and runs
23, 25 and 26 are that image with a change that is not in it. Each mix was
run once, in a window of 36 seals.
