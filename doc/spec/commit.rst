.. ============================================================================
.. commit.rst : placement, seal, commit, acknowledgement and start-up
.. ============================================================================

Commit protocol
===============

Stripe states
-------------

A stripe is free, open, sealed, committed or retired. Each of the three
accumulators owns at most one open stripe. A sealed stripe has a sequence
number and waits for its members. A committed stripe has every page durable
on every present member. A retired stripe has applied its table updates.
Retirement is strictly in sequence order. During start-up a stripe whose
summary lies above H is stale until it is resealed.

The commit engine serializes every placement, seal, retirement step, read
lookup and free decision through one pipeline, so the block index, the table
and the seal see one order.

Block index
-----------

The block index holds every live entry of the open stripes and of the sealed
stripes that have not retired: at most 3 × 39 open entries plus 39 for each
sealed stripe in flight. An entry holds the logical block, the stripe, the
slot, the kind and the live flag. Lookups are by logical block.

Placement
---------

A host write of block x is placed in an open stripe that accepts host blocks.
Before it is placed, every live entry of x in the open stripes is killed,
whatever its kind. The new entry is live. Because a stripe that is open can
still hold x at a lower slot, a block placed twice in one stripe keeps only its
later placement live.

A relocation of x from location (v, slot) is dropped at placement unless the
table entry of x still equals (v, slot) and the block index holds no live
entry of x in any open or sealed, unretired stripe. A dropped move costs no
slot.

Entries die only while their stripe is open, so the live flags are final at
seal. At retirement the compare-and-write of every live relocation entry must
find its source, and a mismatch is an internal error (status bit and event,
the entry is not written).

A pending move holds its source stripe from the moment the mover reads the
victim page until the move is placed or dropped, in the same way as a read in
flight. Without the hold the victim can empty, be freed and be reopened while
the copy waits, and a new write of x to the same slot then makes the table
match the stale source again.

Write tags and acknowledgement
------------------------------

Every host write carries a 32-bit write tag from the host, increasing by one
per write modulo 2^32. Completion is cumulative: the image reports the highest
tag T such that every write with a tag up to T is complete. Tags are compared
in serial-number arithmetic, and at most 2^16 writes may be outstanding, so
wrap is safe.

Each stripe keeps the oldest tag it must complete, which starts as the tag of
its first host block. When a host write placed in stripe B kills an entry in
open stripe A, B takes the oldest tag of A as well if it is older than its
own. A killed write is therefore completed no earlier than the write that
replaced it, and the chain is followed through any number of kills because a
stripe passes on its whole oldest tag.

The acknowledged horizon A is the highest horizon recorded in the summary of
a committed stripe. A stripe with sequence number up to A is acknowledged. The
completed tag reported to the host is one less than the oldest tag over all
placed and unacknowledged stripes and over the writes accepted but not yet
placed. With nothing outstanding it is the last tag received.

Seal
----

A stripe seals when its 39th block slot is filled (by blocks, pads or both).
In one step, with retirement held off, it takes the next sequence number,
takes the commit horizon as its recorded horizon and freezes its live flags.
The summary writer then builds the summary from the frozen entries and places
it in slot 39, and the accumulator swaps its buffers and drains P and Q to
their members. The seal-to-swap time is given in the derived sizes.

The commit horizon is the highest retired sequence number, except during
start-up (below).

Commit and retirement
---------------------

A stripe commits when every member of the durable membership set reports
every page that the stripe sent it as durable, with the device cache off, and
every member of that set is in the stripe's mask and has not left the array.
A member that leaves therefore holds every sealed stripe until a generation
without it is durable (Member failure).
The head sealed stripe (lowest
sequence number) retires when it has committed. For each live entry in slot
order its table entry is replaced by a compare-and-write through the SDRAM
arbiter. The valid count of the stripe that held the old entry drops by one,
and the retiring stripe's count is its number of live entries. Then the
stripe's record (sequence number, mask, count) is written, the commit horizon
becomes its sequence number and, if its recorded horizon is higher than A, A
is raised.

Flush and carrier
-----------------

The flush timer runs while any placed host or relocation block is
unacknowledged, including blocks in open stripes. Carriers and pads do not
count. When the timer expires (1 ms by default) or the host sends a flush:

1. Every open stripe holding blocks is padded to 39 slots and sealed.
2. When no sealed stripe is waiting to retire (the commit horizon has reached
   the highest sealed sequence number), no open stripe is full and waiting to
   seal, and some non-carrier stripe is still unacknowledged, one carrier is
   sealed in a free stripe. A carrier is an empty stripe whose summary records
   the horizon. If nothing is left unacknowledged by then, the flush ends
   without a carrier.

After the carrier commits, every earlier stripe is acknowledged, nothing
counts for the timer and the image goes quiet. A flush from the host completes
when the completed tag covers every write received before the flush.

Writes received before step 1 but placed after it are padded as well. They
are placed as usual, and the last of them pads every open stripe that took
one of them, so a sled low on space spends one stripe on them rather than one
for each write.

A placed move restarts the timer while no stripe in flight holds a host
block. In space-low mode the moves fill relocation-only stripes at the
mover's pace, and a pad there would cost more stripes than the victims
free, so such a stripe is padded only when the mover has placed nothing for
a whole flush period. A stripe that holds a host block keeps the timer
running, so a host write is never held back by moves.

The timer does not run while a stripe padded in step 1 still holds blocks
and is filling, because its seal is due. A timer that expired in that time
would pad every stripe opened since, after one or two blocks each, and the
new pads would share the members with the old ones. The timer starts again
from zero when the last padded data stripe seals.

The shortest flush is set by the page write time of the members (t_page, 91 µs
for a 4 KiB page at the assumed 45 MB/s, 51.2 µs at the testbench's 80 MB/s).
A member takes its next page into the write buffer about 7/8 t_page after the
previous one, when wbuf_empty rises, so a stripe seals as soon as its last
slot is placed. Its P and Q pages 0 to 3 are then written in a row, and the
stripe commits about 4 t_page after its seal. The carrier is sealed only
after that commit. Its four data pages go into every member's buffer within
about 2.6 t_page, and its P and Q take 4 t_page more, so the carrier alone
commits about 6.6 t_page after it is granted. A flush that pads a stripe
therefore completes no sooner than about 10.6 t_page after its request (0.97
ms, or 543 µs in the testbench), without the timer's own wait, any
membership generation and the time the write bus and members spend on other
work. A flush that finds only retired stripes needs the carrier alone, about
6.6 t_page.

Free stripes and reserves
-------------------------

A stripe returns to the free ring when all of the following hold:

* its valid count is zero;
* its own sequence number is acknowledged (up to A);
* the stripe whose retirement took its count to zero is acknowledged;
* no read in flight and no pending move holds a location in it.

The second condition keeps a carrier, and any stripe that holds the highest
recorded horizon, out of the free ring until a later durable summary records
a higher horizon. A stripe whose other conditions hold but that a read or a
pending move still holds does not hold back the stripes emptied after it.
A move held in the placer waits for an open stripe before it can be
dropped, and with space low the open stripe can depend on those stripes. A free stripe is allocated from the head of the ring when an
accumulator needs an open stripe.

Stripes are held back in two reserves, counted over the free stripes and the
carriers whose own sequence number is not yet acknowledged. The newest carrier
keeps its stripe until the next carrier commits, so two reserve stripes are
kept for carriers: the newest carrier, or a free stripe in its place, and a
free stripe for the next one. Three more are kept for relocation. An open
stripe is allocated only while at least two reserve stripes remain after the
allocation. A carrier may take the last free stripe.

An open stripe can be allocated before its first block arrives, and its mode
(host or relocation-only) is decided when its first block is placed. It
accepts host blocks only while at least five stripes remain besides it,
counted over the reserve and the other open stripes that hold no block yet.
Otherwise it accepts relocation blocks only. An open stripe without blocks
can still take moves or become a carrier, so it serves either reserve.
Without these stripes in the count, an idle accumulator would take every
stripe that a move frees, and host writes would never resume.

While no open stripe accepts host blocks, host writes wait in the receive
buffer, credits are not returned, and the space-low status bit and event are
raised. In that mode moves fill the open stripe with the most placed blocks
first, so emptying a victim never costs more stripes than it frees. Host
writes are placed again as soon as an open stripe without blocks passes the
test above.

Reads
-----

A read of block x takes the committed table entry. An unmapped entry returns
zeros. A mapped entry is read from the member that holds its slot. The lookup
and the registration of the read in flight against the stripe are one step of
the commit engine, and the registration is released when the page has left the
member read buffer. A read that overlaps a write of the same block returns the
old or the new data.

Start-up
--------

Start-up runs before the host may write:

1. Read both record copies of every array member and name the array by the
   rule of the membership record in the data layout, which also gives when
   the array is formed and when a generation must be written before any
   stripe commits. The named set's stripe count is used. Members outside the
   set, and members of the set that are not present or not trusted, are
   absent. A record read that fails starts this step again (membership
   unit in the commit engine).
2. Read the summary of every stripe (solving it from survivors when its member
   is absent). Keep summaries whose CRC, magic and stripe index match and
   whose sequence number is not zero.
3. H is the highest recorded horizon and M the highest sequence number among
   the kept summaries.
4. Apply every stripe with sequence number up to H. A table entry is replaced
   only by a live entry from a stripe with a higher sequence number. Stripe
   records get the sequence number and mask.
5. Stripes whose summary has a sequence number above H are stale.
6. Rebuild the valid counts from the finished table, and the free ring from
   the stripes with a count of zero that are not stale.
7. New sequence numbers start at M + 1. A and the commit horizon are set to H.
8. If fewer than two kept summaries record H, seal and commit a start-up
   carrier in a free stripe. Its summary records H.
9. Reseal the stale stripes in place, one at a time, each as an empty stripe
   with a new sequence number, and commit each before the next is sealed.
   Every summary written in steps 8 and 9 records H.
10. Seal and commit a carrier that records the commit horizon, now the highest
    sequence number written, in place over the start-up carrier of step 8, or
    over the last resealed stripe when step 8 was skipped. Host writes are
    accepted from here.

The summary that records H always has a sequence number above H, so it is
stale and step 9 reseals it. Step 8 makes sure that a second durable summary
records H before that one is overwritten, and step 9 records H, not its own
predecessors, so that a power cut during resealing can never make a stale
stripe look committed. Reseals go one at a time so that a power cut tears at
most one copy of H. Step 10 overwrites a summary whose H the reseals already
hold, so start-up needs at most one free stripe. A start that is cut after
step 8 leaves two summaries recording H, so the next start skips step 8, and
repeated cuts during start-up never use up free stripes. A power cut anywhere
in steps 8 to 10 leaves H unchanged and the next start repeats them.

A stripe that is freed and allocated again keeps the summary of its earlier
use in slot 39 until the new use writes its own. A power cut in between
leaves that summary over data pages of the new use, and its P and Q no
longer hold for it. Start-up keeps such a summary, which is harmless. The
stripe was freed only once its own sequence number and the retirement that
emptied it were acknowledged, so the summary lies at or below H and records
a horizon below H. Every block that it names live was replaced at a later
retirement, and the newest stripe in that chain still holds its own summary
at or below H, so the old entry never wins in step 4. The summary therefore
changes no table entry, neither M nor the copies of H, and its stripe gets a
count of zero and returns to the free ring. No read reaches the stripe, and
a move from it finds the table changed and is dropped, because the table
maps nothing into it. When the member of slot 39 is absent, the solved page
is either the old summary or fails its check, because P and Q page 3 of the
new use wait for its summary, and the stripe is free in both cases. The new
use never committed, since its summary is not durable, so none of its
writes was acknowledged and its sequence number can be issued again.

The parity rule of verification (every committed stripe's P and Q hold)
applies to a stripe whose current use has committed. A kept summary whose
stripe has been allocated again since that summary's seal is left out of
the checks, unless the rebuilt table maps a block through it, it lies above
H or it records H.

Requests from the host meet start-up as follows. Every stripe written during
start-up holds only pads, so no host block can enter one before step 10 has
committed.

=================  ==========================================================
Request            During start-up
=================  ==========================================================
WRITE              Before RESUME, handed back at once without completion (write
                   hold). After RESUME, taken into the dispatcher's write
                   queue in order and placed after step 10. Its credit returns
                   when its transfer starts.
READ               Held at the table lookup and answered after step 10 from
                   the rebuilt table.
FLUSH              Before RESUME, answered at once with status 0x02. After
                   RESUME, answered when the completed tag covers every write
                   taken before it, which is after step 10 when a write
                   waits, and at once when none was taken since RESUME.
RELOCATE           Answered at once with status 0x06, nothing done.
Register access    Answered at once.
=================  ==========================================================

Reads, flushes, relocations and register accesses pass writes that wait in
the dispatcher's write queue (core partition, command dispatcher), so no
request waits behind a write.

Power fail and lost link clock
------------------------------

The power-fail input stops sealing, retirement and acknowledgement at once and
latches until reset. Work in flight on the members completes or is cut by the
power loss. A lost link clock resets only the link receive path. The core keeps
committing what it holds, and the link retrains and replays without touching
the core.

Verification
------------

These rules are checked by the commit pipeline model. Its sizes, properties,
results and limits are given in the Commit pipeline model section.
