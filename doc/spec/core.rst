.. ============================================================================
.. core.rst : core partition and internal interfaces
.. ============================================================================

Core partition
==============

Everything in this section runs on clk_core (93.75 MHz) and is reset by
rst_core. The core is split into the units below. Each row names the module
that holds the unit.

=======================  ======================  ===================================================
Unit                     Module                  Role
=======================  ======================  ===================================================
Command dispatcher       core_dispatch           Takes link commands, routes writes, reads, registers
Commit engine            commit_engine           Block index, seal, scoreboard, retirement, horizon,
                                                 completion tags, reads in flight, free decisions
Placer                   write_scheduler         Picks the slot of each block, runs the write bus,
                                                 issues member writes, drains the accumulators
Summary writer           summary_writer          Builds slot 39 from the frozen entries
Allocator                stripe_allocator        Free ring in SDRAM, reserves, open-stripe supply
Accumulators (3)         pq_accumulator          P and Q of the open stripes
Read path                read_path               Table lookup, member reads, read bus, link transmit
Write bus                write_bus_tree          Registered fan-out of write beats to 13 members, 3 accumulators
Read bus                 read_bus_tree           Registered fan-in of member read buffers
Register file            register_file           Registers for the link tunnel and the board port
Table arbiter            table_arbiter           SDRAM request ports, crossing to clk_sdram
=======================  ======================  ===================================================

Placement interface
-------------------

The placer proposes one placement at a time to the commit engine, which
applies the kill and drop rules and answers in order.

====================  =====  ======  =====================================================
Signal                Dir    Width   Meaning
====================  =====  ======  =====================================================
place_valid           in     1       A placement is proposed
place_ready           out    1       The commit engine takes it this cycle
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
writes_refused        out    1       Power fail or SDRAM fault: host writes are handed back
====================  =====  ======  =====================================================

The placer sends a block's page onto the write bus only after result_placed.
After result_seal it reads the frozen summary through the summary port and
places it in slot 39.

While writes_refused is high the placer proposes no placement and withdraws
a proposal that place_ready has not taken. It hands back the host write it
holds, and every one it takes afterwards, by pulsing rbuf_start and then
rbuf_done for the write's payload slot with no transfer, so the write credit
returns and the write is never completed. A host write answered with
result_placed low is handed back in the same way.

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
and up to eight sealed ones. Its index (0 to 15) is the stripe handle, which
the placer puts in member command tags (tag bits 3:0, with tag bit 7 clear for
the write path and set for the read path).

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

A slot whose data chunk sits on a member outside stripe_mask is placed as a
pad by the placer and its page is not written. P and Q take it as zeros. A
sealed stripe expects four durable pages from every member of its mask (its
data chunks, the summary, P and Q), so it commits after 4 × popcount(mask)
durable reports.

A carrier is an open stripe that the commit engine marks with stripe_pad
while it holds no block. The placer fills its 39 slots with zero pages, it
seals, and its summary records the horizon.

Member command tags
-------------------

Tag bit 7 selects the requester (0 placer, 1 read path). The placer puts the
stripe handle in bits 3:0 and the page kind in bits 5:4 (0 data or pad,
1 summary, 2 P, 3 Q). The read path puts the read slot in bits 3:0. Dones are
routed by bit 7. The placer and the read path share each member's command
queue through a round-robin arbiter, one command each in turn.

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
flush_done            out    1       Pulse when the tag at the flush request is complete
accepted_tag          in     32      Tag of the newest write taken from the link
accepted_valid        in     1
power_fail            in     1       Latched input, stops placement, seal, retirement and
                                     completion
host_stall            out    1       No open stripe accepts host blocks
horizon               out    48      Commit horizon
acknowledged          out    48      Acknowledged horizon A
next_seq              out    48
internal_error        out    1       Relocation compare-and-write mismatch, sticky
====================  =====  ======  =====================================================
