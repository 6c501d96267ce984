.. ============================================================================
.. resets.rst : reset of each clock domain alone
.. ============================================================================

Resets
======

Every domain has its own reset, asserted asynchronously and released
synchronously through a two-flop synchronizer. A power-on reset and the loss
of PLL lock reset every domain. Each domain can also be reset alone, from its
bit in the reset register or, for rx, by the loss of the forwarded clock.
While a domain is in reset every port that leads into it refuses transfers: a
ready or space signal seen by the other side is held low from the first cycle
of the reset until the domain has finished its own initialization.

The table below gives what a reset of one domain alone does.

=======  =====================================================================
Domain   Effect of a reset of this domain alone
=======  =====================================================================
rx       Lane alignment, deskew and the framer restart and the link retrains.
         A packet in progress is dropped. The expected sequence number, the
         state of the tag rule, the accepted payloads in the receive buffer
         and the command queue are kept, because only a link reset (tx and
         core reset together) clears them.
tx       The transmit lanes send training, the peer retrains and both sides
         replay. The replay buffer and the sequence and credit state are
         kept unless rst_tx and rst_core are asserted together, which is the
         link reset of power-on and PLL loss.
core     Everything in the core restarts, the commit engine included, and
         only the FLASH_DATA page buffer is kept. The image therefore runs a
         full start-up before it places host writes again. The
         link stays trained, keeps its queued commands, and hands back the
         payloads the core had taken, so their write credits return. The
         dispatcher hands back every later WRITE as well until the host writes
         RESUME (failures and limits, core reset). Members finish the command
         in progress and then idle.
mem      Every member controller aborts its command, reports every accepted
         command as timed out, and repeats identification. The array and its
         membership are kept. Members stay in the array while they identify,
         new stripes keep them in their masks and their pages wait, so a mem
         reset with no member write outstanding loses nothing and needs no
         core reset. A member that is not present after identification
         leaves the array. A page write that the reset cuts is not sent
         again, so its stripe could only commit without that member. Such a
         write therefore takes no member out and instead stops the image as
         after power fail, with array_lost, until a core reset runs start-up
         with every member. Acknowledged data is never lost. A membership
         record write that the reset cuts takes no member out either. Its
         generation is given up and the next one is written once every
         member is ready again, and the image goes on. A record read that
         the reset cuts during start-up step 1 starts that step again, and
         a summary fetch that it cuts in start-up passes one and two is
         fetched again once the members can be read (commit engine,
         initialization).
sdram    The SDRAM controller reruns its initialization and refresh stops
         while the reset lasts. Requests in flight are answered with an error
         flag. Table contents are not trusted afterwards, so the commit engine
         raises an internal error event and stops retirement until a core
         reset runs start-up.
bc       The SPI shift register and its frame counter clear. A register
         access in progress is abandoned without effect. Because bc_sck runs
         only inside frames, the frame logic and the request fields are reset
         asynchronously by the bc reset request or a core reset and leave
         reset at the next fall of chip select. A frame in progress when the
         reset ends is ignored, and the first frame that begins afterwards is
         taken whole.
=======  =====================================================================

An access in the first cycle after a reset ends is legal on every port, and
the tests issue one.

Reset tree
----------

The synchronizer of each domain sits in ``clock_reset`` beside the PLLs, and
its output ``rst_<d>`` reaches units on every edge of the die. Each unit
therefore takes its reset from a local flop of its own. The flop is set
asynchronously by ``rst_<d>`` and cleared by the first clock edge of the
domain after ``rst_<d>`` has ended. ``rst_<d>`` then drives only these flops
and a few asynchronous inputs (the members' link flags, the board frame reset
and the synchronizers of other domains), and each unit's reset fan-out stays
inside the unit. The local flops carry ``keep``, because synthesis would
otherwise merge flops with the same inputs into one. Every unit of a domain
leaves reset on the same edge, one cycle after ``rst_<d>`` falls.

The local flops are listed below.

=======  ====================================================================
Domain   Units with a local reset flop
=======  ====================================================================
core     In ``core_top`` one each for the dispatcher, commit engine, placer,
         summary writer, write bus, member command arbiters, read path, read
         bus, register file, event flags, relocation mover and each
         accumulator. One each in the link core port, the board port, the
         configuration-flash unit, the fallback gate, the core side of every
         member and the core side of the table arbiter.
tx       One in the host link layer, for the transmit builder.
mem      One in every member controller.
sdram    One in the SDRAM unit, for the controller.
=======  ====================================================================

A port must refuse transfers from the first cycle of its domain's reset.
Because the local flop is set asynchronously, it rises at the same moment as
``rst_<d>``, and each port closes as it did when it read ``rst_<d>`` itself.
The ports are listed below with the signal that closes them.

=================================  ======  ==================================================
Port                               Domain  Closed by
=================================  ======  ==================================================
Link command port (``cmd_valid``)  core    ``ports_open`` of the link core port, low while
                                           its local flop is set
Register file, link and board      core    ``link_ready`` and ``board_ready``, low while the
                                           register file's local flop is set
Member command ports               mem     The link flag of each member, cleared
(``cmd_ready``)                            asynchronously by ``rst_mem``
Member command ports, core side    core    ``cmd_ready`` and ``wbuf_empty``, low while the
                                           member's core-side local flop is set
Table arbiter (``req_ready``)      sdram   ``sdram_down``, set asynchronously by the SDRAM
                                           unit's local flop
=================================  ======  ==================================================

Because every unit leaves reset one cycle after ``rst_<d>``, an access that
is presented in the first cycle after ``rst_<d>`` ends waits one cycle at
the port and is taken in the next.

A handshake between two units of one domain needs no reset term, because
both units clear on the same edge and a transfer seen at that edge is
dropped by both. The placer, the read path and the relocation mover leave
the term out of their handshakes, and the dispatcher out of the valids it
sends to the placer, the read path and the mover, so their reset nets stay
out of those paths. The member command arbiters leave it out as well,
because the core side of each member closes its ``cmd_ready`` with its own
flop.

The top-level testbench checks the ports against ``rst_<d>`` itself (check
Reset hold-off of the testbench), so a transfer taken at a clock edge at
which ``rst_<d>`` is high fails the run. In the reset cases no request
reaches the register file in the first cycle of a core reset, so that check
alone does not see a local flop that is only clocked. ``core_top``, the
members, the SDRAM unit, the link core port and the board port's flop in
``bourges_top`` therefore also report a simulation error when one of their
local flops is clear at a falling clock edge while ``rst_<d>`` is high. The
check starts after the first rising edge, because a reset that is high from
time zero gives a simulated flop no edge to set it.
