.. ============================================================================
.. exceptions.rst : failures and limits
.. ============================================================================

Failures and limits
===================

Power fail
----------

power_fail_n is synchronized into the core and latched. From the first core
cycle after it is seen no stripe seals, no stripe retires and no completion is
reported, so a partial stripe can never commit and no write is reported
complete that a restart could lose. Member commands in flight continue until
the supply falls. The latch clears only with a core reset.

Host writes are refused from then on. A write that has not been placed is
taken off the command queue, its payload is released from the receive buffer
without reaching a member or an accumulator, its credit is returned, and it
is never reported complete. Reads, register accesses and flushes behind it
keep moving, and reads are answered from the table as before. A FLUSH taken
after power fail, or still waiting when it falls, is answered at once with
FLUSH_DONE status 0x01 (refused) and the completed tag as it stands, unless
its writes had completed, when it carries 0x00. The tag no longer moves, so
the host learns from it which writes the restart must find. A RELOCATE is
answered at once with 0x06, and the answer of a victim already taken
carries 0x07 in place of 0x00 or 0x05, because its moves will not commit.

Lost link clock
---------------

A lost forwarded clock resets the rx domain alone. The core keeps placing
what it already holds, sealing and committing. Writes that were cut short are
dropped by their CRC or length, so they never reach the write bus. The link
retrains and replays without a core reset.

SDRAM fault
-----------

An SDRAM reset, or a table request answered with an error, leaves the table
untrusted until a core reset runs start-up. The internal-error status bit and
event are raised. Placement, seal, retirement, completion and the free ring
stop as after power fail, and host writes are refused and a FLUSH or
RELOCATE is answered in the same way, so the link keeps answering. Every read is answered with RD_ERR, status
0x0000_0400, including a read whose table lookup was in flight when the
fault arrived.

Member failure
--------------

A member leaves the array when its controller reports status_failed (a
command that failed twice, or a busy time-out after the last token), or when
any of its page writes ends with a status other than MEMBER_OK, including a
membership record write. It also leaves when its controller has finished
identification (status_ready) without status_present, and when its record
write is not started or not answered within the record time-out of the
membership unit. A member is also out when it is in the newest membership set
but not present, failed or not trusted at start-up (a member without a good
record copy of its own with the array's identity, see the membership record
in the data layout). A member that has left stays out until a core reset. Its
pages are then treated as absent by the placer, the read path and the
start-up scan. A failed page write is judged 255 core cycles after its
answer, and when the member's controller shows a mem reset within that time
(status_ready low), the write was cut by the reset. No member then leaves.
A cut page write stops the image as a mem reset in the reset table
describes, while a cut record write only gives up its generation. Host
writes are then refused, and a FLUSH or RELOCATE is answered, as after power
fail, until a core reset. STATUS has no bit of its own for this stop.

A device that is pulled is found failed only through a command, so there is no
bound of its own on the time to find it. A command that gets no response fails
twice within a few microseconds. A read that is already waiting for its data
start bit when the device goes fails only after the 100 ms start-bit time-out,
when its retry gets no response (member controller, errors and time-outs), and
a member with no command queued is found at its next command. Until then a
degraded read may pick the member as a survivor, so the read path counts a
survivor whose read fails as missing and solves again (core partition, read
path).

A member whose controller is not ready, because the mem domain is in reset or
identification is running, has not left. It stays in the masks of stripes
opened and sealed meanwhile, and its pages wait until its command port opens
again, while reads solve its pages from the other members. Presence is judged
again when the controller is ready, so a member that is identified again
simply carries on, and one that is not leaves. Every stripe whose mask lacks
a member of the durable set is therefore followed by a generation without
that member.

The membership unit (``membership``) then writes the next generation, with
the member left out of the set, to every member still in the array, and waits
for every write to be durable. Only then does the commit engine use the
reduced set. A record write that fails or times out takes that member out as
well, and the unit starts another generation, so the durable set always has a
record on each of its members. A member that leaves while the array is being
formed stops the image as a third member out does, because a formation is
made with every array member (membership record in the data layout).

A stripe commits only when every member of the durable set is in its mask,
is still in the array and has reported the last page of its chunk durable (commit
engine, commit and retirement). So a stripe that lost a member after it was
opened, and a stripe opened after the loss without that member, both wait
for the generation that leaves the member out. They then commit on the
remaining members, and their stripe records carry the reduced mask. A page
still pending on the failed member no longer holds its stripe, and its done,
if one comes, is ignored. A block placed on the member before it left has
entered P and Q and stays live, and the summary enters P and Q whether or not
its member is still written (core partition, open stripes). P and Q page 3,
which carry the summary, wait until the summary is durable on its member or a
generation without that member is durable, so that a power cut before the
generation can never leave a summary that only P and Q hold while the next
start trusts the member and reads an older page there.

With a third array member out, no stripe could be recovered. The image then
stops as after power fail: nothing is placed, sealed or retired, host writes
are refused, the completed tag stays where it is and reads go on. No record is
written for such a set. MEMBER_FAILED shows every array member that is out,
and each change raises the member-failed event (event bit 2), so the host
sees three or more bits set. There is no status bit of its own.

Uncorrectable accumulator error
-------------------------------

An uncorrectable SECDED error in an accumulator leaves the stripe's parity
wrong but its data chunks intact. The stripe seals and commits as usual, an
event names it so that the host relocates it, and a degraded read that needs
its parity returns a read error. The knowledge is volatile, so a power cut
before the relocation leaves a stripe whose parity does not hold.

No free stripe
--------------

Host writes stop at the relocation reserve (commit protocol, free stripes and
reserves) and raise the space-low status bit and event. Moves continue into the
reserve, and host writes resume when the free count is above it again. When
even the carrier reserve is reached, only a carrier can be sealed.

Sequence number and tag wrap
----------------------------

Sequence numbers do not wrap in service. Write tags and link sequence numbers
wrap and are compared in serial-number arithmetic, with the margins given in
the derived sizes.

One or two members absent
-------------------------

At write time an absent member's chunks are not written, the present mask of
the summary and the stripe record leave it out, and P and Q still include
every placed block and the summary, so each stripe can be read back with up to
two members missing. At read time a page on an absent member is solved from ten
survivors, and with three or more members absent it is answered as
unreadable (core partition, read path). At start-up a summary on an absent
member is solved in the same way, and a member outside the newest membership
record is treated as absent until it has been rebuilt. A summary fetch that
stays unreadable with at most two members out raises the rebuild fault
(commit engine, initialization). With a third member out, start-up waits
with array_lost set, as below, and no fetch is raised. A slot-39 page read
straight from its member is kept only when the summary's own mask holds that
member, because a member left out of a stripe still holds an older page
there. An older page left by an earlier stripe in the chunk passes that check,
and the rule for P and Q page 3 (member failure) keeps it from standing in
for a summary that P and Q would solve.

Core reset
----------

A reset of the core domain loses the open and sealed stripes and every write
the core had taken but not completed, while WRITEs queued in the link
survive it. A completion that counted those WRITEs would also cover the lost
writes below them, so the reset starts the write hold (registers). Every
WRITE is handed back without completion, and no WR_DONE is sent, until the
host writes RESUME with the last completed tag that it received. The
completed tag restarts from that tag, and the host resends every write above
it in order. When start-up ends, the core-started event (event bit 6) is
sent, and a host normally writes RESUME then, although RESUME is also taken
during start-up. READ and FLUSH commands taken before the reset are not
answered. A power-on is a core reset as well, so the host writes RESUME
after every start, with its last completed tag or, before its first write,
the tag below it.
