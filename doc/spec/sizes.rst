.. ============================================================================
.. sizes.rst : derived sizes, rates and margins
.. ============================================================================

Derived sizes and margins
=========================

The figures in this section are computed from the rules of this specification
and the assumed device speeds of the requirement (45 MB/s write and 80 MB/s
read per member). Measured figures are given in the run records with the run
that made them.

Rates
-----

A host write packet is 4 header words, 1024 payload words and a CRC word, so
4,116 bytes carry one 4 KiB block and take 6.86 µs on a 600 MB/s link
direction. A stripe carries 39 blocks and a summary in 40 data pages and eight
parity pages. At 300 MB/s of block writes the image seals 1,878 stripes per
second. The load on each resource at 300 MB/s of writes and 150 MB/s of reads
is listed below.

=====================  ==========  ====================================================  ======
Resource               Capacity    Load (MB/s)                                           Use
=====================  ==========  ====================================================  ======
Link receive           600 MB/s    301.5 writes, 0.7 read requests, 0.7 link control     50.5%
Link transmit          600 MB/s    150.7 read data, 1.5 completions, 2.2 link control    25.7%
Write bus              750 MB/s    300 data, 7.7 summary, 61.5 parity                    49.2%
Read bus               750 MB/s    150 data                                              20.0%
Member bus             100 MB/s    30.8 write, 12.5 read, with command overhead          53.2%
Member device          none        30.8 / 45 + 12.5 / 80                                 84.0%
SDRAM                  8.3 M op/s  187 k operations per second                           2.2%
=====================  ==========  ====================================================  ======

The requirement gives 82% device busy. The summary slot adds 2.5% to the
writes, which gives 84%. The commands around each page (CMD23, CMD25 or
CMD18, the CRC token and the status poll) add about 4.5 µs per page, which
gives the bus use of 53.2% above and raises the member's occupancy to 88.8%
(eMMC members, rate).

The SDRAM load counts a compare-and-write and a count update per block written, two record words per stripe, and a table read per
read and per move. Every SDRAM operation is taken as 15 cycles at 125 MHz, the
worst case of an atomic operation on a closed row.

Write credits and the receive buffer
------------------------------------

The receive buffer holds four payloads, so each credit must come back within
4 × 4 KiB / 300 MB/s = 54.6 µs. The loop is budgeted below. The host's
turnaround is an assumed figure.

===========================================  ===========
Step                                         Time
===========================================  ===========
Write packet on the wire                     6.86 µs
Receive, CRC check, hand-over to the core    0.3 µs
Wait for the write bus (one page ahead)      5.46 µs
CREDIT behind an outgoing read packet        6.86 µs
CREDIT packet and receive at the host        0.1 µs
Host turnaround (assumed)                    10.0 µs
Total                                        29.6 µs
Margin against 54.6 µs                       25.0 µs
===========================================  ===========

Replay buffer and acknowledgement
---------------------------------

The replay buffer holds 16 KiB, almost four read packets. At the full link
rate it drains in 27.3 µs, and the acknowledgement loop below must close in
that time for the transmitter never to wait.

===========================================  ===========
Step                                         Time
===========================================  ===========
Read packet on the wire                      6.86 µs
Peer receive and CRC check (assumed)         1.0 µs
ACK coalescing at the peer                   1.0 µs
ACK behind a write packet from the peer      6.86 µs
ACK packet and receive                       0.1 µs
Total                                        15.8 µs
Margin against 27.3 µs                       11.5 µs
===========================================  ===========

Seal to swap
------------

With 300 MB/s spread over three open stripes each stripe fills in about
1.6 ms, and because the placer fills the fullest open stripe first the three
seal about 0.53 ms apart. On the seal the summary is built from the frozen
entries (64 words, under 1 µs) and must wait for the write buffer of the
member of slot 39. That member can be draining up to four parity pages of an
earlier stripe at device speed (95.5 µs a page), so the wait is at most about
382 µs, and the summary then crosses the write bus in 5.46 µs. The worst
seal-to-swap time is therefore about 390 µs, a quarter of a stripe's fill
time, during which the other two accumulators take the blocks. The drain of
the previous stripe sends four P and four Q pages at device speed, so it ends
within about 382 µs, before the next swap of the same accumulator.

Stripes in flight
-----------------

The commit engine names a stripe by one of its 16 handles from the grant of
the open stripe until its sequence number is acknowledged. Open, sealed and
retired stripes share the handles. An ordinary open stripe is granted only
while two handles are free, so the last one is always left for a carrier,
and at most three stripes are open, one per accumulator. With no stripe open
and none retired every handle can hold a sealed stripe, so at most 16
stripes are sealed and unretired, and the block index holds at most
16 × 39 = 624 live entries. The limit on sealed stripes in flight is
therefore 16 (``SEALED_LIMIT`` of the commit engine). The engine asserts in
simulation that its seal pointer never runs more than 16 ahead of its
retire pointer. A limit of eight would have to hold back the placement that
fills a 39th slot, and the placer, which also places the summaries and
drains the parity of the sealed stripes, would then wait on stripes that
only it can finish.

Sequence numbers and tags
-------------------------

The 48-bit sequence number takes 4,700 years to wrap at 1,878 seals per
second, and the 45 bits kept in SDRAM take 590 years. Write tags are 32 bits
and wrap after 16 hours at the full write rate. They are compared in
serial-number arithmetic, which is safe while fewer than 2^31 writes are
outstanding. The image holds at most 624 block entries in flight (stripes
in flight, below), and the host must keep fewer than 2^16 writes outstanding. Link sequence
numbers are 12 bits with at most 64 packets in the replay buffer.

Capacity
--------

A 16 GB member (16 × 10^9 bytes) has 976,562 chunks, one of which holds the
membership record, so the array has 976,561 stripes and 38.1 million block
slots for 29.4 million logical blocks. A full logical space therefore leaves
22.9% of the slots free for garbage collection. A member with a smaller
SEC_COUNT lowers the stripe count for the whole array, and the 20-bit stripe
index allows up to 2^20 stripes.

Start-up time
-------------

Start-up at full size is set by the summary pages read from the members and
by the table requests of the second pass. The figures below are for 2^20
stripes with every slot of every summary live, the worst case, so that
29,360,128 entries map a block for the first time and the other 11,534,336
of the 40,894,464 entries each replace one.

The page reads come from eight fetches in flight, the read path's share of
its read slots, on eight different members, because consecutive stripes
hold slot 39 on consecutive members. A member reads a 4 KiB page in 51 µs at
80 MB/s, so a page arrives every 6.4 µs. An entry is applied one at a time,
with the arbiter's isolated read time of 203 ns (19 cycles) when another row
is open. A first mapping is a table read and a write with the rebuild's own
registers and steps, about 26 cycles. A replacement adds the two record
reads, the registered comparison and the count update, about 58 cycles.
Both include the cycle of the rebuild's request register, which the rebuild
unit test measured at about one cycle an entry (scenario "apply bound, first
mappings": 22,125 cycles for 1,000 entries without the register and 23,177
with it).

The steps take the times below.

=====================  ==================================================  ========
Step                   Work                                                Time
=====================  ==================================================  ========
Clear                  31.5 million sequential words at 92 million words    0.34 s
                       per second (SDRAM controller, measured)
Pass one               2^20 pages at 6.4 µs                                 6.7 s
Pass two               29.4 million × 26 cycles and 11.5 million × 58        15.3 s
                       cycles, with its 6.7 s of page reads alongside
Ring                   2^20 record pairs, about 20.5 cycles each            0.23 s
Steps 8 to 10          At most 18 stripes one after the other, each about    0.01 s
                       0.5 ms (16 KiB a member at 45 MB/s)
Total                                                                      22.6 s
=====================  ==================================================  ========

This is above the plan's estimate of 10 to 20 s, because the entries are
applied one at a time. Two entries in flight with a check for a repeated
block would about halve pass two.

At test capacity (32 stripes, 1,024 table entries, test members) the first
start-up after a cut in the top-level run r4 took the times below, from the
start of the table clear. Two stale stripes were resealed and step 8 was
skipped, so steps 8 to 10 sealed three stripes.

=====================  ==========
Step                   Time
=====================  ==========
Clear                  12.6 µs
Pass one               264.5 µs
Pass two               65.6 µs
Ring                   11.1 µs
Steps 8 to 10          1,495.7 µs
Total                  1,849.5 µs
=====================  ==========

The rebuild unit test (``make -f mk/unit_rebuild.mk``, scenario "apply
bound, replacing") applied 1,560 entries, 536 of them compared and 1,560
written, in 63,537 cycles (41 cycles an entry) against an SDRAM model of
21 cycles a random read.

Memories
--------

The block RAMs are assigned as follows.

=====================================  ======  ========================================
Unit                                   EBRs    Basis
=====================================  ======  ========================================
Accumulators (3)                       96      2 buffers × (P + Q) × 2048 × 72 bits
Member buffers (13)                    52      4 KiB write + 4 KiB read, 72-bit core port
Host link                              16      16 KiB receive + 16 KiB replay
Commit engine                          12      Block index and stripe table
Two-erasure solvers (2)                8       One page of syndromes each
SDRAM controller and table arbiter     4       Request and response FIFOs
Allocator, mover, summary writer       16      Eight move staging pages of 512 × 72 bits
Start-up rebuild                       2       Entry store, 16 fetches × 32 × 64 bits
Total                                  206     of 208
=====================================  ======  ========================================

The requirement estimates 146 EBRs. The difference is the member buffers
(52 against 12, derived in the plan from the 72-bit core port and the 4 KiB
page), the link buffers (16 against 8, from the four receive credits and
the 16 KiB replay buffer) and the mover's eight staging pages (16 against 4,
derived in the mover chapter from the relocation rate and the member read
latency).

The LUT estimate of the plan is 49,300: the requirement's 47,900 for twelve
members plus 1,400 for the thirteenth member controller, which is built from
the start. Measured counts are in the run records.
