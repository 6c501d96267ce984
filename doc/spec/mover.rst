.. ============================================================================
.. mover.rst : relocation mover design
.. ============================================================================

Relocation mover
================

The relocation mover (``relocation_mover``) empties the victim stripes that
the host names with RELOCATE. For each victim it reads the summary, fetches
every page that the summary marks live, and offers each page to the placer
as a relocation with its source location. The commit engine decides at
placement whether the move is placed or dropped, by the rules of the commit
protocol, so the mover never writes the table and never frees a stripe. A
victim returns to the free ring through the free conditions of the commit
protocol once its valid count has reached zero. The mover runs on clk_core
and is reset by rst_core.

Victim sequence
---------------

Victims are taken from a queue of four in the order named. The steps for
each victim are listed below.

1. Slot 39 of the victim is fetched by stripe and slot through the read
   path's page fetch port, with dest READ_TO_MOVER and fetch number 8. As the
   beats arrive, words 0 to 62 pass a CRC-32, the blocks of words 4 to 23 are
   written into a 32 × 50 LUT RAM, and every entry that is live and of kind
   host or relocation sets its bit in a 39-bit pending mask.
2. The magic and version, the stripe index and the CRC are checked. A
   summary that cannot be read or fails a check ends the victim with no page
   fetched.
3. While the pending mask is not empty, one pending slot is chosen by the
   fetch order below, its bit is cleared, and its block is fetched by block,
   with fetch_expect set to {mapped, victim, slot}, into a free staging page
   (fetch numbers 0 to 7). A fetch is issued only once a page has been
   reserved for it, because the fetch port sends the beats of a page without
   backpressure.
4. A page that arrives (end status 0) is offered to the placer with its
   block and its source entry. A stale answer (status 1) frees the page at
   once and costs nothing more. An unreadable page (status 2) frees the
   page and is counted against its victim.
5. When the placer finishes a move, placed or dropped, the page is freed
   and fetch_release is pulsed with the read slot of that fetch.
6. Once the pending mask is empty, which is after the last slot of the
   order, the victim drains and the next victim starts at step 1. RELOC_DONE
   is queued with the draining victim's status when none of its pages is
   left. One victim drains at a time, so a victim whose mask empties while
   the one before it still drains waits for that answer first, and the
   answers keep the order of the queue.

Chunk k of victim v lies on member (v + 2 + k) mod 12, so two chunks are
always two members. The fetch order takes the first chunk after the
previous fetch's chunk, in turn over chunks 0 to 9, that holds a pending
slot, and the lowest pending page of that chunk. The previous fetch's chunk
is taken again only when no other chunk holds a pending slot. Every fetch
therefore goes to another member than the one before it whenever the
victim still has a live slot on another member, and a dense victim spreads
its fetches over all ten data members. The orders of some victims are
listed below, by slot.

=================================  ===================================================
Live slots of the victim           Fetch order
=================================  ===================================================
All 39                             0, 4, 8, ..., 36, 1, 5, ..., 37, 2, 6, ..., 38,
                                   3, 7, ..., 35
0, 1 and 5                         0, 5, 1
8 to 11 and 28                     8, 28, 9, 10, 11
Page 3 of chunks 0 to 8            3, 7, 11, ..., 35
20 to 23 (one member)              20, 21, 22, 23
=================================  ===================================================

The queue depth, the refusals and the status codes that the host sees are
given in the interface document (Bourges-RAID Stripe Redirector: Interface,
section Relocation).

The fetch by block registers a read in flight against the victim, exactly as
a host read does, and the read path keeps that registration until the
release of step 5. That registration is the hold of a pending move that the
commit protocol requires, so the victim cannot be freed and reopened while
its copy waits. The mover holds at most eight read slots, one for each
page, which are the eight slots that the read path keeps for fetches beside
the eight for host reads. The summary fetch of the next victim needs one of
those eight slots as well, so it can wait until a page of the victim before
it is released.

The stripe count used for the range check is the smallest
floor(SEC_COUNT / 32) − 1 over the present array members, limited to 2^20,
as at start-up. It is taken from the member status broadcast one member per
cycle through three register stages, so it follows a change of the member
set within 30 cycles.

Staging pages
-------------

A mover that keeps up with R MB/s of moves at a member read latency of L
needs R × L / 4 KiB pages waiting for members, and the placer holds up to
two more. The largest relocation share that the read figure of the
requirement allows is 150 MB/s, because every moved block is read once.
The latency of a member read was 147 µs at the full write load with the
fetches on two members (run record First sustained rate run, section 11,
run 26), so 150 MB/s needs 150 MB/s × 147 µs / 4 KiB = 5.4 pages in
flight, and 7.4 with the two at the placer. The mover has eight pages, which is also the number of read
slots that the read path keeps for fetches.

The eight pages take 8 × 512 × 72 bits in 16 EBRs, against 4 EBRs for the
two pages before. The memory plan of 194 EBRs (Derived sizes and margins,
section Memories) becomes 194 − 4 + 16 = 206 of the 208 in the device,
and the image that was last packed (190 EBRs) becomes 202.

Placer interface
----------------

The placer holds one move at a time, as it holds one host write, and reads
the page from the staging RAM as it reads the link receive buffer. It takes
the next move while it still reads out the one before, so it holds at most
two, and the mover names them by a one-bit tag that maps to the staging
page. The full pages are offered in turn from an offer register, and an
offer is made only while a tag is free. The signals are listed below.

=======================  ====  =====  ===================================================
Signal                   Dir   Width  Meaning
=======================  ====  =====  ===================================================
reloc_valid              out   1      A page is staged and offered
reloc_ready              in    1      The placer takes the offer this cycle
reloc_block              out   25     Logical block of the move
reloc_source             out   32     table_entry_t of the source, {1, victim, slot}
reloc_buffer             out   1      Tag of the move at the placer
reloc_read               in    1      Read one word of a staged page
reloc_read_buffer        in    1      Tag of the move read
reloc_word               in    9      Core word within the page
reloc_data               out   72     {check[7:0], data[63:0]}, two cycles after the read
reloc_finish             in    1      The move of reloc_finish_buffer is finished
reloc_finish_buffer      in    1      Tag of the finished move
reloc_placed             in    1      With reloc_finish: the move was placed
=======================  ====  =====  ===================================================

The placer proposes a move with kind relocation, reloc_block and
place_source set to reloc_source, into any open stripe that is not being
padded, host-capable or relocation-only. Like host blocks, moves take the
fullest open stripe that has a free member for one of its empty slots. When
a host write and a move are both waiting, the two kinds are placed in turn,
so neither can hold the other off. The page is read onto the write bus only
after result_placed, and the move is finished when the last word has been
read. A dropped move is finished at once. After power fail or an SDRAM fault
a held move is finished as dropped without a proposal, so every victim still
gets its RELOC_DONE.

The block and the source entry of a move are stored with its staging page
when the fetch is issued, and the offer register is loaded from that copy.
The next victim's summary rewrites the summary blocks while pages of the
victim before are still staged or at the placer, so a move never takes its
block or source from the summary blocks or the current victim.

While no open stripe accepts host blocks, host writes wait and moves keep
filling the relocation-only stripes. Host write descriptors wait in a queue
of four in the dispatcher, one for each receive buffer slot, so the RELOCATE
commands and reads behind them reach the core.

Storage
-------

The mover's storage is listed below.

=====================  ============  ===========================================
Store                  Size          Use
=====================  ============  ===========================================
Staging pages          4096 × 72     Eight pages, written by fetch beats, read
                                     by the placer with an output register
Summary blocks         32 × 50       Blocks of the victim being read, LUT RAM
Page moves             8 × 57        Block and source entry {1, victim, slot} of
                                     each staging page, registers
Pending mask           39            Live slots not yet fetched, registers
Victim queue           4 × 20        Stripe indices, registers
=====================  ============  ===========================================

Resources and timing
--------------------

The mover was synthesized and placed alone, out of context, at 125 MHz (a
third above the core clock) with ``SEED=N flow/ooc.sh <folder> mover`` on
seeds 1, 2 and 3. Yosys gives 2,090 LUT4, 53 CCU2C, 31 TRELLIS_DPR16X4,
1,156 flip-flops and 16 DP16KD. Counted as the requirement counts LUTs (a
CCU2C or a DPR16X4 is two), that is about 2,260 LUTs, against about 1,630
for the mover with two pages. With the summary writer (about 970 LUTs in a
separate synthesis with the same script) and the allocator (457), the unit
takes about 3,690 LUTs against the 3,500 of its row in the requirement,
and 16 EBRs against 4. The CRC step takes about a quarter of the mover's
LUTs.

The figures of the three seeds are listed below.

=====  ==========  ===========
Seed   Fmax (MHz)  At 125 MHz
=====  ==========  ===========
1      126.15      Met
2      125.06      Met
3      125.09      Met
=====  ==========  ===========

The worst path runs from the pending mask through the chunk search to the
previous fetch's chunk. The earlier versions are listed below. The two-page
mover met 177.65 to 181.55 MHz. In the first eight-page version the search
for the next full page ran through the offer's write enables in one cycle,
and as a loop over the eight offsets it mapped to a chain of ten LUTs.

=========================================  ==============  ===================
Version                                    Fmax (MHz)      Worst path
=========================================  ==============  ===================
CRC loop, stripe count in one cycle        82.9, 86.0      CRC
                                           (seeds 1, 2)
CRC masks, stripe count in one cycle       84.5, 83.5,     Stripe count
                                           84.7 (1 to 3)
Two pages, stripe count in three stages    177.65 to       Queue count
                                           181.55 (1-3)
Eight pages, offer search in one cycle     103.05 (1)      Full-page search to
                                                           page state enables
Offer search registered, loop of offsets   121.42 (1)      Full-page search
=========================================  ==============  ===================

Checks
------

The mover's unit testbench (``make unit-mover``) runs it against a stand-in
fetch port that serves summaries and pages from a model array, with stale
and unreadable answers, and a stand-in placer that applies the drop rules
of the commit engine, takes a second move while it reads out the first, and
reads every staged page. It checks every page word, that every hold is
released exactly once and only after its move is finished, that at most
eight fetches are in flight, the status of every RELOC_DONE, and the fetch
order: a page fetch names a live slot of the victim not yet fetched, goes
to the previous fetch's chunk only when no other chunk has a slot left, and
every live slot is fetched before the next summary. Its sparse victims are
live only in page 3, in four pages of one chunk and one of another, and
only in one chunk. The same target runs the commit engine's free queue
against a reference, with due heads held by reads set aside while the
stripes behind them are freed. The write-path unit testbench places, drops and
transfers moves, and fills relocation-only stripes with moves while host
writes wait.
