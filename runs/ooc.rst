.. ============================================================================
.. ooc.rst : out-of-context timing of the core and member units
.. ============================================================================

Out-of-context timing
=====================

Every unit is synthesized alone (``synth_ecp5 -nowidelut`` without FSM
extraction, as in the full flow) and placed and routed with nextpnr-ecp5
``--out-of-context --placer static`` at 125 MHz, a third above the 93.75 MHz
core clock, so that it keeps margin once it is placed in the full device. The
runs below were made with ``SEED=n flow/ooc.sh FOLDER UNIT ...`` for seeds 1,
2 and 3. ``make ooc`` runs every unit of the script on seed 1 and was not run
as one command. Paths that start or end at a port of the unit are not timed
out of context.

The script stops with status 1 when yosys fails, when nextpnr ends without a
Max frequency line after routing, or when nextpnr fails while every clock
meets its target. It exits with status 2 when a unit misses its target. A
stand-in ``nextpnr-ecp5`` placed first on the path, which wrote a placement
estimate and then died with a segmentation fault, made
``flow/ooc.sh FOLDER arbiter`` stop with status 1 and the line below. The
script of commit 7a9c1d0, run with the same stand-in, printed that placement
estimate (300.00 MHz, PASS) as the result of all four of its units and exited
with status 0.

::

   ooc.sh: arbiter: no Max frequency line after routing (nextpnr exit 139), see .../arbiter.nextpnr.log

Results
-------

The table gives the post-route maximum frequency of each core unit. The
before column is the RTL of commit 7a9c1d0 and the after columns are the RTL
of this revision. Where a unit's RTL did not change, a seed gives the same
figure in both.

======================  =====================  ==========  ==========  ==========
Unit                    Before (seed 1, 2, 3)  After, 1    After, 2    After, 3
======================  =====================  ==========  ==========  ==========
write_scheduler         86.6, 82.0, 83.8       153.8       144.5       150.1
read_path               39.2, 39.3, 41.1       141.8       142.3       144.4
read_bus_tree           224.2, 230.0, 229.4    224.2       230.0       229.4
write_bus_tree          469.0, 490.7, 451.3    472.1       468.6       499.0
member_command_arbiter  788.6 (seed 1)         788.6       627.0       620.7
pq_accumulator          162.3 (seed 1)         162.3       161.3       160.0
commit_engine           128.5, 135.0, 127.5    not run     not run     not run
core_dispatch           257.1 (seed 1)         257.1       not run     not run
summary_writer          75.8, 76.1, 74.3       75.8        not run     not run
register_file           315.2 (seed 1)         315.2       not run     not run
core_top                not run                64.8        not run     not run
======================  =====================  ==========  ==========  ==========

All figures are in MHz against a target of 125 MHz. The summary_writer
figures for seeds 2 and 3 come from the RTL of commit 7a9c1d0, which this
revision does not change. The commit engine was being changed while these
runs were made. The core_top figure contains an intermediate version of it,
and the commit_engine after columns are left empty.

Placer
------

The job choice was the worst path. It ran from the registered pad candidates
through the priority of drain, summary, absent, pad and host jobs and the
choice of the fullest stripe into the member table, 17 LUT levels in one
cycle (seed 1, 11.54 ns, 8.45 ns of it routing). The choice now has three
register stages. The first holds the candidate vectors. The second reduces
the candidates of each kind and accumulator to a chunk, page and member
through a one-hot select and an AND-OR, and the third only chooses the kind
and the accumulator. The present flags of the chunk and parity members are
registered once per stripe, so a stripe or drain is offered from its third
cycle instead of its second. A job is still taken after three idle cycles,
because the three stages have seen the previous job's claims and page counts
by then.

The next path was the durability report at 126.7 MHz (seed 1), a priority
encoder over the pending members followed by a 13-way multiplexer of the
handles. The lowest pending member is now selected one-hot, and each select
bit looks at all lower bits at once so that no chain is built. The worst path
after the changes runs from the step register into the phase enables (seed 2,
6.92 ns, 5.45 ns of it routing).

The parity rotation of raid_pkg (stripe_rotation) sums ten base-4 digits in
one adder chain and takes the sum modulo 3 with a divider, which alone took
19.6 ns in the read path. The placer and the read path now use a local
fast_rotation built as a tree of nibble residues written as tables. It was
compared with stripe_rotation and with the index modulo 12 for all 2^20
stripe indices in an Icarus simulation with no mismatch. The same simulation
reported 174,762 mismatches once one entry of the residue table had been
changed on purpose. In the placer the rotation sits on the path from the
commit engine's stripe_index port, which this run does not time.

Read path
---------

The lookup answer went through the rotation, the data member, the member
present check and the slot state update in one cycle (seed 1, 25.53 ns). An
answer now passes three register stages (entry, rotation, member) before it
reaches its slot. Every slot event is decoded per slot first, so the state of
a slot takes one short priority multiplexer. The free slot, the error slot,
the ready slot of the transmit sequencer and the oldest issuable read are
chosen from registered vectors, and a slot taken in a cycle is left out of
the next vector so that it is never chosen twice. After each member command
the next issue waits two cycles, until the registered choice has seen the
member busy. An error answer no longer waits for a release of the
sequencer. When the two releases meet, the error release is held for one
cycle and no error is answered in that cycle. A simulation assertion checks
that the held release never meets a second sequencer release, which cannot
happen while a block transfer lasts 512 cycles. The worst path after the
changes runs from the held command's member select through the acceptance
into the slot state enables (seed 1, 7.05 ns).

The latencies at the read path's ports grow as listed below. The core
partition in the specification fixes none of them.

=============================================  ========  ========
Step, with nothing else waiting                Before    After
=============================================  ========  ========
lookup_done to member_cmd_valid                3 cycles  7 cycles
Member done to txb_start (txb_space high)      2 cycles  4 cycles
Slot freed to lookup_valid naming it           1 cycle   2 cycles
Slot in error to read_error_valid              0 cycles  1 cycle
=============================================  ========  ========

Other core units
----------------

write_bus_tree was changed only so that Icarus accepts it (the accumulator
leaves are a generate loop). read_bus_tree, member_command_arbiter,
pq_accumulator, core_dispatch and register_file meet the target without a
change.

summary_writer misses the target on all three seeds. Its path runs from the
CRC register through the 39-entry multiplexer of summary entries and the
64-bit CRC-32 update back into the CRC register (seed 1, 16 LUT levels,
13.19 ns). In the whole core the same path starts at the placer's word
counter, which drives summary_word_index straight, and is the worst core path
at 64.8 MHz (core_top, seed 1, 15.42 ns). The words are read in order from
word 0, so the word for the next index can be formed into a register a cycle
ahead, which leaves the CRC update alone in its cycle and keeps the one-cycle
word latency. This is not done in this revision.

Not run
-------

Hold time is not reported out of context, and no full-device place and route
was made with these changes. Seed 4, ``make ooc`` as one command, the
commit engine and the member fabric in this revision, and seeds 2 and 3 of
core_dispatch, register_file and core_top were not run.

Second pass
===========

This pass reworks the summary writer, moves the parity rotation tree into
raid_pkg and shortens the core_top paths that run from the commit engine into
the placer and the read path. Every figure comes from
``SEED=n flow/ooc.sh FOLDER UNIT`` on the working tree of the time. The
commit engine, dispatcher and register file were not changed by this pass,
and every core_top run after the first row of the step table below contains
the same version of them.

Results
-------

The table compares each changed unit before and after this pass. The before
figures of summary_writer, write_scheduler and read_path are those of the
first pass above. The before figure of core_top is the working tree at the
start of this pass, which holds an earlier commit engine than the runs after
it.

======================  ========================  ========================
Unit                    Before (seed 1, 2, 3)     After (seed 1, 2, 3)
======================  ========================  ========================
summary_writer          75.8, 76.1, 74.3          172.7, 170.4, 159.4
write_scheduler         153.8, 144.5, 150.1       157.1, 150.6, 145.9
read_path               141.8, 142.3, 144.4       150.3, 143.8, 149.1
core_top                62.6, not run, not run    99.5, 101.8, 101.7
======================  ========================  ========================

All figures are in MHz against 125 MHz. core_top still misses the target on
every seed. The steps below were taken in order, and each row holds every
change above it.

============================================  ========================
core_top step                                 Seed 1, 2, 3 (MHz)
============================================  ========================
Start of this pass                            62.6, not run, not run
Summary writer, rotation in raid_pkg          95.1, 89.8, 94.2
Read path free choice, placer host flag       85.1, 97.7, 105.0
Read path slot capture register               107.8, 95.8, 105.3
Read path issue register                      99.5, 101.8, 101.7
Grouped priority and state flags (withdrawn)  99.0, 93.9, 88.7
============================================  ========================

Summary writer
--------------

The worst core path at the start ran from the placer's word counter through
the 39-entry multiplexer into the CRC-32 update (seed 1, 15.96 ns, 12.32 ns
of it routing, 18 LUT levels). Alone, the unit had the same path from its
CRC register, because word 63 carries the CRC.

The summary words are read in order from word 0 with one word a cycle, so
the writer now keeps its own word count and forms each word two reads ahead
into registers, with its check bits. The 64-bit CRC step is linear and is
split into a share of the running value and a share of the word. The word's
share is registered with the word and folded in when the word is read, so
the CRC register sees one XOR of two shares. A first version built both
shares with the bit-serial crc32_word and reached 94.7 MHz (seed 1), because
that form was mapped as an XOR chain about 12 LUTs deep. Each share bit is
now a reduction over a constant mask computed at elaboration. The worst path
of the unit alone now runs from the word count through its comparison into
the word multiplexer (seed 1, 5.79 ns).

The words at the port and their one-cycle latency are unchanged. Two priming
cycles after the fetch fill the word registers, so ready rises two cycles
later than before (45 instead of 43 cycles after start in a testbench that
compared both versions word by word over a whole page, with no mismatch). A
simulation check reports any word read out of order. The write path unit
test caught a CRC fold stopped one word early (72 failures, among them the
summary CRC and the P and Q of page 3), and the read-order check fired when
the placer's word index was swapped in pairs.

The later ready shifts the random traffic of the write path unit test, which
now seals 19 instead of 21 stripes and reports 382.2 instead of 416.9 MB/s
with members at device speed (target 300). The original writer with ready
delayed by two cycles gave the same figures.

Parity rotation
---------------

The nibble-residue tree that the first pass wrote into the placer and the
read path is now the implementation of stripe_rotation in raid_pkg, and the
local copies are gone. ``make -f mk/unit_rotation.mk unit-rotation`` checks
stripe_rotation against the index modulo 12 for all 2^20 stripe indices, and
the member functions for every rotation and chunk, under Icarus. It first
builds a copy of raid_pkg with nibble 13 moved out of the residue 1 row of
the table and requires that run to fail. That copy gave 286,951 mismatches.

Core top
--------

With the summary writer fixed, the worst paths ran from commit engine
outputs into the placer and the read path, each a handshake or flag that the
receiving unit used before any register.

* stripe_host comes from a 22-bit comparison of the reserve count in the
  commit engine and went through the placer's job acceptance into the enables
  of the step machine (seed 2, 11.14 ns). The placer now registers it. A job
  is taken three idle cycles after the previous result, and the commit engine
  changes stripe_host for the placer's own placements together with that
  result, so only changes from a flush pad, the reserve or a power fail are
  seen a cycle later. A placement already in flight can meet each of those
  today.
* lookup_ready went through the read path's free slot choice (seed 1,
  10.51 ns). The choice is now formed with and without the slot named in the
  cycle, and the handshake only selects one.
* The lookup handshake also enabled the tag and block capture of all 16 read
  slots, and its net was placed far from both ends (seed 1, 11.75 ns with
  routes of 2.9 and 3.4 ns). The slot now takes its read one cycle after the
  handshake from a register and is left out of the free choice in that
  cycle. A first form held the whole lookup in a register, which would also
  have freed read_ready from lookup_ready. The read path testbench pairs
  each lookup with the read taken in the same cycle and failed it, so that
  form was not kept.
* The members' cmd_ready went through the arbiter and the read path's issue
  acceptance into the state of every slot (seed 1, 9.27 ns). A slot now moves
  to SLOT_MEMBER one cycle after its command is taken. Its member is busy
  from the issue on, and a done in that cycle takes priority.

The read path and write path unit tests gave the same counts and cycle
figures before and after these changes. The port latencies of the read path
are unchanged.

A further attempt wrote the read path's priority choices in groups of four
and registered free and error flags beside the slot states. Its LUT depth
estimate fell from 11 to 9, but the routed figures did not improve, so it was
withdrawn. The yosys mapping (abc9) relaxes every path towards the deepest
one in the design, so most core paths end near 11 LUT levels whatever their
source, and routing is about three quarters of each worst path.

Remaining paths
---------------

The worst paths of the final runs are listed below.

======  ========  ============================================================
Seed    Delay     Path
======  ========  ============================================================
1       10.05 ns  Read path slot state, free slot priority, free_found
2       9.84 ns   Read path slot state, free slot priority, free_found
3       9.86 ns   Commit engine reserve_count, host comparison, stripe_host,
                  host_stall, register file read multiplexer, board_read_data
======  ========  ============================================================

The withdrawn run showed two more paths through units that this pass did not
change: the read path's read_ready through the dispatcher's cmd_ready into
accepted_valid and the commit engine's unplaced counter (10.10 ns), and the
dispatcher's register_read_busy through the register file's arbitration and
read multiplexer into board_read_data (11.28 ns).

Not run
-------

Hold time, a full-device place and route with these changes, seed 4, and
the commit engine, dispatcher and register file alone were not run. The
before figures of core_top for seeds 2 and 3 were not run.

Third pass
==========

The third pass shortens the three core_top paths left by the second pass in
the register file, the dispatcher and the commit engine. Its before figures
are the working tree at commit 6150cd0 with the commit engine's refusal of
writes after power fail added (commit a66814b), and its after figures are
commit 046aa5d. The runs were made with ``SEED=n flow/ooc.sh FOLDER core``
for seeds 1 and 2. Seeds 3 and 4 were not run.

====================================  ==========  ==========
core_top                              Seed 1      Seed 2
====================================  ==========  ==========
Before                                109.84 MHz  107.26 MHz
Register read, dispatcher, reserve    117.84 MHz  123.15 MHz
Address decode from bits              126.63 MHz  117.26 MHz
====================================  ==========  ==========

The register file now answers a read one cycle later from a registered
address, port choice and status word, and decodes its address ranges from
bits instead of compares. The dispatcher counts an accepted write from the
write queue's ready alone, which a Yosys equivalence check proved equal to
the old form. The commit engine registers its host-stripe compare in the
same cycle as before. The worst path on seed 1 is now the allocator's ring
count (7.90 ns) and on seed 2 the accepted-write count into the unplaced
total (8.53 ns), which is the next fix.

Host link
---------

The units of the link layer are timed by ``flow/ooc_link.sh``, which follows
ooc.sh with three differences. Every port of a unit gets a flop in its own
clock in a generated harness, because out of context nextpnr does not time
paths that start or end at a port, and the framer's worst logic starts at
``rx_word``. Each clock has its own ``create_clock`` in an SDC file read with
``--sdc``, which nextpnr 0.11.1 accepts ("constraining clock net 'clk_rx' to
200.00 MHz"), so clk_rx and clk_tx are timed at 200 MHz and clk_core at
125 MHz. The ECP5 cell library is read as in synth.tcl, because the replay
buffer instantiates PDPW16KD cells. The script also fails when a constrained
clock is not reported or an unconstrained one is, and it stops nextpnr after
30 minutes.

link_phy_rx and link_phy_tx cannot be placed out of context. nextpnr stops
with "DELAYF 'lane_path[7].input_delay' must be connected directly to top
level input or output" and "ODDRX2F 'lane_path[7].serializer' Q output must
be connected only to a top level output". They were not timed here, and their
figures remain those of the PHY placement run in the link PHY specification.

Results
~~~~~~~

The table gives the post-route maximum frequency in MHz of
``SEED=n flow/ooc_link.sh FOLDER`` for seeds 1, 2 and 3. Before is the link
RTL of commit 082f1c1 and after is this revision, both run with the script of
this revision.

================  ========  ======  ===================  ===================
Unit              Clock     Target  Before (1, 2, 3)     After (1, 2, 3)
================  ========  ======  ===================  ===================
link_rx_framer    clk_rx    200     120.5, 125.0, 125.6  219.6, 223.6, 235.7
link_tx_builder   clk_tx    200     107.0, 104.0, 105.2  236.1, 227.0, 224.0
link_core_port    clk_core  125     143.8, 147.1, 148.6  218.9, 232.0, 214.0
host_link_layer   clk_rx    200     129.6, 125.4, 133.4  232.4, 229.3, 200.6
host_link_layer   clk_tx    200     110.0, 116.6, 107.1  212.4, 208.7, 224.3
host_link_layer   clk_core  125     112.9, 116.2, 117.8  149.4, 148.9, 180.4
================  ========  ======  ===================  ===================

The layer's clk_rx on seed 3 passes with 0.02 ns to spare. Its worst path
runs from the framer's word register through the SECDED share of a half word
into payload_check (5 LUT levels, 3.69 ns of routing). The worst clk_tx path
of seeds 1 and 3 runs from idles_owed through the start choice into the send
pointer's enable, and the worst clk_core path from the transaction queue's
free count through msg_ready into its LUT RAM write enable (seed 1,
6.69 ns).

Synthesis of host_link_layer alone (``synth_ecp5 -nowidelut``) gives 2,269
LUT4, 179 CCU2C, 105 TRELLIS_DPR16X4, 2,349 TRELLIS_FF, 8 DP16KD and
8 PDPW16KD, against 1,909, 205, 105, 1,477 and 16 DP16KD before.

Receive path
~~~~~~~~~~~~

The worst path ran from the framer state through the start-value multiplexer
and crc32_word into crc (seed 1, 9 LUT levels, 8.30 ns). crc32_word is
written as 32 one-bit steps, and the mapping kept a deep chain. Over a word
the step is linear, so every bit is now the parity of a fixed mask of at most
17 bits of crc, F of the arriving word is formed a stage earlier, and crc
holds 32'hFFFF_FFFF between packets, so no multiplexer sits in the loop. The
closing word is checked against F^-1 of it, formed in the input stage against
the input of the last step, so CHECK only combines eight registered zero
flags. The state is one-hot, a packet's outcome is known from header word 3,
the sequence compares are registered at word 1 and the SECDED check bits are
built half a core word at a time. Two input stages carry the word, its valid
flag, rx_link_up and rst_rx together.

Transmit path
~~~~~~~~~~~~~

The worst path ran from seq_oldest through the host ACK window compare,
seq_oldest_next and the send pointer compare into the header registers
(seed 1, 10 LUT levels and four carry chains, 9.34 ns). The window is now kept
as three counts from the oldest packet (outstanding, released but not
retired, and sent), each within 0 to 32, and retire is a register. A host ACK
is measured in one cycle and applied in the next. The header of the next
packet is loaded in every idle cycle from a registered table read, the start
choice uses registered flags, the PHY status is registered, and the credit
and replay timers count down to a sign bit.

The replay payload read then became the worst path. A DP16KD without its
output register drives its data 4.26 ns after the clock ("clk-to-q 4.26
Source unit.replay_payload.memory.0.4.DOB1"), 6.57 ns to word_c. Yosys does
not infer that register, so link_block_ram instantiates eight PDPW16KD with
REGMODE "OUTREG" for the replay buffer (0.74 ns in the same timing model).
Each cell holds nine bits of every word and is written as a 36-bit row with
one byte enable set, the lane order that yosys chooses for a RAM with a wide
write port. A first form in four banks of 512 words placed on seed 3 only. On
seeds 1 and 2 the static placer kept 25 % of the EBRs overlapping for
40 minutes and was stopped. The receive buffer is read in the core clock and
remains inferred.

Crossings and core side
~~~~~~~~~~~~~~~~~~~~~~~

The Gray counters register their binary value, and each FIFO registers its
free count from the cycle before, less a write made in that cycle, so the
count is never too high. The core port holds the command queue's head in a
register and checks read-data words in two steps, syndrome and parity first
and the correction one cycle later.

Yosys' abc9 mapping relaxes every path towards the worst delay of the
netlist, so shallow logic is deepened until it is near critical. It reported
2,815 ps for the layer at one stage of this work and 2,577 ps once the core
port held its command head in a register. The
framer's 32-bit idle compare was mapped into 6 LUT levels for that reason,
and the core-side decode was shortened although it met 125 MHz. In the full
image the deepest core paths set this delay for the link as well.

Latency
~~~~~~~

The latencies that change are listed below in cycles. The link specification
fixes none of them. It asks for an ACK within 1 µs of the packet boundary and
a CREDIT at least every 10 µs, and the two-cycle rbuf_data read is unchanged.

=================================================  ======  ======  =======
Step                                               Before  After   Clock
=================================================  ======  ======  =======
rx_word to the framer                              0       2       rx
tx_link_up to the builder                          0       1       tx
Host ACK or NAK, crossing to the window            0       1       tx
ACK or NAK owed, crossing to the reply choice      0       1       tx
Gray counter, source register to binary count      2       3       dest
Packet word issued to the output FIFO              3       5       tx
Transaction queue head to packet table             1       2       tx
Command queue head to cmd_valid                    0       1       core
Last read-data word to RD_DATA queued              1       2       core
Replay start to send pointer rewind                0       2       tx
=================================================  ======  ======  =======

The transaction queue and the command queue now give at most one entry every
second cycle. Messages are refused while the last word of a read-data block
is checked, so a message taken after that word still follows the RD_DATA. A
packet can start a cycle later after a table write or a drag of the send
pointer, and a CREDIT updates its sent limits one cycle after its start.
The unit testbench's peer measured a longest ACK latency of 0.22, 0.22, 0.26
and 5.79 µs in its four parts (0.19, 0.19, 0.22 and 5.71 µs before) and a
longest CREDIT interval of 10.01, 10.01, 12.37 and 12.39 µs (10.01, 10.01,
12.35 and 12.37 µs before).

Checks
~~~~~~

``make -f mk/unit_link.mk unit-link`` (build folder moved with
``LINK_BUILD``) gave 27 passed, 0 failed before and after, with the wrong
CRC-32 run rejected, and the same testbench under Icarus
(``link-icarus``) gave 27 passed, 0 failed with this revision. The two-step read-data check was compared with
secded_decode in an Icarus bench outside the repository on 512 words with
zero to three flipped bits, with no mismatch, and the same bench reported 93
mismatches with the parity term removed. The PDPW16KD form was checked the
same way against a behavioural model of the cell written from the yosys
mapping, with no mismatch in 3,000 reads and 2,997 with the byte enables
reversed. That model checks the lane order and the latency, not the cell.
The whole design's sources elaborate with ``read_slang -D SYNTHESIS`` as in
synth.tcl and give the eight PDPW16KD instances.

ooc_link.sh exits with status 2 and "ooc_link.sh: 3 unit(s) below target" on
the RTL before these changes. A stand-in nextpnr-ecp5 that wrote a passing
Max frequency line and died with a segmentation fault made it stop with
status 1 and "framer: no Max frequency line after routing (nextpnr exit
139)", and an unknown unit name stops it with status 1.

Not run
~~~~~~~

Hold time, the PHY units, seed 4, a full-device place and route, the
top-level testbench, the four-state run and a simulation of the synthesized
netlist with the PDPW16KD cells were not run with these changes.

Fourth pass
===========

This pass gives every unit its own reset flop (section Reset tree of the
specification), registers the empty and full flags of the SDRAM crossing
FIFOs and the status words that the register file reads, and times the
member controller with and without the retimed bus engine. The runs were
made with ``SEED=n flow/ooc.sh FOLDER UNIT`` in copies of commit 90604d4
with the changes of this pass.

Results
-------

The member figures are given below for the bus engine of commit 90604d4 and
for the retimed engine with one-hot states, each with the local reset flops
of this pass.

====================================  ========  ========  ========  ========
member_fabric, target 133 MHz         Clock     Seed 1    Seed 2    Seed 3
====================================  ========  ========  ========  ========
Bus engine of 90604d4                 clk_mem   156.32    170.15    161.34
                                      clk_core  195.69    195.08    189.00
Retimed engine, one-hot states        clk_mem   194.89    not run   not run
                                      clk_core  189.93    not run   not run
====================================  ========  ========  ========  ========

All figures are in MHz. Both engines meet the target alone. The retimed
engine did not route in the full device and is not in the image (run record
of the full-size place and route, section Third routed run). Its seeds 2 and
3 were not run in this pass. The engine of 90604d4 had no clk_mem path of
its own among the worst paths of the routed runs, because the reset fan-out
hid it.

core_top alone gave 108.11 MHz on seed 1 with the local reset flops and
before the status copies were added, against 126.63 MHz at commit 046aa5d.
The figures are not comparable. Out of context ``rst`` is a port, and
nextpnr does not time paths from a port, so no reset path was timed before.
Each local reset flop now starts timed paths, and the worst of them runs
from the read path's reset flop through the ``!rst`` gate of
``member_cmd_valid``, a member command arbiter's ``read_ready`` and the read
path's issue acceptance into the synchronous clear of ``issued_slots`` (7
LUT levels, 9.25 ns, 7.31 ns of it routing). The gate and the clear are in
the read path, which this pass did not change. With the status copies added,
core_top gave 111.77 MHz on seed 1, and its worst path runs inside the read
path from ``send_zero`` through ``txb_write`` into the synchronous clear of
a slot state (8 LUT levels, 8.95 ns, 6.84 ns of it routing). Seeds 2 and 3
of core_top were not run in this pass.

Fifth pass
==========

This pass takes the reset out of the handshakes between core units, splits
the register file's read into two stages and gives the relocation mover, the
configuration-flash unit, the fallback gate and the link layer's transmit
builder local reset flops (section Reset tree of the specification). The
runs were made with ``SEED=n flow/ooc.sh FOLDER core`` in copies of the
working tree. Other units (placer, commit engine and start-up rebuild) were
being changed in the same tree at the same time, so each copy also holds
their state at the moment it was taken, and the figures mix both sets of
changes.

Results
-------

The post-route maximum frequency of core_top against its 125 MHz target is
given below in MHz for each copy.

==========================================  ========  ========  ========
Copy of the working tree                    Seed 1    Seed 2    Seed 3
==========================================  ========  ========  ========
Before this pass                            95.56     89.04     90.38
Register read split, read path gates        86.00     not run   not run
Dispatcher and mover gates added            101.54    80.33     102.36
Final (dispatcher takes, mover queue,       80.04     87.48     not run
solver idle)
==========================================  ========  ========  ========

core_top misses its target on every seed and copy, and the final copy is
slower than the one before it on seed 1. In the final copy the worst path of
both seeds runs from the commit engine's phase through ``lookup_ready`` into
the read path's ``fetch_ready`` and on to the start-up rebuild's count of
fetches in flight (seed 1, 12.49 ns, 10.01 ns of it routing). The read path
still forms ``fetch_ready`` from ``lookup_ready`` for a fetch by block, and
the rebuild's fetches by stripe and slot share that multiplexer. Seed 3 of
the final copy was stopped to free a core for the top-level testbench.

Changes
-------

The register file chooses the member and field of a status word into a
register of its own in the cycle after the access, together with the other
registers. A 2:1 choice between the two words then loads the read data, so
a read is answered one cycle later than before. The commit engine's counts
(horizon, acknowledged horizon, next sequence number, free count and
completed tag) are sampled with the address, so a read returns them as they
were in the cycle of the access, and the high half latched by a low read
comes from the same sample.

The read path no longer gates its member commands, its lookup and fetch
offers, its ready to the dispatcher, its page starts, its read-bus requests
and its error and end handshakes with its reset. The dispatcher does the
same for the valids it sends to the placer, the read path and the mover,
and counts a register read, a flush or an unknown command from that kind's
own ready, so the read path's ready reaches only ``cmd_ready``. The mover
leaves its reset out of its victim, answer and placement handshakes, and
writes a victim into its queue without waiting for the range compare, which
only decides whether the tail moves. The solvers' ``idle`` no longer
includes ``in_valid``.

Remaining paths
---------------

The worst paths of the copies before the final one are listed below.

======  ===================  ========  =============================================
Seed    Copy                 Delay     Path
======  ===================  ========  =============================================
1       Before this pass     10.47 ns  start-up rebuild state, table request,
                                       ``table_up``, rebuild state
2       Before this pass     11.23 ns  start-up rebuild apply state, table request,
                                       rebuild state
3       Before this pass     11.07 ns  dispatcher's local reset, ``cmd_ready``,
                                       commit engine's unplaced count (carry chain)
1       Register read split  11.63 ns  commit engine phase, ``lookup_ready``, read
                                       path fetch take, ``cmd_ready``, dispatcher's
                                       register answer address
1       Gates added          9.85 ns   mover's stripe limit, range compare (carry
                                       chain), mover queue write enable
2       Gates added          12.45 ns  commit engine phase, ``lookup_ready``, read
                                       path fetch take, ``cmd_ready``, dispatcher's
                                       register read flag
3       Gates added          9.77 ns   read path ``send_zero``, survivor beat,
                                       solver ``idle``, engine report
======  ===================  ========  =============================================

The last three are the paths that the final copy changes. The start-up
rebuild's table request path and the commit engine's ``lookup_ready``,
which is formed in the same cycle from the engine's phase, are in units
that this pass did not change.

Not run
-------

Hold time, seed 4, seed 3 of the final copy and a full-device place and
route of this pass were not run. The single units were not timed alone in
this pass. The figures of each row hold the state of the placer, the commit
engine and the start-up rebuild at the time of its copy, so no row isolates
the changes of this pass.

Every unit alone, commit 3ffdc13
--------------------------------

Every unit of ``flow/ooc.sh``, the membership unit and the start-up rebuild
among them for the first time, was synthesized and placed and routed alone
on seed 1 from the RTL of commit 3ffdc13, three runs side by side on a
machine shared with other jobs. The units below the target were run again on
seed 2. The figures are listed against the unit's target, a third above its
clock.

=============  ================  ===========  =======
Unit           Seed 1 (MHz)      Seed 2       Target
=============  ================  ===========  =======
accumulator    162.26                         125
arbiter        626.17                         125
commit         105.36            112.32       125
dispatch       240.15                         125
member         156.32 (mem)                   133
membership     140.59                         125
mover          171.56                         125
placer         131.54            134.75       125
read_bus       224.22                         125
read_path      128.60            129.95       125
rebuild        140.88                         125
registers      159.92                         125
solver         194.63                         125
summary        172.65                         125
write_bus      472.14                         125
core           85.05                          125
=============  ================  ===========  =======

The commit engine is the only unit that misses alone. Its worst path (9.49
ns, 7.30 ns of it routing) runs from the retirement pointer through the
seal-order multiplexer and the handle's mask and completion flags to the
durable-set compare. Together in ``core_top`` 1,863 of 40,944 endpoints miss
8 ns. The worst path (11.76 ns) runs from the membership unit's array set
through the usable set to the read path's count of absent members, a carry
chain, and the largest groups start at the placer's step decode into the
commit engine's idle decisions.

A pass of fixes on a separate tree (a registered head for the durable-set
check, one-hot grant writes, the placer's proposal from its own flop, the
read path's member status sampled once, register writes a cycle later and
the rebuild's request select one-hot) reached 137.72 MHz for the commit
engine and 91.52 MHz for ``core_top`` (561 endpoints missing) on seed 1. That
pass is not in the design: its top-level set was not completed, and the
membership fixes changed the same files.

Sixth pass
==========

This pass carries the fixes of the 3ffdc13 pass above into the current
tree, registers the table arbiter's grant, and times every changed unit and
``core_top`` alone on seeds 1 and 2, two runs side by side. The runs were
made with ``SEED=n flow/ooc.sh FOLDER UNIT`` in copies of commit e3c7989
with the changes of this pass. The placer's proposal flop, its owed counts
registered before the sum and the membership unit's ``reading`` flop of the
3ffdc13 pass are not in this tree, so ``write_scheduler`` and
``membership`` are those of e3c7989.

Failing endpoints were counted from the routed delays that nextpnr writes
with ``--sdf``, as the setup slack of every flop and block RAM input at
8 ns, by a script outside the repository. Its worst slack equals nextpnr's
critical path on both ``core_top`` seeds (−3.915 ns and −2.899 ns).

Results
-------

The post-route maximum frequency of each unit is given below in MHz, with
the failing endpoints out of all endpoints. The table arbiter is timed at
125 MHz on clk_core and 167 MHz on clk_sdram, a third above each clock.

==========  ==========  ====================  ====================  ==================
Unit        Target      Seed 1                Seed 2                Failing endpoints
==========  ==========  ====================  ====================  ==================
core        125         83.93                 91.75                 1,206 and 644
                                                                    of 43,986
commit      125         129.23                123.98                0 and 1 of 13,184
read_path   125         133.89                126.84                0 of 4,914
rebuild     125         140.83                141.10                0 of 3,767
registers   125         167.59                158.10                0 of 886
mover       125         182.88                181.46                0 of 2,420
table       125, 167    135.83, 176.55        133.30, 183.25        none
==========  ==========  ====================  ====================  ==================

The worst path of each run starts and ends at the registers below.

=========  ====  =====================================  =====================================
Unit       Seed  Start                                  End
=========  ====  =====================================  =====================================
core       1     membership ``candidate_set``           membership ``candidate_set`` enable
core       2     membership ``trusted``                 membership ``candidate_set`` enable
commit     1     ``in_place``                           ``main_state`` enable
commit     2     ``pending_source``                     block index ``probe_count`` enable
read_path  1, 2  ``fetch_owned``                        ``fetch_room``
rebuild    1, 2  ``scan_stripe``                        ``scan_state``
registers  1, 2  ``read_address``                       ``other_word``
mover      1, 2  staging block RAM output               ``reloc_data``
table      1     ``link_state`` (clk_core)              ``order_count``
table      2     ``sdram_down`` (clk_core)              ``order_count``
=========  ====  =====================================  =====================================

Both ``core_top`` paths run through the membership unit's second pass,
which compares two population counts of the trusted, holding and candidate
sets (carry chains) and loads the candidate generation and set from the
verdict in the same cycle (seed 1, 11.91 ns, 8.43 ns of it routing). The
second pass came with the membership fixes after 3ffdc13. The next groups
of failing endpoints on seed 1 end in the commit engine (704), the placer
(190), the membership unit (173) and the read path (116). Their worst paths
run from the commit engine's ``decide_open`` into the placer's ``claimed``
(−2.59 ns) and the engine's ``flush_pending`` (−2.17 ns), and inside the
read path from ``send_done`` to ``end_found`` (−1.98 ns). On seed 2 the
membership step reaches the read path's ``done_slot`` (−2.48 ns) and the
placer's chunk counts reach its owed counts (−2.02 ns), the two paths that
the placer and membership changes left out of this tree address.

A copy of the same tree that adds the placer's proposal flop and owed
counts, the membership unit's ``reading`` flop, and pass verdicts of the
membership unit compared a cycle ahead of STEP_COLLECT's end gave
``core_top`` 95.26 MHz on seed 1 (933 failing endpoints) and 94.43 MHz on
seed 2 (701). Those changes are not in the design. Its worst paths run from
the commit engine's ``settled`` through the allocator's reserve flag and the
placement ready into the placer's ``claimed`` (seed 1, 10.50 ns, 12 levels),
and from the membership unit's ``issue_valid`` into its count of answers
due (seed 2, 10.59 ns). The read path's ``fetch_room`` still reaches the
commit engine's count of outstanding lookups (−2.23 ns on seed 2).

The commit engine alone misses on seed 2 by 66 ps at one endpoint. The
relocation check compares the table answer with ``pending_source`` and
starts a block index lookup in the same cycle. Registering the comparison
would end the path, at one cycle per relocation.

Table arbiter
-------------

The handshake that limits clk_core in the full device runs from the read
path's lookup offer through the commit engine's lookup port to the table
arbiter's fixed-priority grant and back (Full-size place and route, routed,
section Sixth run). Paths that start or end at a port are not timed
out of context, so the figures above do not show it. The grant is now a
register, loaded from the previous cycle's requests, and ``req_ready`` is
formed from the grant, the link state and the queue flags alone. The read
path's offer now ends at the arbiter's request FIFO and order queue, and
``lookup_ready`` starts at the arbiter's registers. The acceptance order
that follows is stated in the specification (SDRAM controller and table
arbiter, Operations and Arbiter ports), and the SDRAM unit test checks it.
No full-device run has been made with this change.

Before and after
----------------

The figures of commit 3ffdc13 (section Every unit alone, commit 3ffdc13)
are compared below with this pass. Seed 2 was not run at 3ffdc13 for the
units that met their target there.

==========  ====================  ====================
Unit        3ffdc13, seeds 1, 2   This pass, seeds 1, 2
==========  ====================  ====================
core        85.05                 83.93, 91.75
commit      105.36, 112.32        129.23, 123.98
read_path   128.60, 129.95        133.89, 126.84
rebuild     140.88                140.83, 141.10
registers   159.92                167.59, 158.10
mover       171.56                182.88, 181.46
==========  ====================  ====================

Checks
------

``make lint`` passes on this tree. The unit tests pass: SDRAM 9,885 checks
with the new same-word case, core write path 2,457 and read path 1,571,
mover 30 and rebuild 29, each with 0 failed and its bad-input run reported.
The new SDRAM case, with the random traffic phases left out, failed 617 of
2,542 checks on an arbiter that holds a request taken on port 3 while later
requests of higher ports pass it. The top-level cases move_order, powercut,
degraded, r1 and reset_core passed on this tree (1,756 s on two jobs), and
the four-state run under Icarus passed. The copy with the placer and
membership changes passed the membership unit test (9 passed) and was not
run at the top level.

Not run
-------

Seeds 3 and 4, hold time and a full-device place and route were not run, so
the effect of the registered grant on the handshake across the die is not
measured. The rest of the top-level set was not run on this tree.

Landed tree, commit e2873eb
===========================

The units that the membership fixes, the pad turns and the timing pass
changed were timed again on the RTL of commit e2873eb (the same RTL as
68aa12c), with ``SEED=n flow/ooc.sh FOLDER UNIT``, six runs side by side.
The post-route maximum frequency is given below in MHz against 125 MHz.

==========  ========  ========  ==================================================
Unit        Seed 1    Seed 2    Worst path (seed 1)
==========  ========  ========  ==================================================
core        88.10     88.70     membership ``trusted`` to ``candidate_set`` enable
membership  89.61               ``candidate_set`` to ``candidate_set`` enable
commit      123.46    138.05    ``settled`` to ``flush_pending``
placer      123.85              ``idle_count`` to ``drain_done_pages`` reset
==========  ========  ========  ==================================================

The membership unit alone now misses by 2.8 ns. Its worst path counts the
members of the candidate set in a carry chain, compares the count, and
loads the candidate set from the verdict in the same cycle (11.16 ns, 7.67
ns of it routing). The rules of rows N1 and N2 added that second count to
the start-up pass, and the same path bounds ``core_top`` on both seeds.
Registering the verdict, as the membership part of the sixth pass did on an
earlier form of the unit, is the fix, and it is not in this tree. The
commit engine misses on seed 1 by 0.10 ns and the placer by 0.07 ns, the
placer on its idle count after the pad turn was added to its job choice.
Seed 2 was not run for the membership unit and the placer.

Seventh pass, by change
=======================

Each change of this landing was timed out of context in its own tree, that
is commit e95d075 with that change alone, with ``SEED=n flow/ooc.sh FOLDER
UNIT`` on a machine shared with top-level simulations. No unit was timed on
the combined tree of commit 572b714. The post-route maximum frequency is
given below in MHz against 125 MHz (133 MHz for the member clock).

=============  ===============  ========  ========  ========  ===============================================
Unit           Change           Seed 1    Seed 2    Seed 3    Worst path (seed 1)
=============  ===============  ========  ========  ========  ===============================================
membership     Record rules     129.68    127.99              ``best_generation`` to ``scan_member`` enable
core           Record rules     90.20     96.25               commit ``flush_event`` to allocator
                                                              ``reserve_clear`` to placer ``claimed``
core           Broadcast        83.46                         membership candidate count (before the
                                                              record rules registered it)
member         Broadcast        152.60                        clk_mem, bus engine (core clock 195.4)
placer         Placer area      132.50    129.63              job registers to ``member_at`` lookup to
                                                              ``current_chunk_member``
mover          Eight pages      126.15    125.06    125.09    pending mask to chunk search to ``last_chunk``
commit         Eight pages      127.49                        not recorded
=============  ===============  ========  ========  ========  ===============================================

The membership unit meets its target since the candidate-set verdicts are
registered in two stages, which ends each start-up pass two cycles later.
The placer's area change took it from 8,978 to 5,914 TRELLIS_COMB and from
123.85 and 124.70 MHz to the figures above. The mover meets by 0.06 to 1.15
MHz after its chunk search was rewritten as the lowest pending page above the
last one offered (a first form reached 103.05 MHz). core_top stays below its
target on paths from the commit engine's flush and open-stripe decisions
into the placer, about 10.4 to 11.1 ns. The broadcast tree's single core_top
run (83.46 MHz) was bound by the membership path that the record rules then
registered, so it says nothing about the broadcast itself. Seed 2 of the
broadcast and commit runs was not made.
