.. ============================================================================
.. sdram.rst : SDRAM controller and table arbiter
.. ============================================================================

SDRAM controller and table arbiter
==================================

The mapping table, the stripe records and the free ring live in two 16-bit
512 Mb SDR SDRAM devices that share command and address pins and form one
32-bit bus at 125 MHz. The unit has two halves. The table arbiter
(``table_arbiter``) runs on clk_core, takes requests from four core ports and
passes them in acceptance order through a dual-clock FIFO. The controller
(``sdram_ctrl``) runs on clk_sdram, executes one request at a time in that
order and returns one response per request through a second FIFO.
``sdram_unit`` holds both halves, ``sdram_pads`` the pin registers and
``sdram_cdc_fifo`` the crossing FIFO.

Organization
------------

A request addresses one 32-bit word. The word address maps onto the devices
as follows.

===============  ======  ===============================
Address bits     Field   Range
===============  ======  ===============================
9:0              Column  0 to 1023
11:10            Bank    0 to 3
24:12            Row     0 to 8191
===============  ======  ===============================

The mode register is loaded with 0x030: CAS latency 3, sequential, burst
length 1. Every table access is a single word, and with a burst of one the
controller can send a read or write to an open row in every cycle, so a
sequential scan still moves one word per cycle and the write half of an
atomic operation needs no burst stop.

Rows are left open (open-row policy). A bank is precharged only when a
request needs another row in it, or for refresh. The start-up rebuild clears
and scans the table and the records in address order, and there every access
after the first of a row is a hit. A random access pays one precharge
(24 ns) more than it would with auto-precharge, which the table traffic
affords at the load given in the derived sizes.

Timings at 125 MHz
------------------

The device figures below are those of the AS4C32M16SB 512Mb SDRAM data sheet
(Alliance Memory), Table 16, Electrical Characteristics and Recommended A.C.
Operating Conditions, -7 speed grade, and its feature list (8192 refresh
cycles in 64 ms). The controller counts every constraint in clk_sdram cycles
of 8 ns, rounded up.

=================================  ==========  =======  ======================
Constraint                         Device      Cycles   Parameter
=================================  ==========  =======  ======================
Activate to read or write (tRCD)   21 ns       3        ``T_RCD``
Precharge period (tRP)             21 ns       3        ``T_RP``
Activate to precharge (tRAS)       42 ns       6        ``T_RAS``
Activate to activate, bank (tRC)   63 ns       8        ``T_RC``
Refresh period (tRFC)              66 ns       9        ``T_RFC``
Activate to activate, any (tRRD)   14 ns       2        ``T_RRD``
Write recovery (tWR)               14 ns       2        ``T_WR``
Mode register set (tMRD)           14 ns       2        ``T_MRD``
Read to precharge                  —           2        ``READ_TO_PRECHARGE``
Read to write (bus turnaround)     —           5        ``READ_TO_WRITE``
Refresh interval                   7.81 µs     937      ``REFRESH_INTERVAL``
=================================  ==========  =======  ======================

The read-to-write spacing comes from the interface budget below. The clock
period meets the device's minimum of 7 ns at CAS latency 3.

Initialization and refresh
--------------------------

After rst_sdram falls the controller holds CKE and DQM high and sends NOP for
25,000 cycles (200 µs). Every reset until the first initialization has
reached service takes this wait, and a later reset waits tRFC instead
(resets). The controller's state has the power-up wait as its
configuration value, so the wait is kept whatever the first clock edges
find. It then lowers DQM for good, precharges all banks,
issues eight refreshes tRFC apart, loads the mode register and waits tMRD
before it takes the first request. The 512Mb: x4, x8, x16 SDRAM data sheet
(Micron), Notes, note 6, asks for 100 µs and two refreshes, and the longer
sequence covers parts that ask for 200 µs and eight. From configuration until
the first clock edge in reset the pin registers hold command inhibit with the
data bus released.

A refresh is due every 937 cycles (7.50 µs) and takes priority over requests.
An atomic operation in progress is finished first. The controller then
precharges all open banks, waits tRP and issues the refresh. The wait is at
most one atomic operation plus the precharge and refresh constraints, and it
measured 5 to 13 cycles, so refreshes stay well inside the 7.81 µs average.
Rows are closed at every refresh, which also keeps each row within the
120 µs limit on an open row.

Operations
----------

The four operations of ``sdram_op_t`` behave as follows. Old is the word
stored before the operation.

==============  ===========================================  =========  ===============
Operation       Word written                                 data       match
==============  ===========================================  =========  ===============
READ            nothing                                      old        0
WRITE           data (mask and compare are ignored)          0          0
COMPARE_WRITE   (old & ~mask) | (data & mask), only when     old        (old &
                (old & compare_mask) == compare                         compare_mask)
                                                                        == compare
ADD             (old & ~mask) | ((old + data) & mask)        old        0
==============  ===========================================  =========  ===============

ADD sums the whole word and then keeps the bits under mask, so data must be
aligned to the field and a carry out of the field is lost. A masked write is
a COMPARE_WRITE with compare and compare_mask zero.

COMPARE_WRITE and ADD are atomic. The read goes out, the old word is captured
seven cycles later, and the write (if any) goes out one cycle after that, to
the same open row. No other command, including refresh, is sent between the
read and the write, so an atomic operation holds the command bus for nine
cycles.

Requests from all ports execute in the order in which the arbiter accepted
them, one at a time, and their responses come back in that order. A request
therefore sees the effect of every request accepted before it, whatever port
that request came from. Priority is decided on the offers of the cycle
before acceptance, so a request offered on port 0 in a cycle in which port 2
holds the grant is accepted after the request of port 2. A request that is
offered after the acceptance of a write on another port always executes
after that write, so a read of a table entry never overtakes a write of the
entry that was accepted before it. The unit test checks this with requests
to one word on two ports, each offered in the cycle after the one before it
was taken, and fails when a request taken on port 3 can be passed by a later
one from a port of higher priority.

Arbiter ports
-------------

Each of the ``PORTS`` (4) request ports has the signals below. Responses on a
port come back in its request order.

===============  ====  ================  ================================================
Signal           Dir   Type              Meaning
===============  ====  ================  ================================================
req_valid[p]     in    1                 A request is offered
req_ready[p]     out   1                 The request is taken at this edge
req[p]           in    sdram_request_t   Operation, address, data, masks, tag
resp_valid[p]    out   1                 A response for port p, one cycle, no back-pressure
resp[p]          out   sdram_response_t  Old word, match flag, tag of the request
resp_error[p]    out   1                 With resp_valid, the request was dropped
table_up         out   1                 The link to the controller is up
sdram_fault      out   1                 An sdram reset was seen, sticky until rst_core
===============  ====  ================  ================================================

The ports have fixed priority, with port 0 highest.

=====  ==================================================  =========
Port   Requester                                           Priority
=====  ==================================================  =========
0      Commit engine, retirement compare-and-write         Highest
1      Read lookup                                         2
2      Allocator, free ring and stripe records             3
3      Start-up rebuild and register access                Lowest
=====  ==================================================  =========

The grant is registered. In every cycle the arbiter grants the
lowest-numbered port whose req_valid was high in the cycle before, and
req_ready[p] is high for the granted port while the link is up and fewer than
16 requests are outstanding over all ports. req_ready is thus formed from
registers and never depends on req_valid in the same cycle, so the handshake
does not run from one requester through the arbiter to another. req_valid
must not depend on req_ready either. A request is accepted at the earliest in
the cycle after it is first offered. A port that keeps req_valid high keeps
the grant while no lower-numbered port requests, and then has one request accepted
in every cycle. A grant to a port that has withdrawn its request is lost for
that cycle. A port can be
held off for as long as a lower-numbered port requests in every cycle. At most one
request is accepted and one response delivered per core cycle. An isolated
read takes 160 ns from acceptance to response when its row is open and
203 ns when another row of its bank is open.

Clock crossing
--------------

Requests and responses cross in two FIFOs of 16 entries in distributed RAM
with Gray-coded 5-bit pointers and two-flop synchronizers. The core side
keeps the port and tag of every outstanding request in an order queue of
16 entries, which sets the credit limit, so neither FIFO can fill. The link
handshake adds three single-bit levels through two-flop synchronizers. The
core side stops the link, the sdram side stops and clears its pointers, the
core side clears its own, and the link starts again, so neither side ever
clears pointers that the other side is using. The rules and routed bounds
are given in the clock and reset plan, section Clock crossings (rows S1 to
S4).

=======================  ===========  ===========  ====================================
Signal                   From         To           Form
=======================  ===========  ===========  ====================================
Request write pointer    clk_core     clk_sdram    5-bit Gray, two flops
Request read pointer     clk_sdram    clk_core     5-bit Gray, two flops
Response write pointer   clk_sdram    clk_core     5-bit Gray, two flops
Response read pointer    clk_core     clk_sdram    5-bit Gray, two flops
FIFO storage             write clock  read clock   Read after its pointer has crossed
stop                     clk_core     clk_sdram    Level, two flops
stopped                  clk_sdram    clk_core     Level, two flops
alive (ready)            clk_sdram    clk_core     Level, two flops
=======================  ===========  ===========  ====================================

Reset of one domain alone
-------------------------

Both resets are synchronous. The synchronizer flops and the FIFO storage are
not reset, and the sdram side of the FIFOs follows the link handshake rather
than rst_sdram.

=======  =====================================================================
Reset    Effect
=======  =====================================================================
core     The ports refuse requests and no response is delivered. Requests
         still outstanding are not answered, because their requesters are
         reset too. The controller carries out the requests it has already
         taken, including an atomic operation in progress, and their
         responses are discarded. Both FIFOs are then cleared and the link
         comes up about 0.12 µs after the reset ends.
sdram    The controller drops its requests, sends command inhibit and reruns
         initialization, and refresh stops until initialization ends. The
         one command already in the pin registers still reaches the devices.
         An atomic operation cut between its read and its write leaves the
         word unchanged. rst_sdram sets a flag in the core domain
         asynchronously, so req_ready falls as the reset begins. Every
         outstanding request, up to 16, is then answered in order with
         resp_error set, one per cycle, whether or not it was carried out.
         sdram_fault rises and stays high until rst_core. The power-up wait
         is taken only until the first initialization has reached service.
         After that a reset sends command inhibit and then waits tRFC (9
         cycles), the longest recovery of a command that the pin registers
         may have let out (refresh, activate or write), before it precharges
         every bank, and the ports accept again about 1 µs later.
both     A core reset that covers the end of an sdram reset clears
         sdram_fault, since the following start-up rebuilds the table.
=======  =====================================================================

The flag clears once the link state has seen the reset, and the link state
then keeps the ports closed until the controller is ready again. The flag
only clears while the link is down, so its asynchronous release cannot leave
it metastable. The table is not trusted after an sdram reset of any length,
because rows go unrefreshed while it lasts. The commit engine raises the internal error event on
sdram_fault and stops retirement until a core reset runs start-up.

Interface timing budget
-----------------------

Every output, output enable and input of the SDRAM pins is registered in the
pin's IOLOGIC (OFS1P3DX, OFS1P3BX and IFS1P3DX, packed by nextpnr-ecp5 from
the ``syn_useioff`` cells), so the pad timing does not depend on placement.
The data output, its tristate register and the input register of one pin
share one IOLOGIC site, so all three run on clk_sdram. The clock leaves
through an ODDRX1F on ``clk_sdram_pin`` with D0 high and D1 low, so its rising
edge leaves with the rising edge of that clock and no duty-cycle error moves
it. ``clk_sdram_pin`` is CLKOS2 of the system PLL, clk_sdram shifted by the
pin phase φ (package constant ``SDRAM_PIN_PHASE``, which sets both the PLL
and the ``PIN_PHASE`` parameter of ``sdram_pads``). The clock edge thus
reaches the pad t = φ / 360 × 8 ns after the command and data registers
switch. The budget uses the figures below. The switching figures of the ECP5
data sheet were not read, so the FPGA figures are assumed, like the board
figures.

=========================================  ==============  ========
Figure                                     Value           Source
=========================================  ==============  ========
Input setup, hold (tIS, tIH)               1.5, 0.8 ns     Device
Access time at CL 3 (tAC)                  5.4 ns max      Device
Output hold (tOH)                          2.5 ns min      Device
Output low-Z, high-Z (tLZ, tHZ)            0, 5.4 ns       Device
Clock high and low time                    2.5 ns min      Device
FPGA clock to pad, output register         2.0 to 4.0 ns   Assumed
Skew from sdram_clk to any other output    0.5 ns          Assumed
Duty-cycle error of sdram_clk              0.4 ns          Assumed
Phase error of clk_sdram_pin (p)           0.2 ns          Assumed
Input register setup, hold                 0.5, 0.7 ns     Assumed
Board flight, each way                     0.6 to 0.9 ns   Assumed
Clock to command length mismatch           0.2 ns          Assumed
=========================================  ==============  ========

Read data is captured by the input register on the fourth clk_sdram edge
after the read leaves its output register (``CAPTURE_DELAY`` 6 counts from
the command choice, which is two registers ahead of the pad). With d the
round trip (clock to pad plus both flights, 3.2 to 5.8 ns), the word is valid
at the pad from 10.6 − t − d ns before that edge until t + d − 5.5 ns after
it. Setup at the slowest round trip and hold at the fastest give the margins
below, each less the phase error p.

=============================  ===========  ==================  ===========
Check at the input register    Margin       φ = 180°, D1 edge   φ = 165°
=============================  ===========  ==================  ===========
Setup                          4.3 − t − p  −0.1 ns             0.43 ns
Hold                           t − 3.0 − p  0.6 ns              0.47 ns
=============================  ===========  ==================  ===========

The first column of figures is the earlier design, whose clock edge came from
the falling edge of clk_sdram, so the 0.4 ns duty-cycle error took the place
of p. Both margins are positive for t from 3.2 to 4.1 ns, which is φ from
144° to 184.5°, or the PLL steps from 150° to 180°. ``sdram_pads`` refuses a
phase outside those steps at elaboration. The centre is t = 3.65 ns, and
165° (3.67 ns) is the step nearest to it. Once the board's clock-to-pad and
flight figures are measured, t is set again to the centre of the new window,
(3.0 + 4.3) / 2 ns for these figures, and only ``SDRAM_PIN_PHASE`` changes.
An input delay element is not used, because it moves the window later and the
setup side has no room to give.

Commands, addresses, DQM and write data reach the devices with t on the setup
side and 8 − t on the hold side, less skew, mismatch and the phase error. The
clock's high and low times lose the duty-cycle error.

=============================  =========  ========  =======
Check at the devices           Available  Required  Margin
=============================  =========  ========  =======
Setup                          2.77 ns    1.5 ns    1.27 ns
Hold                           3.43 ns    0.8 ns    2.63 ns
Clock high or low time         3.6 ns     2.5 ns    1.1 ns
=============================  =========  ========  =======

A write may follow a read after five cycles. The devices release the bus
tHZ after the clock edge that ends the read data, and the FPGA's write data
then arrives 6.1 ns later at the devices and 2.8 ns later at the FPGA pad,
both with the worst figures above at φ = 180°. At 165° the clock edge comes
0.33 ns earlier and both gaps grow by that much, less the phase error. A read may follow a write in the next cycle,
because the FPGA releases the bus one cycle after the write and the devices
drive it no earlier than two cycles after the read.

Resources and results
---------------------

The unit was placed and routed alone with nextpnr-ecp5 0.11.1
(``--out-of-context --placer static``, seeds 1 to 4) after yosys 0.69
(``read_slang``, ``synth_ecp5 -nowidelut``), with clk_sdram constrained to
166 MHz and clk_core to 125 MHz and the 57 SDRAM pins on their sites from the
pin plan. Its resources are listed below.

==============================  =======
Resource                        Used
==============================  =======
LUT (TRELLIS_COMB)              2,399
Distributed RAM (TRELLIS_RAMW)  52
Flip-flops in slices            1,412
Flip-flops in IOLOGIC           120
IOLOGIC and PIO sites           57
EBR                             0
==============================  =======

The FIFOs and the order queue use distributed RAM, so the four EBRs of the
memory budget are not needed. The maximum frequencies of the same runs are
listed below.

=====  =================  =================
Seed   clk_sdram (MHz)    clk_core (MHz)
=====  =================  =================
1      168.1              167.0
2      180.0              152.6
3      184.6              147.3
4      181.4              166.7
=====  =================  =================

The largest routed delay between the two clocks is 1.39 ns (seed 2, from
a Gray pointer into its first synchronizer flop). nextpnr reports the worst
crossing in each direction, and no path from a distributed RAM write port
into the other clock's registers appears among them, so those paths are not
bounded by this run.

Throughput and function were measured with a bench outside the repository
that drives sdram_unit through its pins against a cycle-level model of the
devices with the budget's delays (Verilator 5.046). The model checks every
constraint of the timing table, the initialization order, bus contention and
the refresh spacing, and the bench checks every response against a model of
the table. The run carried 342,371 checks without a failure, covering random
mixed traffic on four ports, an sdram reset and a core reset each in
mid-traffic, overlapping resets, and an access in the first cycle after each
reset. With the round trip set to 0 or 8.5 ns instead the reads fail, as the
capture budget predicts.

The unit SDRAM bench (``make unit-sdram``) runs the arbiter and the
controller against two sets of device models side by side, with the round
trip at the ends of the budget, 3.2 and 5.8 ns, and the pin clock at 165°.
On the working tree with the pin clock change it passed with 7,834 checks
(3,957 at 3.2 ns and 3,877 at 5.8 ns). With the two round trips moved out of
the window to 1.0 and 7.5 ns, reads returned wrong data at both, and
``sdram_pads`` refused a ``PIN_PHASE`` of 90° at elaboration. The cell models
sample with no setup or hold time, so the bench shows the capture edge and
the command timing at the devices, and the sub-nanosecond margins rest on
the budget alone.

==========================================  =======================  ===================
Traffic                                     Rate                     Note
==========================================  =======================  ===================
Sequential READ, one port, 20,000 words     92.3 M/s (369 MB/s)      Core port limit is
                                                                     93.75 M/s
Random COMPARE_WRITE, 20,000 words          8.18 M/s                 15.3 cycles each
Largest gap between refreshes               7.640 µs                 After initialization
Wait from refresh due to refresh            5 to 13 cycles           Same run
==========================================  =======================  ===================

Both rates include refresh. The random rate matches the 15 cycles per
operation taken in the derived sizes.

A slow variant of the unit bench deposits SERVE in the controller's state
before the first clock edge and requires the first command to be a
PRECHARGE ALL no sooner than INIT_WAIT cycles after rst_sdram falls. The
bench raises rst_sdram just after time zero, so that the unit's local reset
flop is set before the first edge, as the reset level holds it in the device
from configuration. Held from time zero with every register random, the flop
can still be clear at the first edge in simulation, and a stray command can
then reach the pins while the 200 µs wait holds (run records, SDRAM
controller).

The unit bench also resets the sdram domain alone for four and for five
cycles, the two lengths that a one-cycle reset request gives through the
two-stage synchronizer, beginning in the cycle after the controller lets out
a REFRESH, an ACTIVE or a WRITE in service. Each case checks that the command
reaches the devices and that the first command after the reset is a
PRECHARGE ALL. Counted from the command, that precharge must come no sooner
than the recovery of the command (tRFC, tRC, and tWR + tRP) and no sooner
than tRFC, and neither device model may report a violation. The bench does
not check the tRFC wait from the fall of rst_sdram that the reset table
gives, which is the longer bound. The bench does not read back the word
of the WRITE that the reset lets out, and the models do not check tRC from
an ACTIVE to the next REFRESH.
