.. ============================================================================
.. clocks.rst : clock and reset plan
.. ============================================================================

Clocks and resets
=================

Clock domains
-------------

Two PLLs, the forwarded link clock and the board-controller SPI clock feed
six logic domains. All of them are generated in ``clock_reset``, which also
holds the reset synchronizer of every domain. The domains are listed below.

==========  ===============  ==============  ==============================================
Domain      Clock            Frequency       Source
==========  ===============  ==============  ==============================================
rx          ``clk_rx``       150 MHz         ``link_rx_clk`` through ECLKSYNCB and CLKDIVF /2
tx          ``clk_tx``       150 MHz         Link PLL CLKOP through ECLKSYNCB and CLKDIVF /2
core        ``clk_core``     93.75 MHz       System PLL CLKOP
sdram       ``clk_sdram``    125 MHz         System PLL CLKOS
mem         ``clk_mem``      100 MHz         Link PLL CLKOS2
bc          ``clk_bc``       25 MHz at most  Pin ``bc_sck``, running only during transfers
==========  ===============  ==============  ==============================================

Four more clocks drive I/O cells only and carry no domain logic. They are
listed in the following table.

=================  ================  ==========================================
Clock              Frequency         Use
=================  ================  ==========================================
``eclk_rx``        300 MHz           IDDRX2F of the receive lanes, bank 7
``eclk_tx``        300 MHz, 0°       ODDRX2F of the transmit lanes, bank 6
``eclk_tx_90``     300 MHz, 90°      ODDRX2F of the forwarded clock, bank 6
``clk_sdram_pin``  125 MHz, set      System PLL CLKOS2 for the SDRAM clock pin
                   phase
=================  ================  ==========================================

``ref_clk`` (25 MHz) feeds both PLLs and also clocks the power-on counter and
the two edge-clock start-up sequences. A port on a divided clock gets that
clock at the boundary, so every unit takes its clock from the outputs of
``clock_reset`` and makes no clock of its own.

PLL settings
------------

Both PLLs run from ``ref_clk`` with CLKOP as feedback (FEEDBK_PATH CLKOP,
CLKFB tied to CLKOP). The output frequency is 25 MHz / CLKI_DIV × CLKFB_DIV
on CLKOP, and the VCO runs at CLKOP_DIV times that. The settings are given
below.

===============  ================  ================
Setting          Link PLL          System PLL
===============  ================  ================
CLKI_DIV         1                 4
CLKFB_DIV        12                15
FEEDBK_PATH      CLKOP             CLKOP
PFD              25 MHz            6.25 MHz
VCO              600 MHz           750 MHz
CLKOP_DIV        2 (300 MHz)       8 (93.75 MHz)
CLKOP_CPHASE     1                 7
CLKOP_FPHASE     0                 0
CLKOS_DIV        2 (300 MHz)       6 (125 MHz)
CLKOS_CPHASE     1                 5
CLKOS_FPHASE     4 (90°)           0
CLKOS2_DIV       6 (100 MHz)       6 (125 MHz)
CLKOS2_CPHASE    5                 5 + steps / 8
CLKOS2_FPHASE    0                 steps mod 8
CLKOS3           disabled          disabled
===============  ================  ================

An output with no shift has CPHASE = DIV − 1, as the open-source ECP5 flows
set it. Each CPHASE step adds one VCO period and each FPHASE step one eighth
of it. The link PLL CLKOS is therefore
shifted by half a VCO period (833 ps), which is 90° of 300 MHz. On the system
PLL CLKOS2 one FPHASE step is 7.5°, and the parameter ``SDRAM_PIN_PHASE``
(degrees, 0 to 359, default 165 as the SDRAM timing budget sets it) is
rounded to the nearest step, so steps =
round(SDRAM_PIN_PHASE × 2 / 15).

The settings are checked against the limits below. They are the sysCLOCK PLL
Timing limits of the ECP5 and ECP5-5G Family Data Sheet as the Project
Trellis PLL calculator and the project pages that quote the table give them.
The data sheet and the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage
Guide were not read themselves.

===============  ==================  ==================  ==================
Quantity         Limit               Link PLL            System PLL
===============  ==================  ==================  ==================
CLKI             8 to 400 MHz        25 MHz              25 MHz
PFD              3.125 to 400 MHz    25 MHz              6.25 MHz
VCO              400 to 800 MHz      600 MHz             750 MHz
Outputs          3.125 to 400 MHz    300, 300, 100 MHz   93.75, 125, 125 MHz
===============  ==================  ==================  ==================

nextpnr-ecp5 accepts both PLLs and derives every output frequency from the
25 MHz ``FREQUENCY`` constraint on ``ref_clk``. The pin plan puts ``ref_clk``
on P28, a primary-clock pin of bank 3 but not a PLL input pin, so it reaches
both PLLs over the primary clock network, and the jitter of that path passes
into the link clocks. In the PHY placement run
(section Verification runs) it placed the link PLL at ``EHXPLL_UL`` and the
system PLL at ``EHXPLL_UR``.

Edge clocks
-----------

Each 300 MHz edge clock passes an ECLKSYNCB, and CLKDIVF (DIV "2.0") makes
the 150 MHz domain clock from it. The assignment below is the one nextpnr
made in the PHY placement run.

==============  ===========  =================  ==============================
Edge clock      Bank         ECLK               Divider
==============  ===========  =================  ==============================
``eclk_rx``     7 (left)     ECLK0              ``rx_divider`` → ``clk_rx``
``eclk_tx``     6 (left)     ECLK1              ``tx_divider`` → ``clk_tx``
``eclk_tx_90``  6 (left)     ECLK0              none
==============  ===========  =================  ==============================

The divided clock and the X2 gearing cells must come out of reset on the same
edge-clock edge. The module ``gearing_start`` does this on ``ref_clk`` with
the sequence below, each step lasting two ``ref_clk`` cycles (80 ns). The
order is the usual one for ECP5 X2 gearing. It was not checked against the
ECP5 and ECP5-5G High-Speed I/O Interface note, which was read only in part.

=================  =======  ================  ==============  ====================
Step               STOP     CLKDIVF RST       Gearing RST     Leaves on
=================  =======  ================  ==============  ====================
Wait for source    0        0                 1               source ready
Stop edge clock    1        0                 1               2 cycles
Reset divider      1        1                 1               2 cycles
Release divider    1        0                 0               2 cycles
Start edge clock   0        0                 0               2 cycles
Running            0        0                 0               source lost
=================  =======  ================  ==============  ====================

The transmit side waits for the link PLL lock and stops both transmit edge
clocks together. The receive side waits until the lost-clock detector sees
the forwarded clock. The divider runs freely while the sequence waits,
because the detector watches a flop clocked by ``clk_rx``. The receive clock
stops for 240 ns during the sequence, well inside the 1 µs that the detector
takes as a lost clock.

Forwarded clock
---------------

The forwarded clock leaves bank 6 through one more ODDRX2F, which sends the
pattern 1010 every ``clk_tx`` cycle. Its edge clock is ``eclk_tx_90``, the
link PLL CLKOS at 90°, while the data lanes use ``eclk_tx``. Both edge clocks
share the divided clock ``clk_tx``, so every clock edge falls 833 ps after a
data edge, in the middle of the 1.667 ns bit.

The other way to centre the clock is an output DELAYF or DELAYG on the clock
pin, which nextpnr-ecp5 also supports. That delay is a tap count whose size
varies with process, voltage and temperature, whereas the PLL phase is an
exact fraction of the period. The 90° edge clock was chosen for this reason,
and because nextpnr placed it on the second ECLK of bank 6 without any
constraint.

Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously through a ``reset_sync`` chain of ``RESET_STAGES`` (2) flops.
Each unit takes the chain's output through a local flop of its own, which
releases one cycle later (section Reset tree).
The causes of each reset are listed below. All of them are OR-ed into the
asynchronous input of the chain.

=========  ==============================================================
Reset      Causes
=========  ==============================================================
rst_rx     power-on, either PLL unlocked, ``rx_clock_lost``, receive gearing
           not running, ``reset_request_rx``
rst_tx     power-on, either PLL unlocked, transmit gearing not running,
           ``reset_request_tx``
rst_core   power-on, either PLL unlocked, ``reset_request_core``
rst_sdram  power-on, either PLL unlocked, ``reset_request_sdram``
rst_mem    power-on, either PLL unlocked, ``reset_request_mem``
rst_bc     power-on, either PLL unlocked, ``reset_request_bc`` (built,
           but used by no unit, see bc below)
=========  ==============================================================

The power-on reset lasts ``POWER_ON_CYCLES`` (4096) cycles of ``ref_clk``,
which is 164 µs. Its counter has no reset and starts from its configuration
value. A reset request is a level and must come from a flop. A request held
by a register of the domain it resets clears that register, so it ends by
itself after the chain has released, two cycles later.

A reset of one domain alone does the following at the level of the clocks.
What each unit does with its own state is specified with the unit.

=========  ==================================================================
Domain     Effect of its reset alone
=========  ==================================================================
rx         The receive clock and gearing keep running. The receiver
           retrains, its aligned flag drops and the transmitter holds the
           forwarded clock low for 2 µs, so the peer retrains as well.
tx         The link PLL and both transmit edge clocks keep running. The
           lost-clock detector sits in the tx domain and reads the receive
           clock as lost while in reset, so rst_rx follows. The transmitter
           restarts with 2 µs of quiet clock, and both directions retrain.
core       The system PLL keeps running. Only core flops are reset.
sdram      The system PLL keeps running. Only sdram flops are reset.
mem        The link PLL keeps running. Only mem flops are reset.
bc         ``bc_sck`` runs only inside frames and could not release a
           synchronized reset, so the board port does not use rst_bc. Its
           frame logic and request fields are reset asynchronously by
           ``reset_request_bc`` or a core reset and stay in reset until the
           next fall of ``bc_cs_n``. The frame in progress is dropped and
           the next one is taken whole. The core side adopts the request
           toggle as it stands for four core cycles after the reset, so no
           access is taken twice or made up.
=========  ==================================================================

Loss of lock on either PLL resets every domain. A lost forwarded clock
resets rx only, and the receive gearing restarts when the clock returns.

The shared crossing cells hold their ports off while either side is in
reset, as listed below.

================  ===========================================================
Cell              Port behaviour in reset
================  ===========================================================
``async_fifo``    ``wr_ready`` is low during a write reset and ``rd_valid``
                  low during a read reset. A read reset empties the FIFO on
                  both sides. A write reset does too, unless
                  ``KEEP_ON_WRITE_RESET`` is set, in which case the writer
                  only stops and stored entries stay readable.
``sync_pulse``    ``src_busy`` is high during a source reset. A pulse that
                  reaches the destination during its reset is dropped, and
                  the source is released all the same. A pulse offered
                  while ``src_busy`` is high is dropped.
``sync_bit``      The output takes ``RESET_VALUE`` during the reset of the
                  receiving side.
================  ===========================================================

Synchronizer cells
------------------

Four small cells in ``rtl/clock`` are the general synchronizers of the
project. The link, member and SDRAM units carry cells of their own for the
same jobs. All of them are listed below. ``sync_pulse`` and ``async_fifo``
are used only by the PHY placement top and by no unit of the image.

=====================  ======  ================================================  =====
Cell                   Unit    Function                                          keep
=====================  ======  ================================================  =====
``sync_bit``           clock   Level synchronizer, STAGES (2) flops per bit      yes
``reset_sync``         clock   Asynchronous assert, release after STAGES (2)     yes
``sync_pulse``         clock   One pulse across by toggle and acknowledge        yes
``async_fifo``         clock   Dual-clock FIFO, Gray pointers, first word on     yes
                               ``rd_data``
``link_sync_bits``     link    Two flops per bit, synchronous reset              no
``link_reset_sync``    link    Asynchronous assert, release after two flops      no
``link_gray_cross``    link    Counter sent as a Gray code through two flops,    no
                               registered again in binary
``link_mailbox``       link    Word held still under a two-phase handshake       no
``link_async_fifo``    link    LUT-RAM queue with ``link_gray_cross`` pointers   no
``member_sync``        member  Two flops per bit, no reset                       no
``member_reset_sync``  member  Asynchronous assert, release after three flops    no
``sdram_cdc_fifo``     sdram   LUT-RAM FIFO, Gray pointers, two flops with no    no
                               reset
=====================  ======  ================================================  =====

Three link cells can clear their source side asynchronously, so that the
destination reads the reset value from the moment the reset asserts, also
while the source clock is stopped. ``link_mailbox`` always clears its request
toggle and held word in this way. ``link_gray_cross`` clears its Gray code and
``link_async_fifo`` its write pointer in this way unless the instance sets
SOURCE_ASYNC_CLEAR or WRITE_ASYNC_CLEAR to 0. The rest of each cell is reset
synchronously. In the link layer only the sources in ``clk_rx`` clear
asynchronously (row L2), and the instances with a tx or core source set the
parameter to 0.

The parameters of the general cells are given below.

================  =====================================================
Cell              Parameters
================  =====================================================
``sync_bit``      WIDTH, STAGES (2), RESET_VALUE
``reset_sync``    STAGES (2)
``sync_pulse``    STAGES (2)
``async_fifo``    WIDTH, DEPTH (power of 2, at least 4), BLOCK_RAM,
                  KEEP_ON_WRITE_RESET, STAGES (2)
================  =====================================================

``async_fifo`` holds DEPTH entries plus its output register. ``wr_level``
counts the entries the writer cannot yet reuse and ``rd_level`` the entries
the reader can take, including the one on ``rd_data``. BLOCK_RAM selects EBR
instead of LUT RAM.

The chains of the general cells, of the board port and of the power-fail
input carry ``keep``, and most synchronizer flops carry ``async_reg``.
Without ``keep`` yosys merged two chains that sample the same signal on the
same clock into one, and with it the two stay apart (checked with
``synth_ecp5`` on two ``sync_bit`` cells fed alike, 2 flops without and 4
with). The link, member and SDRAM cells have no ``keep``. None of their
chains samples a signal that another chain samples on the same clock, so
there is nothing to merge. This was read in the RTL and not checked on the
netlist. ``synth_ecp5`` does not retime flops, so the stages keep their
order. nextpnr-ecp5 reads neither attribute. It places the flops as ordinary
flops with no grouping, and times the stage-to-stage path as an ordinary
path of the receiving clock, so that path is covered by the clock's own Fmax
check.

Clock crossings
---------------

Every signal that is sampled in a domain other than the one that drives it
is listed in this section, together with the asynchronous resets that come
from another domain and the pins that a clock of the image samples. The list
was taken from the RTL of every module, and a row with a count stands for
that many identical crossings. The periods used below are 6.67 ns (rx, tx),
10.67 ns (core), 10.0 ns (mem), 8.0 ns (sdram) and 40 ns (bc at 25 MHz, and
ref).

``make check-crossings`` matches the RTL against these rows through the
inventory ``tools/crossing_inventory.txt``. It finds synchronizer cell
instances, processes with an asynchronous set or clear, and registers marked
``keep`` or named ``_meta``, and it fails when an item has no row or a row no
item. A crossing built from plain flops under another name is not found, and
a held word is covered only through the row of its toggle or pointer. The
rules and bounds are not checked. The target first shows that an extra
synchronizer in a copy of the RTL and a copy of this plan without row L13 are
both rejected.

The bound of a crossing is the largest routed delay that its nets may have,
from the source flop to the first flop or RAM port that samples them. Four
kinds of bound are used, as listed below.

=============  ============================  ===============================================
Kind           Bound                         Reason
=============  ============================  ===============================================
Gray code      One source period             The value steps at most once per source
                                             cycle, so at most one bit is in flight
Level or       One destination period        Keeps the latency that the rule of the row
toggle                                       counts on. A tighter bound is given where
                                             the order of two crossings depends on it
Held word      (k − 1) destination periods,  The destination samples the word on the k-th
               plus one source period where  edge after the edge that can first capture
               the word is written a cycle   its toggle or pointer, so a word within
               before its toggle or pointer  (k − 1) periods of it keeps one period spare
Reset          None on assertion             Assertion is asynchronous. The release
                                             passes the synchronizer of the destination
=============  ============================  ===============================================

Clocking and link PHY
~~~~~~~~~~~~~~~~~~~~~

The crossings of ``clock_reset``, ``gearing_start`` and the two PHY modules
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 10 17 14 32 10 12

   * - Row
     - From → to
     - Signals
     - Synchronizer
     - Rule
     - Bound
     - Routed
   * - C1
     - ref → rx, tx
     - Gearing reset, STOP and divider reset of each edge clock (2 × 3)
     - None, registered in ``gearing_start``
     - STOP is synchronized by the ECLKSYNCB itself. The divider and gearing
       resets change only while STOP holds the edge clock, and every step of
       the sequence lasts two ``ref_clk`` cycles.
     - One step, 80 ns
     - 1.96 ns, PHY run
   * - C2
     - PLL → ref
     - Link PLL lock
     - ``sync_bit``, 2 stages
     - Level.
     - None
     - Not timed
   * - C3
     - tx → ref
     - ``rx_clock_lost``
     - ``sync_bit``, 2 stages
     - Level, held for at least 150 tx cycles (1 µs).
     - 40 ns
     - 1.26 ns, PHY run
   * - C4
     - ref, PLL, tx → all six
     - Reset causes: power-on, PLL locks, gearing ready, ``rx_clock_lost``
     - ``reset_sync`` per domain, 2 stages
     - Reset. The bc chain is built but drives nothing (section Resets).
     - None
     - 1.85 ns, PHY run
   * - C5
     - core → all six
     - ``reset_request_<d>``, CONTROL bits 13:8
     - ``reset_sync`` per domain
     - A request is one core cycle (10.67 ns) from a flop, which sets the
       chain asynchronously whether or not the destination clock runs.
     - None
     - None
   * - C6
     - rx → tx
     - ``rx_aligned``, ``rx_link_up``
     - ``sync_bit``, 2 stages
     - Levels. The transmitter also gates them with ``rx_clock_lost``, which
       is already in tx.
     - 6.67 ns
     - 1.36 ns, PHY run
   * - C7
     - rx → tx
     - Bit 2 of the lost-clock counter
     - ``sync_bit``, 3 stages
     - Changes every four rx cycles (26.7 ns, four tx cycles), so every
       change is seen. The counter has no reset.
     - 6.67 ns
     - 0.91 ns, PHY run

Host link layer
~~~~~~~~~~~~~~~

The crossings inside ``host_link_layer`` are listed below. The link
specification gives them by function in its own section Clock crossings.

.. list-table::
   :header-rows: 1
   :widths: 5 10 17 14 32 10 12

   * - Row
     - From → to
     - Signals
     - Synchronizer
     - Rule
     - Bound
     - Routed
   * - L1
     - core → tx, rx
     - ``rst_core``
     - ``link_reset_sync``, one in each
     - Reset.
     - None
     - 1.46 and 1.14 ns, link OOC
   * - L2
     - tx → rx, core
     - Link reset, a flop of ``rst_tx`` and the tx copy of ``rst_core``
     - ``link_reset_sync``, one in each
     - Reset, from a flop, so it has no glitch. It clears asynchronously
       every rx flop that the tx or core side samples (the cell flops of
       L7, L9, L10 and L15 and the restart toggle of L6), so those sides
       find them cleared whether or not ``clk_rx`` runs. The other rx flops
       clear on the first two ``clk_rx`` edges after the clock returns,
       long before training can end.
     - None
     - 1.47 and 1.93 ns, link OOC
   * - L3
     - core → tx
     - ``session_request``, the AND of CONTROL bits 8 and 9
     - ``link_reset_sync``
     - Both bits are set by one CONTROL write and clear together a cycle
       later, so the AND cannot glitch.
     - None
     - Below 1.46 ns, link OOC
   * - L4
     - tx → rx
     - Own session S and own peer session P (16 bits)
     - ``link_sync_bits``, no handshake
     - S changes only at a link reset or a session request. Both also reset
       rx, which then trains for at least 13,000 rx cycles before the next
       compare. P changes at those times and when ``tx_link_up`` rises, at
       least 130 tx cycles (eight TS2 sets and two idle words) after the
       transmitter has seen ``rx_link_up``. The compare is made two rx cycles
       after ``rx_link_up``, so S and P are still at every compare.
     - 130 tx periods, 867 ns
     - Below 1.47 ns, link OOC
   * - L5
     - rx → tx
     - ``rx_peer_session`` (8 bits)
     - ``link_sync_bits``, no handshake
     - Changes only at a set end before ``rx_link_up`` and at an rx reset, and
       is still from ``rx_link_up`` on. The transmitter samples it only when
       ``tx_link_up`` rises, at least 130 tx cycles after ``rx_link_up``
       reached tx.
     - 867 ns
     - Below 1.18 ns, link OOC
   * - L6
     - rx → tx
     - Session restart toggle
     - ``link_sync_bits``, 1 bit, no acknowledge
     - Moves only at a link rise, once per training at most. The transmitter
       takes the accepted counts of L9 as its credit base in the fourth tx
       cycle after the toggle arrives. The first packet after a restart is
       accepted no earlier than seven rx cycles after it (two idle words and
       five packet words), so the base never counts it.
     - 6.67 ns, toggle and count bits alike
     - Below 1.18 ns, link OOC
   * - L7
     - rx → tx (2)
     - ACK or NAK owed, host ACK or NAK (13 bits each)
     - ``link_mailbox``
     - The word is loaded with the request toggle and changes again only
       after the acknowledge has returned to the source. The destination
       samples it two edges after the toggle's first capture (k = 2).
     - 6.67 ns, word and toggles
     - Below 1.18 ns, link OOC
   * - L8
     - core → tx (2)
     - Writes started, commands taken (8 bits)
     - ``link_gray_cross``
     - Each counter steps by one at most per core cycle. After a core reset
       the slots are handed back one per cycle for that reason.
     - 10.67 ns
     - Below 1.46 ns, link OOC
   * - L9
     - rx → tx (2)
     - WRITEs accepted, commands accepted (8 bits)
     - ``link_gray_cross``
     - Each counter steps by one at most per rx cycle.
     - 6.67 ns
     - 1.18 ns, link OOC
   * - L10
     - rx → core (3)
     - CRC errors, NAKs received, session restarts (16 bits)
     - ``link_gray_cross``
     - Step by one at most and saturate. The session restart count is left
       open at the top level and removed by synthesis.
     - 6.67 ns
     - 1.21 ns, link OOC
   * - L11
     - tx → core (3)
     - NAKs sent, replays, retrains (16 bits)
     - ``link_gray_cross``
     - Step by one at most and saturate.
     - 6.67 ns
     - Below 1.93 ns, link OOC
   * - L12
     - rx, tx → core
     - ``rx_link_up``, ``tx_link_up``
     - ``link_sync_bits``
     - Levels, used for STATUS bit 0 only.
     - 10.67 ns
     - Below 1.93 ns, link OOC
   * - L13
     - core → rx (8)
     - Slot start and slot done toggles of four slots
     - ``link_sync_bits``, no acknowledge
     - A toggle moves once per transfer of its slot, and the slot is filled
       again only after its done toggle has been seen. In the hand-back after
       a core reset the start toggle of a slot moves one core cycle before its
       done toggle. The rx side sees the two in that order only if the start
       net is at most one core period less one rx period (4.0 ns) slower than
       the done net. Seen the other way round, the slot stays marked as being
       read and is lost until a link reset.
     - 4.0 ns each
     - Below 1.14 ns, link OOC
   * - L14
     - tx → core (4)
     - Payload slot released toggles
     - ``link_sync_bits``, no acknowledge
     - A toggle moves when the RD_DATA packet of its slot is acknowledged. The
       slot is written again only after the core has seen that and started a
       new block of 512 words.
     - 10.67 ns
     - Below 1.93 ns, link OOC
   * - L15
     - rx → core
     - Command queue, 32 × 74 bits of LUT RAM
     - ``link_async_fifo``, 6-bit pointers both ways
     - An entry is written one rx cycle before the Gray write pointer moves.
       The core registers the head three edges after the pointer's first
       capture (k = 3).
     - Pointers 6.67 and 10.67 ns. Storage to head 28.0 ns
     - Pointers below 1.21 and 1.14 ns, link OOC. Storage not reported
   * - L16
     - core → tx
     - Transaction queue, 16 × 74 bits of LUT RAM
     - ``link_async_fifo``, 5-bit pointers both ways
     - As L15, with the builder registering the head (k = 3).
     - Pointers 10.67 and 6.67 ns. Storage to head 24.0 ns
     - Pointers below 1.46 and 1.93 ns, link OOC. Storage not reported
   * - L17
     - rx → core
     - Receive buffer, 2,048 × 72 bits of EBR
     - None, guarded by L15 and L13
     - A payload is written before its WRITE enters the command queue, and
       the core reads a slot only after taking that command. The rx side
       fills a slot again only after its done toggle.
     - Inside the EBR, no routed net
     - None
   * - L18
     - core → tx
     - Replay payloads, 2,048 × 64 bits of EBR with output register
     - None, guarded by L16 and L14
     - The last word of a block is written in the cycle its RD_DATA entry
       enters the transaction queue, and the builder reads the block only
       after the entry has crossed. A slot is written again only after its
       released toggle.
     - Inside the EBR, no routed net
     - None

Members
~~~~~~~

The crossings of ``member_fabric`` are listed below. Each row stands for
thirteen crossings, one per member.

.. list-table::
   :header-rows: 1
   :widths: 5 10 17 14 32 10 12

   * - Row
     - From → to
     - Signals
     - Synchronizer
     - Rule
     - Bound
     - Routed
   * - M1
     - core → mem
     - Issue pointer (3 bits)
     - ``member_sync``, Gray
     - Steps by one per accepted command.
     - 10.67 ns
     - Below 4.83 ns, member OOC
   * - M2
     - core → mem
     - Queue entries (operation, sector, tag), four
     - None, held by M1
     - An entry is written in the same core cycle as the issue pointer and
       not again before the done pointer has passed it. The bus engine
       latches it two edges after the pointer's first capture (k = 2).
     - 10.0 ns
     - 4.83 ns, member OOC
   * - M3
     - mem → core
     - Done pointer (3 bits)
     - ``member_sync``, Gray
     - Steps by one per finished command, or takes the core's issue pointer
       at adoption, while the core's queue is empty and its link flag low.
     - 10.0 ns
     - Below 1.32 ns, member OOC
   * - M4
     - mem → core
     - Finish status, four entries
     - None, held by M3
     - Written in the same mem cycle as the done pointer and sampled by the
       core two edges after the pointer's first capture (k = 2). An entry is
       written again only after the core has issued a new command into it.
     - 10.67 ns
     - Below 1.32 ns, member OOC
   * - M5
     - mem → core
     - Link flag
     - Two flops, cleared by ``rst_core`` and asynchronously by ``rst_mem``
     - The flag rises three mem cycles after the adopted done pointer is
       set, so the pointer reaches the core first while both nets stay within
       one destination period. ``rst_mem`` releases the two flops while the
       flag is low, when their input equals the reset value, so the release
       cannot leave them metastable.
     - 10.67 ns
     - Below 1.32 ns, member OOC
   * - M6
     - core → mem
     - Core empty and link down, write issued, read done seen, read
       release and status acknowledge toggles
     - ``member_sync``, one bit each
     - The adopted values (issue pointer, write issued, read done seen) are
       still while the core reports empty and link down, because the core
       then accepts and retires nothing. The toggles move once per page or
       per snapshot.
     - 10.0 ns
     - Below 4.83 ns, member OOC
   * - M7
     - mem → core
     - Page taken toggle
     - ``member_sync``
     - Moves once per page written to the device.
     - 10.67 ns
     - Below 1.32 ns, member OOC
   * - M8
     - mem → core
     - Status snapshot (99 bits) and its request toggle
     - ``member_sync`` on the toggle, none on the word
     - The word is loaded with the request toggle and changes again only
       after the core's acknowledge (M6) has returned. The core loads it two
       edges after the toggle's first capture (k = 2).
     - 10.67 ns, word and toggle
     - 1.32 ns, member OOC
   * - M9
     - core → mem
     - ``rst_core``, from the core side's local flop
     - ``member_reset_sync``, 3 flops
     - Reset.
     - None
     - Below 4.83 ns, member OOC
   * - M10
     - core → mem
     - Write page buffer, 512 × 72 bits of EBR
     - None, guarded by M2 and M7
     - A page is written before its MEMBER_WRITE is issued, and written
       again only after the page taken toggle has returned.
     - Inside the EBR, no routed net
     - None
   * - M11
     - mem → core
     - Read page buffer, 512 × 72 bits of EBR
     - None, guarded by M3 and M6
     - A page is written before the done pointer of its read moves, and
       filled again only after the release toggle has reached mem.
     - Inside the EBR, no routed net
     - None

SDRAM and board port
~~~~~~~~~~~~~~~~~~~~

The crossings of the table arbiter, the board-controller port and the
power-fail input are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 10 17 14 32 10 12

   * - Row
     - From → to
     - Signals
     - Synchronizer
     - Rule
     - Bound
     - Routed
   * - S1
     - core → sdram
     - Stop
     - Two flops, no reset
     - Level.
     - 8.0 ns
     - Below 1.11 ns, table OOC
   * - S2
     - sdram → core
     - Stopped, alive (controller ready)
     - Two flops each, no reset
     - Levels. Each side clears its pointers only while the other has
       stopped, and the core side stays in LINK_CLEAR for SETTLE (4) core
       cycles, so both synchronized copies of the cleared pointers have
       settled before the link starts.
     - 10.67 ns
     - Below 0.97 ns, table OOC
   * - S3
     - core ↔ sdram
     - Request and response FIFOs, 16 entries each
     - ``sdram_cdc_fifo``, 5-bit pointers both ways
     - An entry is written in the same cycle as its pointer and read after
       the pointer and the registered empty flag, three edges after the
       pointer's first capture (k = 3).
     - Pointers 10.67 ns from core, 8.0 ns from sdram. Storage 16.0 ns
       (request) and 21.3 ns (response)
     - Pointers below 1.11 ns (from core) and 0.97 ns (from sdram), table
       OOC. Storage not reported
   * - S4
     - sdram → core
     - ``rst_sdram`` to ``sdram_down``
     - None, asynchronous set
     - While the link is up the flop's input equals its reset value, so the
       release changes nothing. While it is down the flop is read only
       together with the link state, which masks it.
     - None
     - None
   * - B1
     - bc → core
     - Request toggle
     - Three flops with ``keep``
     - Moves at bit 23 of a read frame or bit 55 of a write frame, once per
       frame at most.
     - 10.67 ns
     - None
   * - B2
     - bc → core
     - Address (16 bits), write data (32 bits), write flag
     - None, held by B1
     - Loaded with the toggle or before it, and changed again no earlier than
       bit 23 of the next frame, at least 24 bc cycles (960 ns) after a
       write's toggle. The core loads them on the fourth edge after the
       toggle's first capture (k = 3). Its previous access has ended by then,
       because the register file takes a board access within two cycles.
     - 21.3 ns
     - None
   * - B3
     - core → bc
     - Response toggle
     - Two flops on ``bc_sck``, cleared at every frame start
     - Moves once per board read. Its value at bit 23 is compared with its
       value at bit 31.
     - 10.67 ns, for the read turnaround of the port timing budget
     - None
   * - B4
     - core → bc
     - Read data (32 bits)
     - None, held by B3
     - Loaded with the toggle, and changed only by the next board read, which
       is taken no earlier than bit 23 of a later frame. It is loaded into the
       shift register at bit 31 if the toggle moved, two edges after the
       toggle's first capture (k = 2).
     - 40 ns
     - None
   * - B5
     - core → bc
     - Board frame reset (``rst_core`` or CONTROL bit 13) to the armed flop,
       the request fields and the frame logic
     - None, asynchronous set and clear
     - Asserted at any time. The armed flop is set only by a fall of
       ``bc_cs_n``, so the port leaves reset at a chip-select fall, ahead of
       the first ``bc_sck`` rise by the controller's lead time. A release at
       the moment of a chip-select fall can leave the armed flop metastable.
       It then has the lead time to settle, and either value is safe: 0 drops
       the frame like a frame cut short, and 1 takes it whole.
     - Within the controller's lead time (port timing budget)
     - None
   * - B6
     - pin → bc
     - ``bc_cs_n``, clock of the armed flop and asynchronous frame reset
     - None
     - In SPI mode 0 ``bc_sck`` is low whenever ``bc_cs_n`` moves, and the
       frame logic is released at the fall of ``bc_cs_n``.
     - Port timing budget
     - None
   * - P1
     - pin → core
     - ``power_fail_n``
     - Two flops with ``keep``, no reset
     - Level, latched by its users until a core reset. A low pulse shorter
       than two core periods (21.3 ns) may be missed.
     - None
     - None

The synchronous pins (``bc_mosi``, ``bc_miso``, the link lanes, the member,
SDRAM and flash pins) are covered by the timing budgets of their interfaces
and are not crossings.

Routed delays
~~~~~~~~~~~~~

The image with every unit has not routed (routed run record), so no crossing
of the image is bounded in routed delays yet, and that release requirement is
not met. No check reads the bounds above from a routed report. Once the
image routes, the delay of every crossing net must be read from its own
report and set against the Bound column.

The Routed column gives figures from runs of parts of the design. They show
that the bounds can be reached, and bound nothing in the image. The PHY run
is the PHY placement run below (seed 1). The other runs were made on commit
ce6dcc7 with the commands below, the link layer at 200 MHz on clk_rx and
clk_tx and 125 MHz on clk_core, the member unit at 133 MHz on both clocks
and the table arbiter at 167 MHz on clk_sdram and 125 MHz on clk_core.

.. code-block:: sh

   SEED=1 flow/ooc_link.sh build/ooc_link layer
   SEED=1 flow/ooc.sh build/ooc member table

nextpnr reports the worst path of each ordered pair of clocks, so one figure
bounds every timed crossing of that pair in that run, and "below" in the
table refers to such a figure. The worst pairs of the three runs are listed
below.

==============  ============  ==========  ==============================================
Run             From → to     Worst path  Path
==============  ============  ==========  ==============================================
Link layer OOC  core → rx     1.14 ns     ``rst_core`` into ``core_reset_rx_sync``
Link layer OOC  core → tx     1.46 ns     ``rst_core`` into ``core_reset_sync``
Link layer OOC  rx → core     1.21 ns     Session restart Gray code, bit 4
Link layer OOC  rx → tx       1.18 ns     Commands accepted Gray code, bit 5
Link layer OOC  tx → core     1.93 ns     Link reset into ``reset_core_sync``
Link layer OOC  tx → rx       1.47 ns     Link reset into ``reset_rx_sync``
Member OOC      core → mem    4.83 ns     Queue entry through the bus engine's command
                                          decode into a status flop enable
Member OOC      mem → core    1.32 ns     Status snapshot bit 3
Table OOC       core → sdram  1.11 ns     Response FIFO read pointer, bit 4
Table OOC       sdram → core  0.97 ns     Request FIFO read pointer, bit 4
==============  ============  ==========  ==============================================

The PHY placement top also carried two FIFOs that stood in for real ones, a
LUT-RAM FIFO from rx to tx and an EBR FIFO from core to mem. Their Gray
pointer nets showed at most 1.39 ns of routed delay and 0.48 ns of skew
between bits. For the 64-bit EBR FIFO yosys took read data from the write
port's outputs (DOA), which nextpnr timed against the write clock, so that
read data showed up as a crossing path from core to mem. That report was
seen and not investigated further.

Paths from the write port of a LUT RAM or an EBR to the other clock are not
among the reported paths, so the storage bounds of L15, L16 and S3 have no
figure even out of context. The board port and the power-fail input were in
none of these runs. The out-of-context harness puts a flop of the unit's own
clock on every port, so the paths between units that cross the die in the
image are shorter here than they will be there.

Limits of the crossings
~~~~~~~~~~~~~~~~~~~~~~~

A link reset can come while the forwarded clock is absent, after a PLL lock
loss or when CONTROL bits 9 and 10 are written from the board port while the
host link is down. The rx flops that the tx and core sides sample are then
cleared at once (L2), and the rest of the rx side when ``clk_rx`` returns.
Commands, payloads and replies that the rx side held are dropped, as they are
with the clock running.

Two benches check this. ``make -f mk/unit_link.mk link-stopped-clock``
resets ``link_async_fifo`` alone with ``clk_rx`` stopped after five commands
have been written and taken, and requires that no old entry is taken after
the reset or after the clock returns. Case 16 of the link unit bench resets
the whole link layer with ``clk_rx`` stopped while REG_WR commands wait in
the command queue and the reply mailbox toggle stands at 1, and requires
that no old command or reply comes out and the peer sees no violation.
``make unit-link`` runs both.

The tx sources need no asynchronous clear, because the link reset is formed
in a tx flop and so always reaches them on a running clock. A link reset
while ``clk_core`` is stopped is not covered. The core sources of L8, L13 and
L16 are cleared synchronously, so after such a reset the tx and rx sides can
take old counts, slot toggles and queue entries of the core. Whether the
system PLL output stops during a loss of lock was not checked.

An rx reset in the cycles in which ``tx_link_up`` rises can leave a mix of
old bits and zero in the transmitter's copy of the peer session (L5). The
peer then sees a wrong echo at its next link rise and starts a new session,
which loses nothing but the replay state.

The bound of L13 (4.0 ns) is the tightest of the list. It applies to nets
that run from the link core port to the framer, which are placed apart in
the image.

Ports
-----

The ports of ``clock_reset`` are listed below. Reset requests are
asynchronous levels. The lock outputs come straight from the PLLs and must
be synchronized by their user.

========================  =====  ======================================================
Port                      Dir    Meaning
========================  =====  ======================================================
``ref_clk``               in     25 MHz oscillator
``link_rx_clk``           in     Forwarded link clock, positive leg of the LVDS pair
``bc_sck``                in     Board-controller SPI clock
``reset_request_<d>``     in     Reset request for domain d (rx, tx, core, mem, sdram, bc)
``rx_clock_lost``         in     Lost-clock flag from ``link_phy_rx``, tx domain
``clk_<d>``               out    Clock of domain d
``rst_<d>``               out    Reset of domain d, active high
``eclk_rx``               out    Receive edge clock
``eclk_tx``               out    Transmit edge clock, 0°
``eclk_tx_90``            out    Transmit edge clock, 90°, forwarded clock only
``rx_gear_reset``         out    RST of the receive IDDRX2F cells
``tx_gear_reset``         out    RST of the transmit ODDRX2F cells
``clk_sdram_pin``         out    125 MHz at ``SDRAM_PIN_PHASE`` for the SDRAM clock pin
``link_pll_locked``       out    Link PLL lock, asynchronous
``system_pll_locked``     out    System PLL lock, asynchronous
========================  =====  ======================================================

Verification runs
-----------------

The PHY placement run synthesizes a top that holds only ``clock_reset``,
``link_phy_rx``, ``link_phy_tx``, a loop-back FIFO from rx to tx, an EBR FIFO
and a pulse from core to mem and back, and a counter in every domain. Its
ports sit on the pins of the pin plan, with the plan's lines for all other
ports left out. The commands were:

.. code-block:: sh

   yosys -p "read_slang -v <yosys share>/ecp5/cells_bb.v --top phy_top <rtl files> phy_top.sv;
             synth_ecp5 -top phy_top -json phy_top.json"
   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json phy_top.json \
                --lpf phy_top.lpf --seed N --report report_N.json

The clock results are in the section Verification runs of the link PHY
specification. The placement top is a test fixture of that run and is not
part of the design. The full image has not been placed, so the crossing
bounds must be taken again from its own routed report.
