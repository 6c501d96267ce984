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

Victims are taken from a queue of four, one at a time and in the order
named. The steps for each victim are listed below.

1. Slot 39 of the victim is fetched by stripe and slot through the read
   path's page fetch port, with dest READ_TO_MOVER and fetch number 2. As the
   beats arrive, words 0 to 62 pass a CRC-32 and words 4 to 23 are written,
   without their zero bits, into a 32 × 56 LUT RAM of entries.
2. The magic and version, the stripe index and the CRC are checked. A
   summary that cannot be read or fails a check ends the victim with no page
   fetched.
3. Slots 0 to 38 are visited in order. Each entry that is live and of kind
   host or relocation is fetched by block, with fetch_expect set to
   {mapped, victim, slot}, into a free staging buffer. A fetch is issued only
   once a buffer has been reserved for it, because the fetch port sends the
   beats of a page without backpressure.
4. A page that arrives (end status 0) is offered to the placer with its
   block and its source entry. A stale answer (status 1) frees the buffer at
   once and costs nothing more. An unreadable page (status 2) frees the
   buffer and is counted against the victim.
5. When the placer finishes a move, placed or dropped, the buffer is freed
   and fetch_release is pulsed with the read slot of that fetch.
6. After slot 38, once both buffers are free, RELOC_DONE is queued with the
   victim's status.

The queue depth, the refusals and the status codes that the host sees are
given in the interface document (Bourges-RAID Stripe Redirector: Interface,
section Relocation).

The fetch by block registers a read in flight against the victim, exactly as
a host read does, and the read path keeps that registration until the
release of step 5. That registration is the hold of a pending move that the
commit protocol requires, so the victim cannot be freed and reopened while
its copy waits. The mover holds at most two read slots, one for each buffer,
and the read path keeps eight of its sixteen slots for host reads.

The stripe count used for the range check is the smallest
floor(SEC_COUNT / 32) − 1 over the present array members, limited to 2^20,
as at start-up. It is taken from the member status broadcast one member per
cycle through three register stages, so it follows a change of the member
set within 30 cycles.

Placer interface
----------------

The placer holds one move at a time, as it holds one host write, and reads
the page from the staging buffer as it reads the link receive buffer. The
signals are listed below.

=======================  ====  =====  ===================================================
Signal                   Dir   Width  Meaning
=======================  ====  =====  ===================================================
reloc_valid              out   1      A page is staged and offered
reloc_ready              in    1      The placer takes the offer this cycle
reloc_block              out   25     Logical block of the move
reloc_source             out   32     table_entry_t of the source, {1, victim, slot}
reloc_buffer             out   1      Staging buffer that holds the page
reloc_read               in    1      Read one word of a staging buffer
reloc_read_buffer        in    1      Buffer of the read
reloc_word               in    9      Core word within the page
reloc_data               out   72     {check[7:0], data[63:0]}, two cycles after the read
reloc_finish             in    1      The move of reloc_finish_buffer is finished
reloc_finish_buffer      in    1      Buffer of the finished move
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
Staging buffers        1024 × 72     Two pages, written by fetch beats, read by
                                     the placer with an output register
Summary entries        32 × 56       Entries of the victim being moved, LUT RAM
Victim queue           4 × 20        Stripe indices, registers
=====================  ============  ===========================================

Resources and timing
--------------------

The mover was synthesized and placed alone, out of context, at 125 MHz (a
third above the core clock) with ``SEED=N flow/ooc.sh <folder> mover`` on
seeds 1, 2 and 3. Yosys gives 1,450 LUT4, 56 CCU2C, 33 TRELLIS_DPR16X4,
666 flip-flops and 4 DP16KD. Counted as the requirement counts LUTs (a CCU2C
or a DPR16X4 is two), that is about 1,630 LUTs. With the summary writer
(about 970 LUTs in a separate synthesis with the same script) and the
allocator (457), the unit takes about 3,060 of its 3,500 LUTs and all 4 of
its EBRs. The CRC step takes about a third of the mover's LUTs.

The figures of the three seeds are listed below.

=====  ==========  ===========
Seed   Fmax (MHz)  At 125 MHz
=====  ==========  ===========
1      178.38      Met
2      177.65      Met
3      181.55      Met
=====  ==========  ===========

The earlier versions missed the target, as listed below. The CRC written
as a loop over bits was mapped to a chain of about 20 LUTs, and the stripe
count went through the member multiplexer, a subtraction and a comparison
in one cycle.

=========================================  ==============  ===================
Version                                    Fmax (MHz)      Worst path
=========================================  ==============  ===================
CRC loop, stripe count in one cycle        82.9, 86.0      CRC
                                           (seeds 1, 2)
CRC masks, stripe count in one cycle       84.5, 83.5,     Stripe count
                                           84.7 (1 to 3)
CRC masks, stripe count in three stages    See above       Queue count
=========================================  ==============  ===================

Checks
------

The mover's unit testbench (``make unit-mover``) runs it against a stand-in
fetch port that serves summaries and pages from a model array, with stale
and unreadable answers, and a stand-in placer that applies the drop rules
of the commit engine and reads every staged page. It checks every page word,
that every hold is released exactly once and only after its move is
finished, that at most two fetches are in flight, and the status of every
RELOC_DONE. The write-path unit testbench places, drops and transfers moves,
and fills relocation-only stripes with moves while host writes wait.
