.. ============================================================================
.. link.rst : host link framing, packets and flow control
.. ============================================================================

Host link
=========

Lanes and words
---------------

Each direction has eight data lanes and a forwarded clock at 300 MHz. The
transmitter places the clock edges in the centre of the data eye (90 degrees).
Every lane carries 600 Mb/s, geared 1:4 by IDDRX2F and ODDRX2F to four bits per
150 MHz cycle, so each direction moves one 32-bit link word per cycle. Lane l
carries bits 4·l + 3 to 4·l of the word, bit 4·l first on the wire.

Training
--------

Training runs after reset and after a lost or restarted clock. The transmitter
of each side sends training words until its own receiver is aligned and it
has seen the peer's aligned flag.

==================  ===========================================================
Word                Meaning
==================  ===========================================================
0xFFFF_FFFF         TS1 marker, sent while the sender's receiver is not aligned
0x0000_0000         TS2 marker, sent once the sender's receiver is aligned
0xAAAA_AAAA         Fill word, alternating with 0x5555_5555
==================  ===========================================================

A training set is 16 words: the marker word followed by 15 fill words, of
which words 2 and 4 carry the session numbers of the sending side (section
Sessions). Every lane sees a marker nibble (F or 0) and then only fill
nibbles 0xA and 0x5, so the receiver can set its delay on the transitions,
find the nibble boundary from the marker and measure the lane skew in whole
cycles from the marker position.

==========  ===================================================================
Set word    Contents
==========  ===================================================================
0           Marker, TS1 or TS2
1, 3, 5-15  0xAAAA_AAAA in odd words, 0x5555_5555 in even words
2           Own session number S
4           Peer session number P of the sender's link state, 0 for none
==========  ===================================================================

A session number is sent one bit per lane. Bit l of the number is lane l's
nibble of the word, 0xA for 1 and 0x5 for 0, so the number 0 is the plain
fill word. Session numbers run from 1 to 255.

The receiver aligns each lane in three steps: it sweeps the DELAYF taps for
the widest stable window and takes its centre, it slips the IDDRX2F word
boundary until the marker nibble is found whole, and it delays each lane by
whole cycles until the markers of all eight lanes line up. Skew up to three
cycles (20 ns) is absorbed. The link is up at a side when its receiver is
aligned and it has received eight consecutive TS2 sets. The side then sends
eight more TS2 sets and starts sending idle words and packets.

Idle and framing
----------------

After training the stream is a sequence of packets separated by any number of
idle words 0x0000_0000, including none. A packet starts with a header word
whose top byte is 0xFB (transaction) or 0xFC (link control) and has a fixed
length, so the receiver frames by the length field. After training the
receiver hunts: it waits for at least two consecutive idle words and then
takes the next word with a start byte as a header. The transmitter sends at
least two idle words before every replay and after every retrain, so a
hunting receiver finds the first packet.

A packet whose header is good is framed by its length to the end, whatever
its CRC, and the next word is taken as idle or a header. A receiver that
hunted after a bad CRC could take a packet image inside a following WRITE
payload for a packet, because a payload may hold any pattern. A bad header
leaves no length to frame by, so the receiver drops the packet and asks its
PHY to retrain (``rx_retrain``). Its transmitter then goes quiet, the peer
loses the clock and retrains as well, and both sides hunt after training.

The header checks of word 0 are the start byte, a type that the start byte
and the direction allow, and a length that matches the type. Word 1 must have
bits 19:0 zero, and a link control packet must also have a zero sequence
number. A word that is neither idle nor a valid header where a header is due
counts as a bad header.

Packet layout
-------------

Every packet has four header words, a payload of 0 or 1024 words and one
CRC word.

======  ========  =============================================================
Word    Bits      Field
======  ========  =============================================================
0       31:24     Start byte, 0xFB transaction, 0xFC link control
0       23:16     Type
0       15:0      Payload length in words (0 or 1024)
1       31:20     Sequence number (transactions), zero for link control
1       19:0      Zero
2       31:0      Tag (write tag, read tag, register address, or value)
3       31:0      Argument (logical block, register data, stripe index)
4...    31:0      Payload, 1024 words for a 4 KiB block
last    31:0      CRC-32 over the header and payload words
======  ========  =============================================================

Each 32-bit word enters the CRC as four bytes, least significant first. The
CRC is the reflected polynomial 0xEDB88320 with initial value and final XOR
0xFFFF_FFFF.

The packet types are listed below.

=====  ==========  ==========  ========  ===========  ==============================
Type   Name        Direction   Payload   Tag          Argument
=====  ==========  ==========  ========  ===========  ==============================
0x01   WRITE       to sled     1024      write tag    logical block
0x02   READ        to sled     0         read tag     logical block
0x03   REG_WR      to sled     0         address      data
0x04   REG_RD      to sled     0         address      zero
0x05   FLUSH       to sled     0         zero         zero
0x06   RELOCATE    to sled     0         zero         victim stripe index
0x41   RD_DATA     to host     1024      read tag     logical block
0x42   RD_ERR      to host     0         read tag     status
0x43   WR_DONE     to host     0         zero         completed write tag
0x44   REG_DATA    to host     0         address      data
0x45   FLUSH_DONE  to host     0         status       completed write tag, or zero
0x46   EVENT       to host     0         new events   pending events
0x47   RELOC_DONE  to host     0         zero         victim stripe index and status
0xC1   ACK         both        0         seq in 11:0  zero
0xC2   NAK         both        0         seq in 11:0  zero
0xC3   CREDIT      to host     0         limits       zero
=====  ==========  ==========  ========  ===========  ==============================

The ACK and NAK argument word is zero. A CREDIT tag holds the write limit in
bits 15:8 and the command limit in bits 7:0, and bits 31:16 are zero. The
EVENT tag holds in bits 7:0 the bits of EVENT_STATUS AND EVENT_MASK that are
set and were not set in that value when the previous EVENT was taken, and the
argument holds EVENT_STATUS AND EVENT_MASK. Both are taken in the cycle the
EVENT is taken, so raises while it waits merge into it, and enabling a
pending bit in EVENT_MASK sends one. A bit raised again while it is still set
sends no EVENT, so a host clears the bit before it reads the registers that
it reports on (MEMBER_FAILED for bit 2). Bits 31:8 of both are zero.

The logical block of a WRITE or READ must lie below the number of table
entries, which is 29,360,128 (table entry, data layout) or the LOGICAL_BLOCKS
of a build with a shorter table. The image does not check it. Bits 31:25 are
ignored, and a block from 0x1C0_0000 to 0x1FF_FFFF would address the stripe
records, the free ring or the start-up scratch (SDRAM map). In a build with a shorter table, start-up does not clear the entries
above it, so an entry written there before a core reset is found again by
the rebuild and can free a stripe that holds acknowledged blocks.

Sequence numbers, ACK and NAK
-----------------------------

Transaction packets carry a 12-bit sequence number, one more for each new
packet modulo 4096. A replayed packet keeps its number. The receiver keeps the
next expected number E and applies the following rules.

* A packet with a good CRC and number E is accepted, E advances and an ACK is
  due.
* A packet with a good CRC and a number up to 2048 behind E is a duplicate. It
  is dropped and an ACK is due.
* A packet with a bad CRC, a bad header or a number ahead of E is dropped, and
  a NAK naming E − 1 is due once. No further NAK is raised until a packet is
  accepted or the link retrains. A WRITE with number E whose tag is not one
  more than the tag of the last WRITE accepted is dropped in the same way.
* An accepted packet cancels a NAK that is due but not yet sent, and an ACK is
  sent in its place. A duplicate does not cancel a waiting NAK.

The tag rule is a second guard against a packet image taken from a payload.
The first WRITE accepted after a link reset, a core reset or a session
restart is taken whatever its tag, because the host then resends from its
last completion, and the rule applies from the next one. The first REG_WR of
RESUME accepted after the receiver sees a core reset, with data T, makes
T + 1 the tag that the next WRITE must carry, because the host resends from
there after a core reset (registers, write hold). The core takes commands in
the order accepted, so this is normally the RESUME that ends the write hold.
A later RESUME leaves the tag order unchanged. A RESUME still in the command
queue when a core reset comes is taken by the core after the reset and ends
its hold with its older T, while the receiver applies T + 1 from the host's
next RESUME. The writes that the host then resends from T + 1 repeat writes
already placed, which only holds the completed tag back until they complete,
because the newest data of every block lands last.

ACK and NAK name the last accepted number and acknowledge every packet up to
it, so a NAK also acknowledges. Link control packets are sent between packets
only. An ACK that falls due is sent at the next packet boundary, which is
within 1 µs unless a packet in progress ends later. ACKs that fall due before
that boundary are merged into one, which names the newest number.

The cancel rule is needed because a NAK can wait up to 7 µs behind an RD_DATA
packet in progress. Without it the NAK leaves after the replayed packet has
been accepted, the next bad packet raises a second NAK with the same number,
and the peer replays the same packets twice.

The transmitter keeps every transaction packet until it is acknowledged. It
takes a number n in an ACK or NAK as valid when n lies in
[oldest unacknowledged − 1, next − 1]. A valid n releases every packet up to
n. A number outside that range names no packet that was sent and is ignored.
A NAK, and a replay timer of 50 µs without progress while packets are
outstanding, make the transmitter resend every unacknowledged packet in order,
starting after the packet in progress. A NAK or a timer expiry during a replay
restarts it from the oldest unacknowledged packet, and an ACK during a replay
moves the replay on past the packets it releases. Link control packets are
never numbered or replayed.

The sled keeps up to 32 transaction packets for replay, of which at most four
are RD_DATA. Their payloads take the 16 KiB replay buffer and their headers a
separate table. The host may keep up to 64. Both limits stay far below the
2048 packets at which numbers would alias.

Credits
-------

The host sends WRITE only against a write credit and any other transaction
only against a command credit. The receive buffer holds four 4 KiB payloads
and the command queue sixteen commands. A CREDIT packet carries two
cumulative limits modulo 256. The host counts the new packets it sends in
each class, and a replayed packet is never counted again. It may send a new
packet of a class while (limit − count) mod 256 lies between 1 and the
buffer size of that class (4 or 16).

The sled computes the write limit as the number of write transfers started
plus four, and the command limit as the number of commands taken by the core
plus sixteen, both modulo 256. A write credit is returned when the payload's
transfer onto the write bus starts, and a command credit when the command
leaves the queue. The sled sends CREDIT at the next packet boundary after a
limit changes, at least every 10 µs, and after every retrain. Within a
session the limits never decrease, and a CREDIT that is lost is replaced by
the next one.

The receiver writes a WRITE payload into the receive buffer only when the
header names E. It picks the slot at word 1 of the header, taking a slot that
is neither held nor being read first and otherwise a slot whose transfer has
started. Each pair of link words becomes one core word, low word first, and
is written with its SECDED check bits. The slot is handed to the core only
when the CRC has passed. A WRITE with number E that finds no slot, or any
transaction that finds the command queue full, has overdrawn its credit and
is dropped like a packet with a bad CRC.

The command queue also carries the WRITE descriptors (type, tag, argument and
slot), so the core sees every transaction in the order of its sequence
numbers. It holds 32 entries, which covers sixteen commands and four WRITE
descriptors at once.

Retrain
-------

A lost forwarded clock is detected in the transmit domain when the receive
clock's toggle counter stops for 1 µs. The receive path (lane alignment,
deskew, framer) is reset and training starts again. The NAK-once flag is
cleared and a NAK that is due but unsent is dropped. The transmit side, the
replay buffer, the expected sequence number and the receive buffer's accepted
contents are kept. A packet cut short by the loss is dropped by its CRC or
its length and never reaches the write bus. A packet that the transmitter was
sending when its link went down counts as unsent.

After the link is up again each side sends two idle words, an ACK naming its
last accepted number and a CREDIT, and then replays everything that is
unacknowledged before it sends new packets.

Sessions
--------

A link reset loses the sequence state of one side, while the other side
keeps its own. Without a sign on the wire the side that kept its state
replays with its old numbers, the other side drops them as ahead of E, and
the link never recovers. Each side therefore keeps two numbers and sends
them in every training set.

=====  ===========================================================================
Name   Meaning
=====  ===========================================================================
S      Own session. It advances by one (255 to 1) at every link reset of the side
       and at every session request, and it is never cleared
P      Session of the peer that the side's link state belongs to. It is set to 0
       with S, and set to the peer's S when the side's transmitter comes up
=====  ===========================================================================

When a side's receiver comes up it compares the numbers of the peer's last
training set (S', P') with its own. Its link state belongs to the peer only
if P = S' and P' = S, and P = 0 never matches. Both sides compare the same
four numbers, so in one training both restart or neither does. A receiver
comes up while the peer's transmitter still sends training words, so the P'
it sees is the value from before that training. Because P is recorded only
when the transmitter comes up, a side that comes back from a power cycle
with the S it had before is still found out by its P' of 0.

A side that does not match restarts its sequence state before any packet of
the new link-up is accepted or sent. The restart of each side is listed
below.

======  =========================================================================
Side    Restart
======  =========================================================================
Sled    E is 0 and no ACK, NAK or host ACK is owed. Every packet that the host
        has not acknowledged is kept and sent again from number 0, in order.
        Payloads and commands already accepted are kept and reach the core.
        The credit limits count from the accepted packets, as below. The event
        counter ``session_restarts`` advances unless P was 0.
Host    Every unacknowledged packet is dropped. Numbering starts from 0 with both
        credit limits at 0 until the first CREDIT, and E is 0. The host sends
        again, as new requests, the writes above its last completion and the
        reads, register reads and flushes that have no answer. A REG_WR of
        RESUME that was not acknowledged is sent again too while the write
        hold can last, because the hold ends only with it. A second copy is
        harmless, since a RESUME outside the hold has no effect.
======  =========================================================================

After a restart the sled computes the write limit as writes started plus four
less the WRITEs accepted up to the restart, and the command limit as commands
taken plus sixteen less the other transactions accepted up to the restart, all
modulo 256. A payload or command still held at the restart then keeps its
credit, and the host's count from 0 can never overdraw the buffers.

A host request sent just before a restart may thus reach the core twice, and
an answer of the sled may reach the host twice. Writes are resent from the
last completion in order, so the newest data of every block lands last. The
host matches answers to its outstanding requests and ignores the others.

REG_DATA names only its address, so after a session restart it can repeat an
answer that the host already took. A host writes SCRATCH after the restart
with a value it has not written before, reads SCRATCH, and drops every
REG_DATA until SCRATCH returns that value. Commands keep their order, so
every answer sent again has then passed, and the host sends again the
register reads that had no answer.

The sled takes a session request when the rx and tx bits of CONTROL are
written together (``session_request``). The rx and tx domains are reset as
usual, and the request advances S and clears P, so the next training
restarts both sides. A link reset of the sled (tx and core) does the same. A
host that resets its own link takes a new S and clears P, and the sled
restarts at the next training.

Link layer ports
----------------

The link layer (``host_link_layer``) sits between the PHY and the core. Its
ports to the PHY are listed below.

=====================  ====  =====  ============================================
Port                   Dir   Clock  Meaning
=====================  ====  =====  ============================================
``rx_word[31:0]``      in    rx     Received link word
``rx_word_valid``      in    rx     ``rx_word`` holds a word this cycle
``rx_link_up``         in    rx     Receiver aligned and trained
``rx_peer_session``    in    rx     S' of the peer's last training set
``rx_peer_echo``       in    rx     P' of the peer's last training set
``rx_retrain``         out   rx     Retrain the receiver after a bad header
``tx_word[31:0]``      out   tx     Word to send, idle when nothing is ready
``tx_word_ready``      in    tx     The PHY takes ``tx_word`` this cycle
``tx_link_up``         in    tx     Transmitter up, high together with ready
``tx_session``         out   tx     Own S for the training words
``tx_peer_session``    out   tx     Own P for the training words
=====================  ====  =====  ============================================

The ports to the core are in the core clock and are listed below.

===========================  ====  ===============================================
Port                         Dir   Meaning
===========================  ====  ===============================================
``cmd_valid``                out   Next transaction from the host is shown
``cmd_ready``                in    The core takes it, when ``cmd_valid`` is high
``cmd_type[7:0]``            out   Packet type
``cmd_tag[31:0]``            out   Tag word of the packet
``cmd_arg[31:0]``            out   Argument word of the packet
``cmd_slot[1:0]``            out   Receive buffer slot of a WRITE payload
``rbuf_read``                in    Read one word of the receive buffer
``rbuf_slot[1:0]``           in    Slot of the read, start or done
``rbuf_word[8:0]``           in    Core word within the slot
``rbuf_data[71:0]``          out   {check[7:0], data[63:0]}, two cycles after the read
``rbuf_start``               in    The slot's transfer onto the write bus starts
``rbuf_done``                in    The slot's transfer has ended
``txb_space``                out   A whole read-data block can be accepted
``txb_start``                in    Start of a block, with its tag and argument
``txb_tag[31:0]``            in    Read tag of the block
``txb_arg[31:0]``            in    Logical block of the block
``txb_write``                in    One word of the block
``txb_data[71:0]``           in    {check[7:0], data[63:0]}
``msg_valid``                in    A small message is offered
``msg_ready``                out   The message is taken, when ``msg_valid`` is high
``msg_type[7:0]``            in    WR_DONE, REG_DATA, FLUSH_DONE, EVENT, RELOC_DONE or RD_ERR
``msg_tag[31:0]``            in    Tag word of the message
``msg_arg[31:0]``            in    Argument word of the message
``session_request``          in    Advance S and clear P, one cycle or longer
===========================  ====  ===============================================

``msg_type``, ``msg_tag`` and ``msg_arg`` may change while ``msg_valid``
waits for ``msg_ready``. The message shown in the cycle it is taken is sent.

A WRITE reaches the core as a command with its slot. The core pulses
``rbuf_start`` with the slot on ``rbuf_slot``, reads the 512 words in
consecutive cycles and pulses ``rbuf_done`` with the slot. The transfer runs
without gaps, so a new payload written into the same slot after the start
(6.8 µs for 512 core words at the link rate) can never overtake the reads
(5.5 µs). ``rbuf_start`` and ``rbuf_done`` share a cycle only when they name
the same slot.

A read-data block is started with ``txb_start`` while ``txb_space`` is high,
and its 512 words follow on ``txb_write``. Each word is checked on entry. A
single-bit error is corrected, and an uncorrectable word is sent as it is and
counted. The block becomes one RD_DATA packet and enters the transmit order
when its last word is written, behind any message taken before that cycle.
While a block is open, ``msg_ready`` keeps one queue entry free for it.

The status outputs are in the core clock and are listed below. Every counter
is 16 bits wide and saturates.

===========================  ===================================================
Port                         Meaning
===========================  ===================================================
``link_up``                  ``rx_link_up`` and ``tx_link_up`` both high
``crc_errors``               Packets dropped for a bad header or a bad CRC
``naks_sent``                NAK packets sent
``naks_received``            NAK packets received with a good CRC
``replays``                  Replays started with packets outstanding
``retrains``                 Falls of ``tx_link_up``
``uncorrectable_words``      Read-data words with an uncorrectable error
``session_restarts``         Restarts of the sequence state against a known peer
===========================  ===================================================

Resets
------

The link layer has the three domain resets ``rst_rx``, ``rst_tx`` and
``rst_core``, all synchronous and active high. The sequence, replay and credit
state is cleared only when the tx and core domains are in reset at the same
time, as at power-on or a lost PLL lock. This link reset is formed in a tx
flop and reaches the rx and core domains through reset synchronizers, which
assert also while the forwarded clock is stopped. Every rx flop that the tx
or core domain samples is cleared by it asynchronously, so the commands,
payloads and replies held on the rx side are dropped at once. The rest of the
rx side is cleared at the first edges of the forwarded clock after it
returns. After a link reset the sled starts again from sequence number 0 and
limits of 4 and 16, and its new session tells the host to do the same
(section Sessions). A reset of one domain alone does the following. A core
reset also lets the first WRITE accepted after it carry any tag, unless a
RESUME is accepted first (sequence numbers).

=======  ======================================================================
Domain   Effect of a reset of this domain alone
=======  ======================================================================
rx       The framer restarts and hunts, as after a lost clock. E, the NAK state
         owed to the host, the tag of the last WRITE with the state of the
         tag rule, the receive buffer and the command queue are kept.
tx       The packet builder and its output words restart and the link
         retrains. The replay buffer, the sequence numbers, the credit counts
         and the packets owed are kept, and everything unacknowledged is
         replayed after training.
core     The command, block and message ports refuse transfers during the
         reset. Queued commands and held payloads are kept and reach the core
         after it. A payload whose command the core had taken is handed back
         as if its transfer had started and ended, one slot per cycle, which
         returns its write credit. A read-data block that was being written
         is discarded. The ports reopen when the hand-back is done.
=======  ======================================================================

Clock crossings
---------------

Every signal that leaves its domain crosses in one of the cells listed below.

==============  ========================================  ====================================
From → to       Signals                                   Cell
==============  ========================================  ====================================
rx → core       Receive buffer                            Dual-clock EBR, guarded by the queue
rx → core       Command queue, 32 entries                 LUT RAM with Gray pointers
core → rx       Slot start and done                       One toggle per slot, two flops
rx → tx         ACK or NAK owed, host ACK or NAK          Two-phase handshake, 13 bits each
core → tx       Writes started, commands taken            8-bit Gray counters
core → tx       Transaction queue, 16 entries             LUT RAM with Gray pointers
core → tx       Replay payloads                           Dual-clock EBR, guarded by the queue
tx → core       Payload slot released                     One toggle per slot, two flops
rx, tx → core   Status counters                           16-bit Gray counters
rx, tx → core   ``rx_link_up``, ``tx_link_up``            Two flops
tx → rx, core   Link reset                                Reset synchronizer
core → tx       ``rst_core``                              Reset synchronizer
core → rx       ``rst_core``, for the tag rule            Reset synchronizer
core → tx       ``session_request``                       Reset synchronizer
rx → tx         Session restart                           One toggle, two flops
rx → tx         WRITEs and commands accepted              8-bit Gray counters
rx → tx         ``rx_peer_session``                       Two flops, still for eight sets
tx → rx         Own S and P                               Two flops, still while compared
rx → core       ``session_restarts``                      16-bit Gray counter
==============  ========================================  ====================================

A handshake word stays still from its request toggle until the acknowledge
returns, and a queue entry or EBR word is written at least one cycle before
the Gray pointer that exposes it, so no multi-bit value is sampled while it
changes. The rule and the routed bound of each crossing are given in the
clock and reset plan, section Clock crossings (rows L1 to L18).

Size
----

The link layer was read with ``yosys -p "read_verilog -lib -specify
<cells_sim.v> <cells_bb.v>; read_slang --top host_link_layer -D SYNTHESIS -v
<cells_bb.v> <rtl/link files>; synth_ecp5 -nowidelut -top host_link_layer;
stat"`` (yosys 0.69, the ECP5 cell files of the yosys installation), on the
working tree with the session and framing rules. The resulting cell counts
are listed below. The PHY is not included.

=====================  ======
Cell                   Count
=====================  ======
LUT4                   2,484
CCU2C                  244
TRELLIS_DPR16X4        105
TRELLIS_FF             2,674
DP16KD                 8
PDPW16KD               8
=====================  ======

The receive buffer takes eight DP16KD. The replay payloads take eight
PDPW16KD, instantiated for synthesis with their output register, because
Yosys does not infer that register and the block RAM's clock-to-out alone
was 4.26 ns of the 6.67 ns word clock. Counting two LUTs for each CCU2C and
each TRELLIS_DPR16X4, the layer takes about 3,180 LUTs of the 5,000 planned
for the whole link, against about 2,830 before the session and framing
rules. After those rules, ``flow/ooc_link.sh`` on seed 1 of the working tree
gave the framer 238.2 MHz and the builder 229.0 MHz against 200 MHz. The
layer as a whole gave 220.0 MHz on clk_rx, 186.2 MHz on clk_core and
195.9 MHz on clk_tx, short of 200 MHz. Its worst clk_tx path runs from the
transaction queue through ``msg_ready`` and ``txb_start`` into the core port,
which the rules did not change, and it was not looked into further. Its out-of-context timing is in the out-of-context run
record, and its full-device timing in the routed run record.
