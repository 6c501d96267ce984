.. ============================================================================
.. commit_engine.rst : commit engine and stripe allocator design
.. ============================================================================

Commit engine
=============

The commit engine (``commit_engine``) keeps the order of the commit protocol.
Every placement, seal, retirement step, read lookup and free decision passes
through it, so the block index, the mapping table and the seal see one
sequence. It runs on clk_core and owns all four table-arbiter ports. Its
allocator (``stripe_allocator``) keeps the free ring in SDRAM and supplies
open stripes.

Structure
---------

The engine is built from the modules below.

=======================  =============================================================
Module                   Contents
=======================  =============================================================
commit_engine            Main sequence, stripes in flight, horizons, completion tags,
                         flush timer, carriers, read registrations, free decisions
commit_block_index       Hashed index of live entries by logical block
commit_free_queue        Emptied stripes waiting for acknowledgement
commit_rebuild           Start-up rebuild of the table from the summaries, through
                         table-arbiter port 3 and the read path's fetch port
commit_ram               Simple dual-port block RAM with a registered read
stripe_allocator         Free ring, prefetch, reserves, freed-stripe records
=======================  =============================================================

The storage is listed below.

==========================  ==============  =====  ==================================
Store                       Size            EBRs   Use
==========================  ==============  =====  ==================================
Summary entries             1024 × 32       2      Summary port, one read per cycle
Retirement entries          1024 × 32       2      Copy of the above for retirement
Relocation sources          1024 × 32       2      Source of every relocation entry
Block index                 1024 × 41       3      Live entries by logical block
Free queue                  1024 × 36       2      Stripe and acknowledgement key
Rebuild entry store         512 × 64        2      Entries of the summaries of the
                                                   second pass, 32 words per fetch
Handle fields               16 × 163        LUT    Stripe, sequence number, horizon,
                                                   mask, kind, oldest tag
==========================  ==============  =====  ==================================

The entry stores are addressed by {handle, slot}, so each handle owns 64 words
of which slots 0 to 38 are used. Both entry copies take every write. The
summary copy serves the summary port without a handshake and the other copy
serves retirement, so neither waits for the other.

Stripes in flight
-----------------

A stripe in flight is named by its handle (0 to 15). A handle is taken when
an open stripe is granted, and it is given back when the stripe's sequence
number is acknowledged (up to A), because a retired stripe still holds the
oldest write tag it must complete. Open, sealed and retired stripes share the
16 handles. An ordinary open stripe is granted only while two handles are
free, so the last handle always remains for a carrier, which is what brings
the acknowledged horizon forward and gives handles back.

Every bound derived from the stripes in flight (the block index below, the
free queue and the start-up stale list) is taken at the limit of 16 sealed
stripes, which is derived in the derived sizes (stripes in flight).

Every choice that the main sequence makes while idle (grant, carrier mark,
retirement step, release) is taken from registers computed in the cycle
before, and only after a cycle in which the sequence stayed idle and changed
nothing. Changes from outside the sequence (durable reports, swaps, releases)
can only make a choice possible later, never make a registered choice wrong.

Each handle has the fields below.

==================  ======  ==================================================
Field               Bits    Meaning
==================  ======  ==================================================
state               2       Free, open, sealed or retired
stripe              20      Stripe index
sequence            48      Given at seal
horizon             48      Commit horizon recorded at seal
mask                13      Summary mask (open mask within member_in_array)
kind                2       stripe_kind_t
oldest tag          32      Oldest write tag to complete, with a valid flag
blocks              1       The stripe holds a host or relocation block
swapped             1       stripe_retired was seen
complete            12      Member m has reported the last page of its chunk
                            durable
==================  ======  ==================================================

The host or relocation-only mode is kept for each accumulator, because it
matters only while the stripe is open. It is frozen at the first block.

Sealed and retired handles sit in a 16-entry ring in seal order with three
pointers (seal, retire, release), so the head sealed stripe and the oldest
retired one are found without a search.

Block index
-----------

The block index keeps one record for every logical block with a live entry
in an open or sealed, unretired stripe. It is an open-addressed table of
1024 buckets with linear probing. The home bucket is the XOR of the block
number's bits 9:0, 19:10 and 24:20 (the last repeated in both halves). A
record holds the fields below.

==================  ======  ==================================================
Field               Bits    Meaning
==================  ======  ==================================================
valid               1       Bucket in use
block               25      Logical block
count               4       Live entries of the block over all handles
handle, slot        4, 6    The newest live entry
relocation          1       The newest entry is a relocation
==================  ======  ==================================================

Only the newest live entry needs a location. At most one live entry of a
block can be in an open stripe, because a host write kills the others, and
older live entries sit in stripes that seal earlier and therefore retire
earlier. The count is at most 15 because a block has at most one live entry
per handle and one handle stays free for a carrier.

The records never exceed 16 × 39 = 624, so the table is at most 61% full and
a probe always ends. A removal closes its gap by backward shift: the buckets
after the gap are read up to the next empty one, and a record moves into the
gap when the gap lies on its probe path. No tombstones are left, so a lookup
ends at the first empty bucket. The RAM output is registered before the
compare, so a probe takes three cycles.

Placement
---------

The placer proposes one placement at a time. The engine takes it when its
main sequence is idle, placements are accepted (start-up format done, no
power fail, no fault), the block index is ready and no stripe is granted in
the same cycle, and answers with result_valid. A grant goes first because it
is decided a cycle ahead from registers, and the placement is taken in a
later cycle. The take reaches the placer one cycle later through the
place_taken register, because place_ready follows the grant through the
allocator and would otherwise run on into the placer's step and member
claims in the same cycle. The steps are listed below.

=============  =============================================================
Kind           Steps
=============  =============================================================
Host           Index lookup. When the newest entry of the block is in an open
               stripe, its entry is rewritten with the live flag clear and its
               stripe's oldest tag is passed on if older. The record is written
               with the new location and a count raised by one, less the
               killed entry. The new entry is written live.
Relocation     Table read through port 0. The move is dropped unless the
               table equals place_source. Index lookup. The move is dropped
               when the block has a record. Otherwise a record with count one
               is written, the entry is written live and place_source is kept
               for retirement.
Pad, empty     The entry is written as a pad, never live.
=============  =============================================================

A dropped relocation, and any placement refused after power fail or a
fault, answers with result_placed low and the slot stays free.
The latencies from the cycle in which place_ready and place_valid are both
high to the cycle of result_valid are given below for a lookup that ends at
its first probe. Each further probe adds three cycles. The figures were
measured in simulation with a table model that answers 14 cycles after it
accepts a request.

=============  ======================================================
Kind           Cycles
=============  ======================================================
Host           11
Relocation     17 to 25 (dropped at the table read, or placed)
Pad            2
=============  ======================================================

Seal
----

The placement that fills the 39th slot seals the stripe in the same cycle,
while no retirement step can run. The stripe takes next_seq, records the
commit horizon, and takes the summary kind (data when it holds a block,
otherwise start-up carrier in start-up step 8, reseal in step 9 and carrier
elsewhere). In steps 8 and 9 the recorded horizon is H, not the commit
horizon, which has moved with the reseals already retired. Its
live flags are final because entries die only in open stripes. stripe_open
falls, and the accumulator's summary handle now names the sealed stripe, so
the summary port serves it until the next seal of that accumulator, which
cannot come before stripe_retired. The flush timer restarts.

The summary port returns the entry of {summary handle, summary_slot} one
cycle after summary_read. The header fields are read from the handle fields
without a register.

Commit and retirement
---------------------

A durable report names its handle and member, and whether the page was the
last of the stripe's chunk on that member (page 3, which for data chunk 9 is
the summary). The placer keeps a four-entry ring of these flags per member in
command order, because a member answers its writes in order and holds at most
four commands. A good report of a last page sets the member's complete bit.
Earlier pages need no count of their own: they were answered before it, and
a failed one has taken the member out of the array.

The head sealed stripe has committed when stripe_retired was seen, a
membership generation is durable (array_valid), and every member of the
durable set is in the stripe's mask, still in the array and complete. The
test is registered from the head register, which holds the handle that the
retire pointer names, so the commit is decided only when neither pointer has
moved in the two cycles before. A report for
a member outside the durable set is not checked against the handle table,
since such a member may answer after its stripe has retired without it.
Retirement then walks slots 0
to 38 one at a time, and the main sequence returns to idle between slots so
placements are not held off for a whole stripe. For every live host or
relocation entry the steps below run through port 0, each waiting for its
response.

====  ===========================  =================================================
Step  Request                      Effect
====  ===========================  =================================================
1     COMPARE_WRITE of the entry   Host entries unconditionally (compare mask zero).
      (mapped, stripe, slot)       Relocations against their source. A mismatch
                                   sets internal_error and the entry is not
                                   counted.
2     ADD −1 on word 1 of the old  Only when the old entry was mapped. An old count
      stripe's record (field       of one queues the old stripe for freeing with
      18:13, mask 0x7E000)         the retiring sequence number as its key. An old
                                   count of zero is an internal error.
3     Index lookup                 The record's count is lowered, and the record
                                   is removed at zero.
====  ===========================  =================================================

After slot 38 the stripe's record is written (word 0 the sequence number bits
31:0, word 1 the mask, the live count and sequence bits 44:32). The commit
horizon becomes the stripe's sequence number, A rises to the recorded horizon
when that is higher, and the handle becomes retired. A stripe that retires
with no live entry queues itself with its own sequence number as the key.

With the same table model a stripe of 39 live entries retired in 1,981
cycles when nothing else ran (about 51 cycles an entry), which is 21 µs at
93.75 MHz. The arbiter's isolated read time of 160 ns is 15 core cycles,
close to the model's.

Horizons and completion
-----------------------

The acknowledged horizon A rises only at retirement, in sequence order. A
retired handle whose sequence number is at most A is released.

The completed tag is the oldest tag over the placed, unacknowledged stripes
and the writes accepted but not yet placed, less one, or the last tag
received when none is outstanding. Writes reach the placer in tag order, so
the unplaced writes are a count behind the last accepted tag. A scan visits
one handle per cycle and publishes its result 19 cycles after it starts. The
last accepted tag and the unplaced count are sampled at the start, so a write
placed during the scan is still counted. A release during the scan discards
the result, because a tag passed to an already-visited handle by a kill may
leave with the released handle. The published tag never moves back, and it
stays where it is after power fail. flush_done pulses when the completed tag
reaches the last tag received before flush_request, at once when no write was
received, and at once after power fail or the SDRAM fault, when the
completed tag no longer moves.
The dispatcher keeps its own flush targets (core partition, command
dispatcher), so flush_done is left open in ``core_top``. resume_valid loads
the completed tag and the newest tag received with resume_tag, which starts
the scan from the host's own last completion after a core reset.

No scan starts after a reset until a tag has been received or named, and the
dispatcher takes no WRITE in the write hold, so no scan is in flight when
resume_valid comes. The load of resume_tag is not held to the rule that the
published tag never moves back, and it wins over a result published in the
same cycle. resume_valid comes once after each reset, because the dispatcher
takes RESUME only in the write hold.

Flush timer and carrier
-----------------------

The flush timer counts microseconds from a fractional divider of the core
clock (CLOCK_KHZ, default 93,750) while a handle with blocks is in flight. It
restarts at every seal and clears while nothing counts or a padded stripe
with blocks is still open (the stripe_pad flag of a stripe that holds
blocks). It also restarts one cycle after a move is placed while no
handle in flight holds a host block (handle_host, set by the first host
block of a handle). Its period is
flush_time_us, and a value of zero selects 1000 µs. Expiry and flush_request
both run flush step 1, which sets stripe_pad on every open stripe that holds
blocks, and leave flush step 2 pending.

Step 2 is taken once no stripe is sealed and unretired, no padded data
stripe is still filling and no carrier is in progress. When no retired data
stripe is unacknowledged the step ends. Otherwise an open stripe without
blocks is marked as a carrier (stripe_pad), or a carrier stripe is requested
when every open stripe holds blocks and an accumulator is idle. A carrier may
take the last free stripe and the last handle. If a host block lands in the
marked stripe before the pads, it seals as a data stripe and step 2 stays
pending.

Whether a retired data stripe is unacknowledged is kept as a flag at
retirement (the newest retired data sequence number against A, compared
serially on 16 bits), not read from the handle table, because an
acknowledged handle stays in the table for a few cycles until its release.

The carrier's seal does not end the flush. A stripe that sealed before the
carrier can still retire after the carrier's seal, and the carrier's horizon
then does not cover it. Step 2 is therefore taken again once the carrier has
retired. It ends the flush when the flag is clear, and otherwise seals the
next carrier at once rather than one flush period later.

Host writes taken before step 1 but not yet placed are counted at step 1.
Each of them leaves step 2 pending again as it lands, and marks its
accumulator. The last of them pads every marked open stripe, its own
included, and a seal or a grant clears the mark. Step 2 does not wait for
them, because a write waiting for space can need the carrier's
acknowledgement to free a stripe. A write taken just after step 1 can be
counted with them. While the last of them waits, the stripes that took the
others stay open until it lands or the timer expires.

Free queue
----------

A stripe whose count reaches zero is queued with the sequence number of the
stripe whose retirement emptied it. Retirement runs in sequence order, so the
queue is ordered by key and is a FIFO. The head is freed when all of the
following hold:

* its key is at most A, which covers its own sequence number as well, since
  it retired before the stripe that emptied it;
* no registered read holds a location in it;
* no lookup is outstanding (the read hazard rule below).

The key is the low 16 bits of the sequence number, compared with A in
serial arithmetic. Keys in the queue are never more than a few stripes above
A, far within the 2^15 that serial comparison allows.

A head whose key is at most A but that a registered read holds is set
aside: it is written back at the tail and the next entry becomes the head.
This is done only when another entry waits behind it and no stripe is
pushed in that cycle, and it takes the queue's write port for one cycle. A
held head could otherwise wait without bound, because a move that holds its
victim is dropped only at a placement, which needs an open stripe, and with
space low an open stripe can need a stripe behind the held head. A head set
aside keeps its key, so the queue is no longer ordered by key, which only
delays an entry behind a head that is not yet acknowledged. Note that a
head held while 2^15 sequence numbers pass compares as unacknowledged and
waits until A has moved on by another 2^15.

The depth follows from the stripes that can retire before A passes a key. A
key waits for a stripe sealed after its own retirement to retire. At most 16
stripes are in flight, and each retirement queues at most 40 stripes (39
emptied and itself), so at most 17 × 40 = 680 entries wait, within the 1024
of the queue. An overflow sets internal_error.

Read lookups and the read hazard
--------------------------------

A lookup is a READ of the table entry through port 1, with the read slot in
the request tag, so answers return in order with their slot. The answer is
registered as a read in flight against its stripe in the cycle it is given
to the read path, and read_release clears the registration.

A free decision is made only while no lookup is outstanding. A lookup whose
table read is in flight may still return a location in the stripe about to be
freed, because its read could have been accepted before the compare-and-write
that emptied the stripe. While the queue head meets every other condition,
lookup_ready is held low until the outstanding lookups have been answered and
registered, and then the stripe is freed. The test of the queue head takes
two register stages, so a free also waits for two cycles in which no lookup
was answered and for a head that has stayed in place for two cycles, which
keeps every registration in view. An assertion checks
that no stripe is freed with a lookup outstanding or under a registered
read.

lookup_ready is formed from registers and the table arbiter's registered
grant of port 1, so it never depends on lookup_valid in the same cycle. The
flag that opens the lookup is registered from the same input as the free
candidate, so it is exactly its complement, and lookups open one cycle after
start-up ends.

Allocator
---------

The free ring holds stripe indices at 0x780_0000 onward, one word each, with
a head, a tail and a count. Two stripes are read ahead from the ring head
through port 2, so a grant is answered in the cycle of its request. A freed
stripe is written at the tail and its record is cleared (both words zero).

The reserves are counted over the free stripes (the ring, the reads in
flight and the prefetched stripes) and the carriers whose own sequence
number is not yet acknowledged, which the engine counts among its handles
(sealed or retired, without blocks). The carrier reserve (CARRIER_RESERVE) is
two and the relocation reserve (RELOCATION_RESERVE) three. The tests are
registered, and the engine waits a cycle after every grant, so they are never
stale.

=========================  ====================================================
Request                    Granted when
=========================  ====================================================
Carrier                    A stripe is prefetched
Ordinary open stripe       At least two reserve stripes remain after the grant
=========================  ====================================================

An open stripe without blocks follows the reserve of the moment, and its
mode is frozen by its first block. It is host-capable while the free
stripes, the unacknowledged carriers and the other open stripes without
blocks add up to five or more. For the last group the engine counts the
accumulators whose open stripe holds no block and takes one off when there
are any. The sum reaches host_now two cycles after a change of the open
stripes and three cycles after a change of the free count or the carriers,
which pass one more register to keep the handle count off the adder. The
free count and the carriers therefore move together, and a carrier released
just as its stripe reaches the ring is not counted twice. A grant shows in
the free count and in the open stripes in the same cycle. The allocator's
open_relocation applies the plain reserve at the grant and is replaced at
the first block.

A stripe that takes its first block leaves this count two cycles after the
result. From the cycle in which such a placement is taken until three
cycles after its result, the other open stripes without blocks refuse host
blocks, so two of them never take a first host block on the strength of the
same spare stripe. host_stall is raised while no open stripe accepts host
blocks and host_now is low.

Initialization
--------------

The table is rebuilt from the stripe summaries at every start by
``commit_rebuild``, which owns table-arbiter port 3 and the rebuild side of
the read path's page fetch port. The sequence is listed below.

1. After reset the block index clears its 1024 buckets (1024 cycles).
2. Once the table arbiter is up and the membership unit has named the array
   (start-up step 1), the stripe count is the one kept in the membership
   record. Fewer than ten usable array members or fewer than nine stripes
   hold the start back.
3. Port 3 writes zero to LOGICAL_BLOCKS table entries and to both words of
   every stripe record, because the SDRAM is not trusted after a power cut.
4. Pass one fetches slot 39 of every stripe and keeps the valid summaries.
   Each kept summary's sequence number and mask (summary mask within the
   usable members) are written into its record with a count of zero, and
   H, M and the number of kept summaries that record H are found.
5. Pass two reads the record of every stripe and fetches again each one
   whose sequence number is nonzero and at most H. The live host and
   relocation entries are applied to the table as described below.
6. A last scan reads every record. A stripe above H goes into the stale
   list, kept in the start-up scratch region, and its record is cleared. A
   stripe with a count of zero goes into the free ring.
7. The ring is handed to the allocator with its count, next_seq becomes
   M + 1, and the commit horizon and A become H.
8. When fewer than two kept summaries record H, a start-up carrier is sealed
   in a free stripe. It records H and retires without being queued for
   freeing, because step 10 seals over it.
9. The stale stripes are resealed in list order, one at a time. Each is
   granted in place with stripe_pad set, so the placer fills it with pads,
   and it seals as a reseal that records H. The next one is granted only
   when it has retired.
10. A carrier is sealed in place over the step 8 stripe, or over the last
    resealed stripe when step 8 was skipped, which was then not queued for
    freeing either. It records the commit horizon, the sequence number of
    the last reseal, and is queued for freeing with its own sequence number
    when it retires. startup_done then rises, lookups are answered and host
    placements are accepted.

A summary is kept when its magic, its stripe index and its CRC-32 match
(word 63 holds the CRC in bits 31:0 and zero above) and its sequence number
is not zero, because zero marks a record with no committed contents. When
the member that holds slot 39 is usable, the page was read straight from it,
and the summary is kept only if its own mask holds that member (review row
R40). The beats are decoded as they arrive by one decoder, because the pages
of different fetches never interleave. Their check bits are not used, since
the CRC covers the page.

Up to twelve fetches (FETCHES) are in flight, one for each member holding
slot 39 of consecutive stripes. A fetch id names a 32-word region of the
entry store, which takes words 4 to 23 of a second-pass summary and is
freed once that summary is applied. A summary that passed its check in pass
one and fails it in pass two raises the fault, because its entries would be
missing from the table.

A mem reset answers every member read in flight as timed out, and the
members show the reset only after it has ended. A fetch raised in between
waits at a closed command port or is cut as well. During the identification
that follows, every member is unusable and the read path ends a fetch as
unreadable (fetch status 2) at once. A fetch of either pass is therefore
raised only while array_readable is set. ``core_top`` registers this signal
from member_usable and member_failed, one cycle later than the read path
sees them. It is set while at most two of the stripe positions 0 to 11 hold
a member that is failed or not usable, and a position whose member has left
the array counts as not usable. This is the read path's own condition for
solving a page.

A fetch that ends unreadable keeps its id and is fetched again, ahead of
any new fetch. After an unreadable end no repeat is raised for 255 cycles,
and every fall of array_readable clears the repeat counts, so an end that a
mem reset caused is never counted. The count is kept per fetch id and is
cleared when the id takes a new stripe, so a pass-two fetch starts from
zero. A member that is failed by its controller during the 255 cycles is
solved from the survivors at the repeat. A fourth unreadable end of one
fetch without a fall of array_readable raises the rebuild fault in either
pass, because the stripe could hold committed entries that would be missing
from the table and the last scan would free it. The rebuild fault is taken
as an SDRAM fault is. It raises internal_error, start-up stops before the
ring is handed to the allocator, so the stripe is never granted, host
writes are refused and reads are answered with lookup_error.

Entries are applied one at a time with the requests below. A later entry of
the same block reads the table only after the write of the earlier one has
been accepted, and the arbiter runs requests in acceptance order, so no
compare-and-write is needed. The record reads of a stripe hit one open row.

====  ============================================  ==============================================
Step  Request                                       Effect
====  ============================================  ==============================================
1     READ of the table entry                       Unmapped: step 4. The same stripe: the entry
                                                    is left, since its sequence number is not
                                                    higher.
2     READ of both words of the named record        The named stripe's 45-bit sequence number
3     (compare)                                     The entry is replaced only when the named
                                                    stripe's sequence number is lower.
4     WRITE of (mapped, stripe, slot)               The entry is counted for the stripe.
5     ADD −1 on word 1 of the named record          Only when a mapped entry was replaced.
====  ============================================  ==============================================

An entry that already names the stripe being applied cannot come from a
cleared table, because a stripe holds at most one live entry of a block. It is
found only above LOGICAL_BLOCKS, which step 3 does not clear, and is left
uncounted there (host link, packet layout).

After slot 38 the count of written entries is added to the stripe's own
record. A replaced stripe whose own count has not been added yet wraps
below zero for a while. ADD keeps the field modulo 64, so the final count is
exact. A stripe applied with a count of zero keeps its record in the free
ring until it is allocated again.

The summaries that record H all lie above H, so they are stale and step 9
reseals them. Step 8 makes sure that a second summary records H before the
only one is overwritten, and after a cut that follows step 8 two summaries
record H, so the next start skips step 8 and repeated cuts never use up free
stripes. Step 10 needs no free stripe.

Two test-only switches, read from plusargs in simulation and absent from
synthesis, restore the rules that review rows R4 and R13 replaced:
``+rebuild_skip_reseal`` skips step 9 and always runs step 8, and
``+rebuild_reseal_horizon`` lets a reseal record the commit horizon instead
of H.

Carriers go through an accumulator like any stripe. The engine grants a
stripe with stripe_pad set and the placer fills it with pads.

Membership unit
---------------

The membership unit (``membership``) sits beside the engine in the core and
runs start-up step 1 before the rebuild, then keeps the membership record up
to date. Its outputs to the engine are listed below.

===============  ======  =====================================================
Signal           Width   Meaning
===============  ======  =====================================================
array_ready      1       Step 1 has named the array
array_valid      1       A generation of array_members numbered 2 or higher is
                         durable
array_members    13      Member set of the newest durable generation, or of
                         the array being formed
member_in_array  13      Members of array_members that are trusted and have not
                         left the array
member_usable    13      Members of member_in_array whose controller is ready
                         and present
array_stripes    21      Stripe count kept in the record
array_lost       1       A third array member is out, no array could be named
                         or formed, a member left during a formation, or a
                         mem reset cut a page write, sticky until reset
===============  ======  =====================================================

The commit engine and the placer take member_in_array, so a member whose
controller is in reset or identifying stays in the masks of new stripes and
its pages wait at its closed command port. The read path and the relocation
mover take member_usable and solve such a member's pages from the others.
MEMBER_FAILED shows the array members outside member_in_array.

Step 1 waits until every array member reports ready. It then reads page 0
and page 1 of the reserved chunk of every array member that is present, not
failed and at least two chunks long, two page reads per member issued in
member order. The reads go through the read side of the member arbiters, and
the words come back over the read bus, while the read path and the fetch port
are held off (record_reading). A record is checked as its 64 words arrive,
with the CRC split into a registered word term and a state term as in the
rebuild, and the read buffer is then released so the member's second read
can go ahead.

A record read that is answered with any status other than MEMBER_OK, or an
array member read at step 1 whose controller stops being ready, can mean a
mem reset, which would make a member with good copies look blank. The pass
then ends as usual and step 1 starts again from the first pass, 255 cycles
later and once every array member is ready. After seven such restarts the
last attempt is used as it is, and a member with a failed read is then
neither blank nor trusted.

Every copy is read again in each of several passes over the members. The
first pass counts the good copies and finds the identity that more than half
of them hold, if there is one, by a majority vote (one candidate and one
counter), and marks every member that holds a good copy of any identity.
The second pass counts the good copies with that candidate identity, marks
each member that holds one as trusted, and keeps the newest of them (by
generation, then set) as the generation to check. The vote is taken only
when the second count is more than half of the first. Each later
pass marks the trusted members that hold the checked generation and set,
and keeps the newest copy below it. The checked copy names the array (set,
generation, identity and stripe count) when more than half of the trusted
members of its set hold it. Otherwise the next copy is checked in another
pass. When no copy passes, or the vote fails, no member is trusted, so more
than two array members are out and array_lost rises. Without any good copy,
or when the newest copy of the second pass or the copy that names the array
is generation 1, the array is formed with every array member and no
generation durable. Every array member must have been read and must be blank
or trusted. Otherwise no member is trusted, array_lost rises and nothing is
written. A formation keeps the voted identity when there is one. An array
whose newest generation was written in full takes three passes. The counts
and verdicts of a pass are registered in two stages, so a pass ends two
cycles after its last copy has been judged and its read buffer released, and
array_ready rises that much later than the counts alone would allow.

The named generation is taken as durable (array_valid) only when the pass
that checked it found every member of its set holding it and it is the
newest copy of the second pass. Otherwise array_valid stays low and the
writer starts a generation at once. Its number is one above the newest copy,
or two above when one above would put it in the copy that holds the named
generation.

A member leaves the array, for good until a core reset, when its controller
reports status_failed, when any of its page writes is answered with a status
other than MEMBER_OK, when its record write times out (below), and when its
controller is ready but not present after step 1. A failed write is held for
255 cycles first. If the member's status_ready is low at any point of that
time, the answer came from a mem reset, so that member does not leave. For a
page write array_lost rises instead (reset table). For a record write (tag
0x40) only its generation is given up. The controller's status shows the
reset only after the reset has ended, while the cut writes are answered from
its first cycle, which sets the length of the wait. A member of the set that is
not trusted at step 1 is out from the start and is left out of the first
generation that the unit writes. While a controller is not ready its member is
judged on none of these except the dones it gives, because presence is not
known during identification.

A generation is written whenever member_in_array differs from the durable
set, or no generation numbered 2 or higher is durable yet, fewer than three
array members are out and every member to be written is ready. Its number
follows the rule of the membership record in the data layout: one above a
durable generation, two above a generation given up, and generation 1 again
after a generation 1 given up. The unit offers one member at a time to the
placer (record_valid, the member, its reserved chunk and the copy by
generation parity). The placer takes the offer ahead of every other job,
moves the page over the write bus from the unit's word port (three cycles
from read to data, word 63 being the CRC of words 0 to 62) and issues
MEMBER_WRITE with tag 0x40. The unit takes the done of that tag itself, and
the placer leaves it out of the durable reports. When every member of the
generation has answered, the generation becomes durable if every answer was
good and no member of its set has left meanwhile. Otherwise the next
generation starts. Apart from generation 1, whose record never changes, each
generation number is used once in a run, so a generation that failed on one
member is never taken for durable.

A generation is given up as soon as one answer fails or a member of its set
leaves the array. No further member is offered. The writes already issued to
members still in the array are waited for, because a member answers in order
and an old done must not answer the next generation's write. The dones of
members that have left are ignored whenever they come. During a formation,
from the decision at step 1 until a generation numbered 2 or higher is
durable, a member that leaves the array raises array_lost, and no further
generation is written.

Every record write is timed, from the offer until the placer starts it and
from then until every issued write of the generation has answered. The count
restarts at every start and every answer, and runs out after RECORD_LIMIT_MS
(30,000) times MS_CYCLES core cycles, about 32 s in the image because a
member millisecond is MS_CYCLES cycles of the faster mem clock. The limit
must exceed the longest time that the member controller takes over commands
that it still answers as healthy. A page write has eight busy phases of up to
250 ms and may run twice with a CMD12 recovery between, about 4.3 s, and a
record write can wait behind the four commands of a member's queue and the one
on its bus, about 22 s. When the count runs out, the member whose offer is up,
or every member whose write is unanswered, leaves the array, and the
generation is given up. An offer is withdrawn by lowering record_valid, and
the unit takes a record_start in the next eight cycles as the start of that
write, because the placer picks its job from a copy of record_valid two
cycles old. No new offer is raised in those eight cycles, so such a start
always belongs to the withdrawn write.

Step 1 takes two page reads and 128 bus beats per member and pass, and a
generation takes one page write per member, the transfers one after the other on the
write bus and the device writes side by side.

Power fail and faults
---------------------

The power-fail input is latched until reset. From the cycle in which it is
first seen, no placement is taken and a placement still in progress is
answered with result_placed low, so no stripe seals. A retirement in
progress finishes the table request in flight but never retires its stripe,
no further retirement step starts and the completed tag stays where it was.
Lookups continue.

The engine raises writes_refused at the same time. The placer then hands
back every host write that it holds or takes afterwards, without a transfer
on the write bus: it pulses rbuf_start and, eight cycles later, rbuf_done for
the write's payload slot. The pulses are kept apart because they cross to
the link as separate toggles and the start must be seen first. The write
credit returns, nothing reaches a member or an accumulator, and the write is
never completed. Reads, register accesses and flushes queued behind host
writes therefore keep moving.

The table is not trusted after an SDRAM fault. A fall of table_up after it
was first seen, or any response with resp_error, sets a fault that raises
internal_error until reset. From the next cycle the fault stops placement,
retirement and completion as power fail does, and host writes are refused in
the same way. No stripe is granted from the ring and none is freed. Stripes
sealed before the fault keep their frozen horizon and never retire.

Every read after the fault is answered with lookup_error and an unmapped
entry, and is not registered as a read in flight. A lookup answered by the
table after the fault, or with resp_error, is turned into such an answer.
Later lookups are not sent to the table. Each is answered in the cycle after
it is taken, which is held off until every lookup sent before the fault has
returned, so the two kinds of answer never meet. The read path answers
lookup_error with RD_ERR, status 0x0000_0400.

Status and events
-----------------

The status outputs for the register file are listed below.

==================  ======  ===================================================
Signal              Width   Meaning
==================  ======  ===================================================
horizon             48      Commit horizon
acknowledged        48      Acknowledged horizon A
next_seq            48      Sequence number of the next seal
free_count          21      Free stripes, prefetched ones included
completed_tag       32      Highest tag with every write up to it complete
host_stall          1       Space low: no open stripe takes host blocks
internal_error      1       Sticky: relocation mismatch, count underflow, index
                            fault, free-queue overflow, SDRAM fault or rebuild
                            fault
startup_done        1       Start-up finished
events[0]           1       Rise of host_stall (space low)
events[1]           1       Rise of internal_error
==================  ======  ===================================================

Not built
---------

The following part of the commit protocol is not in this build: a bound
check of lookup_block against LOGICAL_BLOCKS, which the dispatcher must
apply.

The engine has no input of its own for the hold of a victim by a pending
move. The mover fetches each page through a lookup, which registers a read
in flight against the victim, and the read path keeps that registration
until the move is finished (Relocation mover section).

Resources and timing
--------------------

The engine, the allocator and the rebuild are synthesized and placed alone,
out of context, at 125 MHz (a third above the core clock) by ``flow/ooc.sh``
(unit ``commit``). The first figures below come from a run before the
rebuild was built, with the commands below and the format module in its
place.

.. code-block:: sh

   yosys -p "read_slang rtl/common/raid_pkg.sv rtl/core/commit_ram.sv \
     rtl/core/commit_block_index.sv rtl/core/commit_free_queue.sv \
     rtl/core/commit_rebuild.sv rtl/core/stripe_allocator.sv \
     rtl/core/commit_engine.sv; \
     synth_ecp5 -nowidelut -top commit_engine -json commit.json"
   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
     --placer static --freq 125 --seed N --json commit.json

The figures below come from that run on seeds 1, 2 and 3. The allocator row
is a separate synthesis of ``stripe_allocator`` alone with the same yosys
script and ``-top stripe_allocator``.

==============================  ==========  ==========  ==========
Figure                          Engine and  Allocator   Budget
                                allocator   alone
==============================  ==========  ==========  ==========
LUT4 (yosys)                    3,730       285
CCU2C carry cells (yosys)       490         86
LUT4 used as RAM (16 × 4 each)  103         0
Logic cells (nextpnr)           5,548                   4,500 and
                                                        part of 3,500
Flip-flops                      2,466       156
DP16KD                          11          0           12 and part
                                                        of 4
==============================  ==========  ==========  ==========

=====  ==============  =============
Seed   Fmax (MHz)      At 125 MHz
=====  ==============  =============
1      120.96          Not met
2      121.20          Not met
3      126.26          Met
=====  ==============  =============

Counted as the requirement counts LUTs (a CCU2C is two), the engine and
allocator take 3,730 + 2 × 490 = 4,710 LUTs and 206 LUTs of distributed RAM,
of which the allocator takes 457. The engine alone is therefore about 4,250
LUTs plus the distributed RAM, at its budget of 4,500. The 125 MHz target is
met on one seed of three. The worst remaining paths run from the main state
through the idle choice (the carrier mark and the grant) into the allocator's
free count, about 8.3 ns, and all three seeds close well above the 93.75 MHz
core clock.

With the rebuild, ``SEED=N flow/ooc.sh build/ooc commit`` on seeds 1 to 3
gave the figures below for the whole unit (engine, allocator and rebuild).
The rebuild alone was synthesized with the same yosys script and
``-top commit_rebuild``.

==============================  ===============  ==========
Figure                          Whole unit       Rebuild
                                                 alone
==============================  ===============  ==========
LUT4 (yosys)                    5,826            2,310
CCU2C carry cells (yosys)       782              292
LUT4 used as RAM (16 × 4 each)  131              28
Logic cells (nextpnr)           8,502
Flip-flops                      3,507            1,141
DP16KD                          13               2
==============================  ===============  ==========

=====  ==============  =============
Seed   Fmax (MHz)      At 125 MHz
=====  ==============  =============
1      127.58          Met
2      120.90          Not met
3      125.55          Met
=====  ==============  =============

The rebuild takes 2,310 + 2 × 292 = 2,894 LUTs, above the 2,400 that the
requirement gives the rebuild, the registers and the counters together. Its
decoder, request selection and three walks are each small, and the CRC
masks, the 48-bit horizon comparisons and the per-fetch stripe and sequence
fields make up most of it. Two paths were shortened after the first runs:
the CRC step is split into a registered data term and a state term written
as masked XOR reductions (a chain of fifteen LUTs before), and every
response and comparison is registered before it steers a step. The worst
path on seed 2 again runs from the main state through the idle choice.
