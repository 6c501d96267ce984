.. ============================================================================
.. core.rst : core partition and internal interfaces
.. ============================================================================

Core partition
==============

Everything in this section runs on clk_core (93.75 MHz) and is reset by
rst_core. The core is split into the units below. Each row names the module
that holds the unit.

=======================  =======================  ===================================================
Unit                     Module                   Role
=======================  =======================  ===================================================
Command dispatcher       core_dispatch            Takes link commands, routes writes, reads, registers
Commit engine            commit_engine            Block index, seal, scoreboard, retirement, horizon,
                                                  completion tags, reads in flight, free decisions
Placer                   write_scheduler          Picks the slot of each block, runs the write bus,
                                                  issues member writes, drains the accumulators
Summary writer           summary_writer           Builds slot 39 from the frozen entries
Relocation mover         relocation_mover         Victim queue, summary check, page fetches and
                                                  staging for moves
Allocator                stripe_allocator         Free ring in SDRAM, reserves, open-stripe supply
Accumulators (3)         pq_accumulator           P and Q of the open stripes
Read path                read_path                Table lookup, member reads, read bus, link transmit,
                                                  page fetches, degraded reads
Erasure solvers (2)      erasure_solver           One page solved from its survivors
Write bus                write_bus_tree           Registered fan-out of write beats to 13 members, 3 accumulators
Read bus                 read_bus_tree            Registered fan-in of member read buffers
Register file            register_file            Registers for the link tunnel and the board port
Status broadcast         member_status_broadcast  One member's status word per cycle to the readers
Table arbiter            table_arbiter            SDRAM request ports, crossing to clk_sdram
=======================  =======================  ===================================================

Member status broadcast
-----------------------

The sector count, counters, ready and present bits of the thirteen members
reach the core units through one broadcast. It steps through the members one
per cycle and chooses each member's word in two register stages, first in
the member's own group (top members 0 to 2, 3 to 5 and 6 to 8, right members
9, 10 and 12, bottom member 11) and then among the groups, as the read bus
does. Each reader writes the broadcast word into its own copy. The membership
unit keeps the chunk counts and the register file the counts of the member
registers, each in a 16-word distributed RAM, and the mover takes its stripe
count from the broadcast as it passes, so no unit selects a sector count or
counter among the thirteen members' own outputs.

A copy is at most 16 cycles older than the member's word. Every member word
changes in one cycle, and SEC_COUNT changes only while its member identifies
with status_ready low. The broadcast therefore gives the membership unit and
the register file paired ready and present bits. Each is set while both the
member's own bit and the bit carried by the last broadcast of that member are
set. A paired bit rises
only in the cycle in which the readers' copies take the word that came with
it, and falls with the member's own bit. A simulation check compares a
shadow copy with the member's SEC_COUNT whenever a paired bit is set.

Command dispatcher
------------------

The dispatcher takes one link command per cycle, in the link's order. Reads
go to the read path, register accesses to the register file and RELOCATE to
the mover. Writes, flushes and victims that are not taken are held in the
dispatcher, so that no command waits in the link's command queue behind one
of them. Its stores are listed below.

=================  ===========  =================================================
Store              Size         Contents
=================  ===========  =================================================
Write queue        4 entries    Tag, logical block and receive slot of a WRITE
Flush targets      16 entries   Tag of the last WRITE taken before a FLUSH, or a
                                mark that the FLUSH came in the write hold, and
                                the number of FLUSHes still owed an answer (1 to 16)
Register read      1            Address and data of the REG_RD being answered
Refused victim     1            RELOC_DONE 0x06 waiting to be sent
Hand-back          1            Receive slot of a WRITE handed back in the hold
=================  ===========  =================================================

A WRITE enters the write queue in order, and its tag counts from that cycle
(accepted_valid and accepted_tag), both for the completed tag and for the
target of a later FLUSH. The head goes to the placer. The queue has one
entry for each receive buffer slot, so a WRITE finds room whenever it has a
payload, and reads, flushes, relocations and register accesses taken behind
it pass writes that wait there for space.

A FLUSH taken when no WRITE and no RESUME has been taken since the newest
target was stored has that target's tag, so it joins the newest target
instead of taking a new one. A target holds up to sixteen FLUSHes, and a
FLUSH that cannot join is taken whenever fewer than sixteen targets wait.
Repeated FLUSHes therefore never stop the command queue while no WRITE is
taken, as after a session restart, when the host sends its unanswered
FLUSHes again.

A new target outside the write hold pulses flush_request, and the commit
engine pads and seals as it does for the flush timer. A FLUSH that joins a
target raises no pulse. Every pulse pads the open stripes again, and while
space is low a pad of a relocation-only stripe costs stripes that the
relocation reserve cannot spare, so FLUSHes that add no write add no pad.

The oldest target is answered once for every FLUSH that it holds, with
FLUSH_DONE status 0x00 once completed_tag is not older than it, with 0x01 if
writes_refused rises first, and with 0x02 and zero if it came in the write
hold. The status is taken one cycle before each answer is offered, and the
targets are answered in order.

From its reset until the RESUME register is written over the link, the
dispatcher is in the write hold (STATUS bit 6). A WRITE taken then does not
enter the queue. Its slot is handed back by a pulse of rbuf_start and, eight
cycles later, rbuf_done, which core_top merges with the placer's pulses,
and the next WRITE waits for the hand-back to end. A REG_WR of RESUME also
waits for it, so the placer and the hand-back never drive the receive
buffer port in one cycle. The REG_WR ends the hold and gives resume_valid
and resume_tag to the commit engine, which loads the completed tag with the
tag. No WR_DONE is sent in the hold.

A RELOCATE taken before startup_done or while writes_refused is high is not
passed to the mover and is answered with 0x06. A mover answer of 0x00 or
0x05 sent while writes_refused is high carries 0x07. Messages leave in a
fixed priority: read errors, register data, FLUSH_DONE, the mover's
RELOC_DONE, refused victims, events and WR_DONE.

Placement interface
-------------------

The placer proposes one placement at a time to the commit engine, which
applies the kill and drop rules and answers in order. The engine takes a
proposal in a cycle in which place_valid and its own place_ready are both
high, and tells the placer one cycle later through place_taken. place_ready
depends on the stripe grant through the allocator, so it is kept inside
core_top, where the testbench probes count the takes.

====================  =====  ======  =====================================================
Signal                Dir    Width   Meaning
====================  =====  ======  =====================================================
place_valid           in     1       A placement is proposed
place_taken           out    1       The commit engine took the proposal in the cycle before
place_kind            in     2       entry_kind_t: host, relocation or pad
place_block           in     25      Logical block (zero for a pad)
place_tag             in     32      Write tag of a host block
place_source          in     32      table_entry_t of a relocation's source
place_accumulator     in     2       Open stripe, by its accumulator
place_slot            in     6       Slot 0 to 38
result_valid          out    1       Answer to the oldest proposal
result_placed         out    1       Zero when a relocation was dropped or the placement was
                                     refused (the slot stays free)
result_seal           out    1       The placement filled the stripe, and the seal step ran
writes_refused        out    1       Power fail, SDRAM fault, array lost (a third member out
                                     or a page write cut by a mem reset) or the fallback
                                     image: host writes are handed back
====================  =====  ======  =====================================================

place_valid stays high in the cycle after a take, in which place_taken is
high, and place_ready is then low because every take leaves the engine's
idle state. result_valid follows a take by at least two cycles, so it never
arrives before the placer waits for it. Both rules are checked by assertions
in the engine and the placer.

The placer sends a block's page onto the write bus only after result_placed.
After result_seal it reads the frozen summary through the summary port and
places it in slot 39.

While writes_refused is high the placer proposes no placement and withdraws
a proposal that place_taken has not reported. The engine takes no proposal
in a cycle in which the placer's registered copy of writes_refused is high,
because both follow the same power-fail and fault registers, so a withdrawn
proposal is never taken. The placer hands back the host write it holds,
and every one it takes afterwards, by pulsing rbuf_start and then rbuf_done
for the write's payload slot with no transfer, so the write credit returns
and the write is never completed. A host write answered with
result_placed low is handed back in the same way.

Slot choice
-----------

The placer runs one job at a time on the write bus. A job is offered only to
a member whose write buffer is empty and not claimed by an earlier job, and
the pages of one chunk are filled in order. The kinds of job are taken in
the order below, except that jobs 5 and 6 take turns.

=====  ==========================  ============================================
Order  Job                         Stripe and member
=====  ==========================  ============================================
1      Membership record           Member named by the membership unit
2      Summary (slot 39)           Lowest accumulator with a sealed stripe
3      Parity drain                Lowest draining accumulator, P before Q
4      Pad on an absent member     Lowest accumulator and chunk, no transfer
5      Host block or move          Stripe first, then member (below)
6      Flush or carrier pad        Lowest accumulator and chunk
=====  ==========================  ============================================

Host blocks and moves take turns when both wait. A host block goes into the
fullest open stripe that accepts host blocks and has a ready member. A move
goes into a relocation-only stripe when one has a ready member, and
otherwise into the fullest open stripe that is not being padded. The
fullest stripe is the one with the most placed slots, the lower accumulator
on a tie. Inside the chosen stripe the block goes to the ready member that
owes the most pages, the lower member on a tie.

A member owes four pages to every stripe that an accumulator holds, from the
open until the last page of the stripe's drain has started. The summary
counts as page 3 of chunk 9. The count of a member is the sum over the three
accumulators of the terms below, for stripes whose mask holds the member.

========================  ===============  ====================================
Stripe                    Member holds     Pages owed
========================  ===============  ====================================
Open                      Data chunk k     4 minus the pages placed in chunk k
Open                      P or Q           4
Sealed, summary waiting   Data chunk 9     1
Sealed, summary waiting   P or Q           4
Summary placed            P or Q           4
Draining                  P or Q           Its pages not yet started
========================  ===============  ====================================

The rule follows from the room that the open stripes leave. A stripe seals
only when every member of its mask has written its four pages, so the
stripes move at the pace of the member with the most work left. A member can
write ahead of the others only into its own free pages in the open stripes,
at most four in each stripe where it holds a data chunk (three in chunk 9).
With three stripes open that is at most 12 pages, or 1.1 ms of writing at
45 MB/s, and a member that holds P or Q of an open stripe has four pages less.
A member whose write buffer is empty and whose free pages are used up idles
until the fullest stripe seals, whatever its own load. At 300 MB/s of writes
and 150 MB/s of reads a device is busy 84% of the time (derived sizes), and
the random reads do not spread evenly over a few stripe times, so the
members that read less reach the end of their room first.

Host blocks arrive one every 13.7 µs at 300 MB/s, and a page takes a member
91 µs, so the placer usually holds one block for several ready members. The
block goes to the member that owes the most, because that member sets when
the stripes seal, and a member that owes less keeps its free pages for a
time when the members behind it have full buffers. The parity pages are
counted because a member that holds P or Q of an open stripe must write them
at drain priority after the seal. Counted as owed, they keep that member
ahead on its data chunks in the other stripes. Counting only free data pages
treats it as four pages ahead, and the stripes then wait for it while it
drains.

The stripe is still chosen before the member, so the stripes fill and seal
one after another and the flush timer does not pad them at full load. An
open stripe without blocks therefore takes no block while a fuller stripe
has a ready member, and at light load it can stay empty for a long time.
Choosing the member first and then its fullest stripe spreads the blocks
over the three stripes, which then fill side by side, and it lowered the
write rate (First sustained rate run, section 6).

Flush and carrier pads take turns with host blocks and moves. After a block
is placed, the next job is a pad when one has a ready member, and after a
pad the next job is a block when one waits. Either kind goes alone when the
other has nothing ready. A padded stripe takes no block, so a pad and a block
never compete for a slot, only for a member's write buffer. A flush pads
every open stripe that holds blocks, and an open stripe that held none, or
one opened after the flush, goes on taking host blocks. Ranked ahead of the
blocks, the pads would take every member that empties its write buffer while
any padded stripe has room on it, so host writes would wait for the whole
flush even with such a stripe open. Ranked behind them, the pads would wait
until the host writes pause, and with them the completion of the blocks
already in the padded stripes.

A summary goes ahead of the parity drains. Chunk 9 of stripe s sits on
member (s - 1) mod 12, the P member of stripe s - 1. When stripe s - 1
sealed just before, that member drains four P pages, and behind them the
summary of s could wait up to four page times while its accumulator stays
out of the open set. A drain holds only the next swap of its own
accumulator.

A move goes to a relocation-only stripe first because no host block can
fill that stripe. Sent to the fullest stripe instead, moves take slots that
host blocks could use, and a flush pads the relocation-only stripe whole, so
a stripe from the relocation reserve is spent without moving a block.

The choice is three register stages deep and works on state up to three
cycles old, so a job is taken only after three idle cycles. The counts of
owed pages run two cycles behind the room. They change only which ready
member is preferred, never whether a slot is free.

A stripe is offered to the job choice from the fourth cycle of its open
phase. Its rotation is computed from the placer's own copy of the stripe
index a cycle after the open, and the flags of the members present in the
stripe follow the rotation two cycles later, so they are valid exactly when
the stripe is first offered.

Summary port
------------

====================  =====  ======  =====================================================
Signal                Dir    Width   Meaning
====================  =====  ======  =====================================================
summary_read          in     1       Read one field of the sealed stripe of an accumulator
summary_accumulator   in     2       Which accumulator's newest sealed stripe
summary_slot          in     6       Entry 0 to 38
summary_entry         out    32      summary_entry_t, one cycle later
summary_stripe        out    20      Stripe index
summary_seq           out    48      Sequence number
summary_horizon       out    48      Recorded horizon
summary_mask          out    13      Present mask
summary_kind          out    2       stripe_kind_t
====================  =====  ======  =====================================================

Stripe supply and durability
----------------------------

The commit engine holds a table of stripes in flight: the three open stripes
and the sealed and retired ones, sixteen in all. Its index (0 to 15) is the
stripe handle, which the placer puts in member command tags (tag bits 3:0,
with tag bit 7 clear for the write path and set for the read path).

====================  =====  ======  =====================================================
Signal                Dir    Width   Meaning
====================  =====  ======  =====================================================
open_request          out    1       Accumulator open_accumulator needs a new open stripe
open_accumulator      out    2       Which one
open_grant            in     1       The allocator supplies open_stripe
open_stripe           in     20      Stripe index from the free ring
open_relocation       in     1       The stripe accepts relocation blocks only
open_handle           out    4       Handle given to the new open stripe
durable_valid         in     1       A member reported one written page durable
durable_handle        in     4       Stripe handle from the command tag
durable_member        in     4       The member that reported it
durable_last          in     1       The page was the last of the stripe's chunk there
durable_error         in     1       The write failed (member status not OK)
free_valid            out    1       A stripe meets every free condition
free_stripe           out    20      It goes back to the ring
free_ready            in     1       The allocator took it
free_count            in     21      Stripes in the free ring
====================  =====  ======  =====================================================

Open stripes
------------

The commit engine tells the placer the state of every accumulator's open
stripe. Arrays are indexed by accumulator.

====================  =====  ======  =====================================================
Signal                Dir    Width   Meaning
====================  =====  ======  =====================================================
stripe_open           out    3       The accumulator has an open stripe
stripe_index          out    3 × 20  Its stripe index
stripe_handle         out    3 × 4   Its handle
stripe_host           out    3       It accepts host blocks (not relocation-only)
stripe_mask           out    3 × 13  Members present when it was opened
stripe_pad            out    3       Fill it with pads until it seals (flush or carrier)
stripe_retired        in     3       The summary is on the write bus and the accumulator
                                     swapped, so the accumulator may take a new stripe
====================  =====  ======  =====================================================

stripe_open falls at the seal of the stripe and rises again, with the next
stripe's index and handle, only after stripe_retired for that accumulator.

A block slot (0 to 38) whose data chunk sits on a member outside stripe_mask
is placed as a pad by the placer and its page is not written. P and Q take it
as zeros. Slot 39 is never a pad. The summary always enters P and Q, and it is
written to its member only when that member is in stripe_mask and in the
array. A sealed stripe expects four durable pages from every member of its
mask (its data chunks, the summary, P and Q). Each member writes its pages of
one stripe in order, so the report of page 3 completes that member, and the
stripe commits once every member of the durable membership set has done so
(commit engine, commit and retirement). A member that leaves the array is
treated as outside stripe_mask from then on, so its remaining block slots
become pads and its parity pages are not written.

A block placed on a member before it leaves keeps its placement. Its
transfer, once the placement is taken, runs to its end and puts the page into
P and Q in the same beats that fill the member's write buffer, so the block
stays live and is solved from the survivors once the member is out. The
write command to the member is still issued and may end with an error, which
no longer holds the stripe (member failure).

P and Q page 3 hold the summary. The placer drains them only once the
summary is durable on the member of slot 39 (a good done for the summary
page), or once a durable membership generation leaves that member out
(array_valid high and the member clear in array_members). P and Q pages 0
to 2 drain without this wait, and each parity member still writes its pages
in order. Without the wait, a power cut before the generation is durable can
leave P and Q that solve to the new summary while the member of slot 39,
still in the newest durable set at the next start, is read directly and
returns the summary of an earlier stripe in the same chunk. That summary
passes every check, so the new stripe, which can lie above H, is neither
resealed nor counted in M. With the wait, P and Q page 3 on flash solve to
the new summary only when the member of slot 39 holds it too, or when the
next start treats that member as absent and solves it.

A carrier is an open stripe that the commit engine marks with stripe_pad
while it holds no block. The placer fills its 39 slots with zero pages, it
seals, and its summary records the horizon.

Member command tags
-------------------

Tag bit 7 selects the requester (0 placer, 1 read path). The placer puts the
stripe handle in bits 3:0 and the page kind in bits 5:4 (0 data or pad,
1 summary, 2 P, 3 Q). The read path puts the read slot in bits 3:0, and a
survivor read of a degraded read also sets bit 6 and puts its solver in
bit 4. Dones are routed by bit 7. The placer and the read path share each
member's command queue through a round-robin arbiter, one command each in
turn.

Read lookup
-----------

====================  =====  ======  =====================================================
Signal                Dir    Width   Meaning
====================  =====  ======  =====================================================
lookup_valid          in     1       Look up a block for a read
lookup_ready          out    1
lookup_block          in     25
lookup_id             in     4       Read slot, echoed back
lookup_done           out    1       Answer, in order
lookup_entry          out    32      table_entry_t, registered as in flight when mapped
lookup_done_id        out    4
lookup_error          out    1       With lookup_done: the table is not trusted, answer RD_ERR
read_release          in     1       The page of read slot release_id left the member buffer
release_id            in     4
====================  =====  ======  =====================================================

lookup_ready follows the table arbiter's registered grant of port 1
(section Arbiter ports of the SDRAM controller and table arbiter), so a
lookup is taken at the earliest in the cycle after it is first offered and
lookup_ready never depends on lookup_valid. Lookups are answered in the order
taken. A lookup taken after the acceptance of a retirement's compare-and-write
to the same block returns the new entry, and one taken before it returns the
old entry.

Completion and control
----------------------

The commit engine reports the completed write tag and takes flush and
relocation requests.

====================  =====  ======  =====================================================
Signal                Dir    Width   Meaning
====================  =====  ======  =====================================================
completed_tag         out    32      Highest tag with every write up to it complete
completed_change      out    1       completed_tag moved (one cycle)
flush_request         in     1       Host flush, pad and seal as the flush timer does
flush_done            out    1       Pulse when the tag at the flush request is complete.
                                     Left open, because the dispatcher keeps the targets
accepted_tag          in     32      Tag of the newest write taken from the link
accepted_valid        in     1
resume_valid          in     1       RESUME ended the write hold. The completed tag and the
                                     newest tag are loaded with resume_tag
resume_tag            in     32      Last completed tag named by the host
power_fail            in     1       Latched input, stops placement, seal, retirement and
                                     completion
host_stall            out    1       No open stripe accepts host blocks
horizon               out    48      Commit horizon
acknowledged          out    48      Acknowledged horizon A
next_seq              out    48
internal_error        out    1       Any fault of the commit engine, sticky
====================  =====  ======  =====================================================

The read path registers a read with lookup_id, the read slot, and gives the
registration back with read_release. A fetch by block (see the page fetch
port) keeps its registration after its page has left, until the mover
releases its hold.

Read path
---------

The read path serves host reads and internal page fetches through 16 read
slots. A host read takes its slot at the lookup and a fetch takes one when
the port accepts it, and host reads and fetches take the free slot in turn. Fetches never hold more than 8 slots, held ones included,
so at least 8 slots always remain for host reads. A slot is not taken again
until the commit engine has been sent the release of its last registration.

Each member has one read at a time from the read path, because a member has
one read buffer. Member reads are issued oldest first. One page at a time
then leaves the member read buffers on the read bus, or a solver's memory,
and goes to the link, to a fetch requester or into a solver. Host pages,
fetched pages and survivor pages take turns at that point.

A member's answer to a read reaches its slot in the cycle after the member
gives it. Answers of several members in one cycle reach their slots one per
cycle, the lowest member first.

A page on a member that is absent (member_present low or member_failed
high) is solved when at most two of the twelve array members are absent.
The slot waits for one of the two solvers, which reads the same page index
from ten survivors and streams each into its syndromes. With only the wanted
member absent, the Q member is left out, so every solve reads exactly ten
survivors and costs ten member reads and ten read-bus pages before the
solved page leaves. With three or more members absent, a host read is
answered RD_ERR with status 0x0000_0200. A survivor word with wrong check
bits answers the read with the same status. A survivor whose read fails is
counted as missing, and the solve starts again from the remaining members,
with Q now among them. The read is answered with status 0x0000_0200 only
when fewer than ten survivors are left. A member that leaves while no
command is queued for it is found failed only by its next command (failures
and limits, member failure), and that command can be a survivor read of a
solve that already counts another member as missing.
A fetch that cannot be served ends with status 2.
A host read whose member read fails is then solved in the same way, with
that member counted as missing, so a read queued on a member that leaves is
still answered with data. It is answered RD_ERR with status 0x0000_0100 and
the member status in bits 1:0 only when that solve fails too. A fetch whose
member read fails is not solved and ends as unreadable.

Page fetch port
---------------

The start-up rebuild (dest READ_TO_CORE) and the relocation mover (dest
READ_TO_MOVER) read pages through the fetch port of the read path. In
core_top both requesters share the port, the rebuild first. Every signal is
on clk_core.

====================  =====  ======  =====================================================
Signal                Dir    Width   Meaning
====================  =====  ======  =====================================================
fetch_valid           in     1       A fetch is requested
fetch_ready           out    1       The fetch is taken this cycle
fetch_dest            in     2       read_dest_t: READ_TO_CORE or READ_TO_MOVER
fetch_id              in     4       Requester's number, echoed on beats and end
fetch_by_block        in     1       1: fetch by logical block, 0: by stripe and slot
fetch_block           in     25      Logical block (by block)
fetch_expect          in     32      table_entry_t the block must still have (by block)
fetch_stripe          in     20      Stripe index (by stripe and slot)
fetch_slot            in     6       Slot 0 to 39, 4 × chunk + page (by stripe and slot)
fetch_beat_valid      out    1       One word of the page
fetch_beat_dest       out    2       Its fetch's dest
fetch_beat_id         out    4       Its fetch's number
fetch_beat_word       out    9       Word 0 to 511
fetch_beat_data       out    72      {check[7:0], data[63:0]}
fetch_end_valid       out    1       The fetch is over
fetch_end_dest        out    2       Its dest
fetch_end_id          out    4       Its number
fetch_end_status      out    2       0 page sent, 1 stale, 2 unreadable
fetch_end_hold        out    4       Read slot holding the source stripe (status 0, by block)
fetch_release         in     1       Release the hold fetch_release_hold
fetch_release_hold    in     4       Hold number from fetch_end_hold
====================  =====  ======  =====================================================

The rules of the port are listed below.

* A fetch by stripe and slot reads slot fetch_slot of stripe fetch_stripe
  from the member that holds it, or solves it when that member is absent.
  It needs no lookup and takes no registration.
* A fetch by block looks up fetch_block as a host read does, which
  registers the read in flight against the stripe named by the entry. The
  fetch is accepted without waiting for the lookup port, and its lookup is
  offered from the next cycle, ahead of host reads. A second fetch by block
  waits until that lookup has been taken, and a fetch by stripe and slot
  does not. An
  entry that differs from fetch_expect in its mapped flag, stripe or slot
  ends the fetch with status 1 and no beats, and the registration is
  released at once. A lookup answered with lookup_error ends it with
  status 2.
* A page that cannot be read or solved ends the fetch with status 2 and no
  beats.
* The 512 beats of a page come in word order on consecutive cycles, with no
  backpressure, and the end with status 0 follows the last beat. A requester
  asks for a fetch only when it can take a whole page at one beat per cycle.
  Beats of two fetches never interleave. Ends of different fetches come in
  any order, so a requester matches them by fetch_id.
* A fetch by block that ends with status 0 keeps its registration, and so
  its read slot, until fetch_release names its hold. A pending move holds
  its source stripe this way (commit protocol, placement).
* The port takes at most one fetch in two cycles. Before start-up ends,
  host reads wait at the lookup and fetches by stripe and slot are still
  served, because the turn between host reads and fetches passes on every
  cycle that offers a slot.

Erasure solver
--------------

A solver holds the two syndromes of one page in 512 words of 128 bits of
block RAM. For a survivor of role r, A takes a_r·X and B takes b_r·X, where
a_r is 1 for the data chunks and P and 0 for Q, and b_r is g^k for data
chunk k, 0 for P and 1 for Q. For a wanted missing role x and the other
missing role y, X = (b_y·A + a_y·B) / (a_x·b_y + a_y·b_x), bytewise in
GF(2^8). With one role missing, the wanted page is A, or B when it is Q.
The solver inverts the determinant in ten cycles after its start, while the
first survivor reads are on their way. The first survivor page written
after a start replaces the memory's contents, so no clearing pass is
needed. Every survivor word's check bits are checked, and any mismatch
fails the solve. The solved page is read out five cycles after each read,
with new check bits.

The figures of one solver alone are listed below. The logic figures come
from a Yosys synth_ecp5 run of erasure_solver alone, and the clock from
``flow/ooc.sh`` on seed 1 (unit ``solver``, placed and routed out of context
at 125 MHz).

==========================  ===================================================
Figure                      Value
==========================  ===================================================
Syndrome memory             512 × 128 bits in 4 DP16KD
Logic                       2,150 LUT4 and 834 flip-flops
Out-of-context clock        191.4 MHz against 125 MHz
Set-up before the output    10 cycles
Survivor page               512 cycles, back to back or with gaps
Output latency              5 cycles per word
==========================  ===================================================
