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
