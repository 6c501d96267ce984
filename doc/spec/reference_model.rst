.. ============================================================================
.. reference_model.rst : bit-exact reference model and scoreboard
.. ============================================================================

Reference model
===============

The reference model is a C++17 library that defines the expected result of
every rule in this specification that a testbench can observe. It computes
parity, SECDED check bits and CRCs bit-exactly as ``raid_pkg`` does, builds and
checks summaries and membership records, and runs the commit protocol at block
level, from placement to start-up, with the member pages kept as durable or
pending so that a power cut leaves what a device would. A scoreboard on top of
it judges what the host sees: every read must return old or new data, and
every completed write must survive a power cut. The top-level testbench
reaches the library through DPI-C.

Sources
-------

The library and its tests are listed below. Everything builds with g++ and no
other library.

==========================  ====================================================
File                        Contents
==========================  ====================================================
ref/gf256.{h,cpp}           GF(2^8), polynomial 0x11D, log and antilog tables
ref/parity.{h,cpp}          Rotation, P and Q, solve of any one or two erasures
ref/secded.{h,cpp}          Extended Hamming (72,64) encode and decode
ref/crc32.{h,cpp}           CRC-32, word-serial and table-driven
ref/summary.{h,cpp}         Summary, membership record, table entry, stripe record
ref/array_model.{h,cpp}     Commit protocol model and start-up rebuild
ref/scoreboard.{h,cpp}      Data seeds and host-level checks
ref/dpi.cpp                 DPI-C entry points
tests/ref/test_main.cpp     Unit and scenario tests
tests/ref/gen_vectors.cpp   Generator of tests/cases/ref/vectors.txt
tests/ref/ref_dpi_tb.sv     Library and vectors against raid_pkg, in Verilator
mk/ref.mk                   Build and test targets, REF_DPI_SRCS
==========================  ====================================================

Arithmetic and formats
----------------------

The arithmetic follows the data layout section. Multiplication uses log and
antilog tables over the generator 0x02 and is checked against the
shift-and-add loop of ``gf_mul``. The solve treats every byte offset as one
codeword. One missing data chunk is taken from P, or from Q when P is also
missing. Two missing data chunks i and j are found from the partial sums
P' and Q' of the survivors as

   D_i = (Q' + g^j · P') / (g^i + g^j),   D_j = P' + D_i

and a missing P or Q is recomputed from the full data. SECDED decode matches
``secded_decode``: a syndrome above 71 is uncorrectable, a nonzero syndrome
with odd parity corrects the named bit (no data bit when it names a check
bit), a nonzero syndrome with even parity is uncorrectable, and a zero
syndrome with odd parity is a corrected error in check bit 7. Summaries are
kept at start-up on magic, CRC and stripe index alone. A separate format
check rejects nonzero reserved bits and live pad or empty entries.

Data seeds
----------

Every 64-bit word of a block written by a testbench is a function of the
logical block b, the write tag t and the word index w, so any word read back
names the write it came from. The fields are packed and mixed as follows.

===========  =====================================================
Bits         Field of the packed word
===========  =====================================================
24:0         Logical block b
56:25        Write tag t
63:57        w mod 128
===========  =====================================================

The data word is ``fmix64(packed XOR (w × 0x9E3779B97F4A7C15))``, with the
product taken modulo 2^64 and ``fmix64`` the MurmurHash3 finalizer
(``x ^= x >> 33; x *= 0xFF51AFD7ED558CCD; x ^= x >> 33;
x *= 0xC4CEB9FE1A85EC53; x ^= x >> 33``). The finalizer is a bijection, so
``seed_decode`` inverts it, recovers b and t and checks the low bits of w. A
page reads as the write (b, t) only when all 512 words agree, as unmapped when
all are zero, and as corrupt otherwise. Write tags must be unique within a
test, across power cuts too, because a read is matched to its write by tag.

Array model
-----------

The model holds thirteen member positions, each with a durable and a pending
incarnation per page and two membership record copies. An incarnation is one
fill of a stripe, and it records for every slot the block and tag it holds, so
parity holds for a stripe exactly when every present member's pages carry the
same durable incarnation. A page solved from survivors of different
incarnations is treated as garbage, which is what a solver produces and what
a summary CRC rejects. The volatile state is what the image keeps in SDRAM and
block RAM: the table, stripe records and counts, the free ring, open and sealed
stripes with their entries, horizons, tags, timers and reads in flight.

The model is driven by the calls below. After every call it retires committed
stripes in sequence order, walks the start-up steps, runs the flush and places
waiting host writes.

=============================  ==================================================
Call                           Effect
=============================  ==================================================
``host_write(b, t, acc, k)``   Places a host block, in accumulator acc and data
                               chunk k when given, or waits in the receive queue
``relocate(v)``                Queues a move of every slot of v whose table entry
                               still points at it
``mover_step(acc, k)``         Places or drops the oldest move
``read_begin(b)``              Looks up b and registers the read in flight
``read_end(h)``                Reads the page, solving it when its member is
                               absent, and releases the registration
``flush()``                    Host flush
``advance_time(us)``           Runs the flush timer
``make_durable(id)``           A member reports one page or record write durable
``remove_member(m)``           Member failure: pending writes dropped, record
                               rewritten with a new generation
``cut_record_writes(w, m)``    A mem reset answers the record writes in flight:
                               each lands or not as ``w`` decides, member m's
                               is torn, and the generation is given up
``erase_member(m)``            A blank device in the member's place
``power_fail()``               Latches the power-fail input
``power_cut(lands)``           Each pending write lands or not, as ``lands``
                               decides, and the volatile state is lost
``start_up()``                 Start-up steps 1 to 10
=============================  ==================================================

Placement defaults
------------------

Which open stripe and which data chunk take a block depends on the member
write buffers, so the model takes both from the caller. When they are not
given it uses the fullest open stripe that accepts the block, the lowest
accumulator on a tie, and the lowest data chunk with a free page. Pages of one
chunk always fill in order. An open stripe is allocated when the first block
for it arrives, never ahead. It accepts relocation blocks only when the free
count after the allocation is at most four, a host block never opens such a
stripe, and no open stripe takes the last free stripe. Slots on members
outside the stripe's open mask are pads from the start and are not written.

Rules the specification leaves open
-----------------------------------

The model decides the points below. Each decision is the reading that a user
of the image would expect and that the protocol needs to stay safe.

==========================  ========================================================
Point                       Decision in the model
==========================  ========================================================
Filler slots                Flush padding, carriers, reseals and the start-up
                            carrier all use pad entries, written as zero pages on
                            present members. The empty kind is never written.
Present mask                Summary mask is the open mask less members gone at the
                            seal. Stripe record mask is that less members gone at
                            retirement. At start-up it is the summary mask within
                            the newest member set.
Retiring count              The retiring stripe counts the live entries it wrote.
                            An entry rejected as an internal error is not counted.
Acknowledged horizon        A rises when the stripe that records the horizon
                            retires, in sequence order, not when it commits.
Flush timer                 Counts while a placed host or relocation block is
                            unacknowledged, restarts at every seal and at expiry,
                            and clears while nothing counts. Without the restart
                            at a seal, sustained writes would be padded every
                            timer period.
Flush step 2                Held until the commit horizon reaches the highest
                            sealed number. A carrier is then sealed only when a
                            data stripe is unacknowledged, and waits for a free
                            stripe when there is none.
Free ring order             Stripes freed in one step join the ring in ascending
                            index. Start-up builds the ring in ascending index. A
                            freed stripe's record is cleared.
Power fail                  Host writes and moves are refused, reads continue, and
                            the completed tag stays where it was.
Power cut                   A page write lands whole or not at all.
Membership at start-up      The identity of more than half of the copies with
                            good magic, CRC and position names the array. Its
                            newest copy held by more than half of the trusted
                            members of its set gives the set. Only members with a
                            good copy of their own with that identity are
                            trusted. Formation, durability and the numbers of
                            new generations follow the membership record in the
                            data layout. A formation writes generation 1, again
                            after a cut, and then generation 2.
Start-up steps 9 and 10     All stale stripes are resealed together once the
                            start-up carrier has retired. Host writes are accepted
                            once the step 10 carrier has retired.
Blank array                 Sequence numbers start at 1, and H = M = 0.
Three members absent        Host writes are refused.
==========================  ========================================================

Start-up stripe supply
----------------------

Taken literally, steps 8 and 10 each take a free stripe. A power cut after
step 8 and before the step 10 carrier commits leaves the start-up carrier
stale (its number is above H), so the next start-up takes yet another free
stripe, and the stale set grows by one stripe for every such cut. Once the
free ring is empty start-up cannot seal its carrier and the image never
becomes ready. The model therefore seals the start-up carrier in a stale
stripe when one exists that is not the only stripe recording H, and falls back
to a free stripe otherwise. Step 10 takes a free stripe, or rewrites the
step 8 stripe in place when none is left, which is safe because every
resealed stripe then records H. The literal rule stays available as a model
option, and the test ``startup_repeated_cuts`` shows both behaviours on a
12-stripe array.

Scoreboard
----------

The scoreboard sees only host traffic. The testbench reports every write
sent, every completed tag received, every read issued and returned, every
power cut and every start-up. The rules it applies are listed below.

==============================  ====================================================
Rule                            Check
==============================  ====================================================
Completed tag                   Never moves back and never passes the last tag sent
Read floor                      A read returns the newest write with a tag up to the
                                completed tag at issue, or a later write, or zeros
                                when no write qualifies
Monotonic reads                 A read issued after another read returned never
                                returns an older write than that read did
Read data                       All 512 words decode to one write of the same block,
                                or all are zero
Power cut                       The floor falls back to the newest acknowledged
                                write, because a write that was read back but never
                                acknowledged may be lost
Start-up                        The first read of a block after start-up fixes which
                                unacknowledged writes survived, and the others may
                                never be read again
==============================  ====================================================

The start-up check rebuilds steps 1 to 6 from the sectors that the testbench
reads off its member models, so the expected table, stale set, counts, records
and free ring can be compared with the image directly.

DPI functions
-------------

The functions exported to SystemVerilog are listed below. A ``bit`` vector
argument is passed as ``svBitVecVal``, with core word w in bits 64·w + 63 to
64·w.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Function
     - Use
   * - ref_gf_mul, ref_gf_inverse, ref_q_coefficient
     - GF(2^8) and Q coefficients
   * - ref_pq_word, ref_solve_word
     - P and Q of ten words, solve of twelve words
   * - ref_data_member, ref_p_member, ref_q_member
     - Rotation by stripe index
   * - ref_secded_encode, ref_secded_decode
     - SECDED (72,64)
   * - ref_crc32_word
     - One CRC-32 word step, uninverted
   * - ref_summary_build, ref_summary_check, ref_summary_decode
     - Summary sector, check code 0 good, 1 magic, 2 CRC, 3 stripe index
   * - ref_membership_build, ref_membership_check
     - Membership record sector
   * - ref_table_entry, ref_stripe_record
     - SDRAM words
   * - ref_seed_word, ref_seed_decode
     - Data seeds
   * - ref_sb_reset, ref_sb_host_write, ref_sb_completion, ref_sb_read_issue,
       ref_sb_read_check, ref_sb_power_cut, ref_sb_start_up, ref_sb_error_count,
       ref_sb_last_error, ref_sb_block_count, ref_sb_block_at
     - Scoreboard. Completion and read checks give 1 on a pass, and
       ref_sb_start_up gives the number of blocks still to be read back.
   * - ref_su_begin, ref_su_membership, ref_su_summary, ref_su_finish,
       ref_su_member_set, ref_su_table_entry, ref_su_stale, ref_su_valid_count,
       ref_su_stripe_record, ref_su_free_count, ref_su_free_at
     - Start-up steps 1 to 6 from sectors

Tests
-----

``make -f mk/ref.mk ref-test`` runs four checks. The unit tests must end with a
line ``N passed, 0 failed``. A build with ``-DREF_FAULT_COEFFICIENT``, which
gives Q the base 0x03, must finish its tests with at least one failure. The
vectors regenerated by ``gen_vectors`` must equal the committed
``tests/cases/ref/vectors.txt``. The Verilator testbench compares the vectors
and the DPI functions with ``raid_pkg``, drives the scoreboard and the start-up
check through their DPI imports, and must also reject a copy of the vectors
with one product changed. The unit tests are grouped as follows.

=============================  =====================================================
Group                          Tests
=============================  =====================================================
Arithmetic                     Field axioms over all pairs, known products and
                               coefficients, P and Q known answers, solve of every
                               single and double erasure, SECDED at every single
                               and double error, CRC-32 of "123456789"
Formats                        Summary and membership round trips and rejection,
                               SDRAM word packing, data seeds, scoreboard rules
Design review cases            R1, R2 (same and different stripes, both orders),
                               R3, R4, R5, R6 (nothing open, slow member, stripe
                               boundary), R7
Protocol cases                 Start-up carrier, reseal horizon, killed-write
                               completion, relocation reserve, free conditions,
                               flush timer on an idle array
Power cuts                     Cuts at chosen points of a stripe and of start-up
                               steps 8 to 10, repeated start-up cuts, and twelve
                               seeds of 6,000 random steps with cuts, member
                               removal and relocation under the scoreboard
=============================  =====================================================

Not modelled
------------

The model has no timing. It does not limit the sealed stripes in flight to
eight, does not model accumulator swap, uncorrectable accumulator errors,
member errors other than removal, the relocation-done report, credits, the
link or the rebuild into the spare. A relocation entry rejected as an internal
error stays live in its summary, so a start-up would apply it although the
table at run time did not, and the model reports the error flag only.
