.. ============================================================================
.. design_review.rst : design review findings and their coverage
.. ============================================================================

=====================================
Bourges-RAID Design Review Findings
=====================================

.. sectnum::

Design
======

The plan was reviewed before design work by working concrete cases through it
against the requirements. Every finding below was shown with a failing case.
The fix is part of the specification, and each row names the test or run that
covers it with its state at the commit of this file. Findings R1 to R11 come
from the review of the plan as first written. R12 to R16 come from a second
review of the plan. R17 to R28 come from a review of the changed plan (the
specification) against the requirements. R29 to R38 come from a review of two
changed commit-engine rules (the unacknowledged-data flag with writes owed to
a flush, and placement after an SDRAM fault), made by reading the rules and
the commit engine RTL without simulation. Rows from P1 on were found by the
project's own work. A row whose fix is marked open is also in the known
issues of the README.

Findings on the plan
====================

The findings and their coverage are listed below. A state of "planned" means
that the named test does not exist yet, so nothing covers the row today.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Block x is written into open stripe A and rewritten into open stripe B.
       B fills and seals first, so A retires last and maps x to the older
       data, at run time and after a restart.
     - Critical
     - Block index of live entries in open and sealed, unretired stripes. A
       host write of x kills every live entry of x in the open stripes.
     - Commit-pipeline Murphi model, rule switch R1 (model run). Top-level
       directed test of a rewrite across two open stripes with the older
       sealing last, checked after retirement (top-level case r1, run in
       make test, passes) and after a restart (case r1_restart, fails
       because the start-up rebuild is not built).
   * - R2
     - The mover reads x from victim V, the host rewrites x in open stripe X,
       then the move lands at a later slot of X. Later placement wins and
       the seal-time check passes, so x reverts to the old data.
     - Critical
     - A relocation is dropped at placement unless the table still points at
       its source and the index holds no live entry of x. Liveness is final
       at seal and a retirement mismatch is an internal error.
     - Murphi model, rule switch R2 (model run). Directed top-level tests of
       host-before-move and move-before-host in one and in two stripes, and
       the retirement-mismatch assertion (planned, the mover is not built).
   * - R3
     - Victim V is named twice before its first moves retire. The second copy
       of x retires after the first and its compare-and-write fails.
     - Minor
     - The R2 rule drops the second move because the first is still live in
       the index.
     - Murphi model, rule switch R3 (model run). Directed test naming one
       victim twice (planned, the mover is not built).
   * - R4
     - A summary ignored at one start (sequence above H) is applied at the
       next one after the horizon has passed it, over stale pages.
     - Critical
     - New sequence numbers start above the highest read, and every stripe
       above H is resealed empty and committed before host writes.
     - Murphi model, power cut and restart rules (model run). Power-cut test
       with two cuts in a row (planned, start-up rebuild not built).
   * - R5
     - A member drops out, returns after a power cycle with a stale summary
       in slot 39, and is trusted for stripes it missed.
     - Critical
     - Membership record with generation and member set on every member,
       rewritten before any stripe commits without a member. The stripe
       record keeps the member mask.
     - Test removing a member mid-stripe, power-cycling and returning it
       stale (planned, membership handling not built).
   * - R6
     - Three stripes seal together with horizon 0 and nothing is open, so no
       carrier is sealed and 117 writes are never acknowledged.
     - Major
     - Horizon is the highest retired sequence number. The flush pads open
       stripes, then seals one carrier once the horizon has reached the
       highest sealed number. One free stripe is kept for the carrier.
     - Murphi model, rule switch R6 (model run). Top-level cases flush_empty
       (flush with nothing open) and boundary (writes ending on a stripe
       boundary, then one carrier), run in make test and passing. A flush
       behind a slow member (planned).
   * - R7
     - The summary was placed before the seal, so it carried no sequence
       number or horizon and stale live flags.
     - Major
     - Seal on the 39th block: sequence number, horizon and live flags in one
       step with retirement held off, then build and place the summary.
     - Murphi model, rule switch R7 (model run). The top-level testbench
       decodes every summary on the members' flash with the reference model
       and checks the sequence number, horizon and live flags (every case,
       run in make test).
   * - R8
     - A member buffer used in both directions is a DP16KD pair with 18-bit
       ports, which caps the write bus at 375 MB/s against 369 MB/s of load.
     - Major
     - A 4 KiB write buffer and a 4 KiB read buffer per member, each a
       PDPW16KD pair with a 72-bit core port.
     - EBR count in the synthesis report (run with every synthesis). Full
       rate run (planned).
   * - R9
     - Two receive credits leave about 2 µs for the host's turnaround.
     - Major
     - 16 KiB receive buffer with four credits, credit returned when the
       transfer starts, loop budget with the host turnaround assumed.
     - Derived sizes, write credits. Rate run and a link test with the peer's
       turnaround at its assumed maximum (planned).
   * - R10
     - An 8 KiB replay buffer forces stop-and-wait on read packets.
     - Minor
     - 16 KiB replay buffer.
     - Derived sizes, replay buffer. Rate run (planned).
   * - R11
     - Bank 4 has no PCLK pin, so the SPI clock would reach the global
       network through fabric routing.
     - Minor
     - Board-controller port and power-fail moved to bank 2 with the SPI
       clock on PCLKT2_1.
     - make check-pins (run in every CI set). Routed delay of the bc clock
       (planned, full place and route).
   * - R12
     - Start-up reseals in place the only stripe that records H. A power cut
       during that reseal leaves the next start with an older H and loses
       acknowledged stripes.
     - Critical
     - Start-up seals a carrier recording H in a free stripe before any
       reseal, and a stripe is freed only once its own sequence number is
       acknowledged.
     - Murphi model, rule switch for the start-up carrier (model run).
       Reference-model tests startup_carrier_keeps_horizon and
       startup_power_cuts (run in make ref-test). Top-level power-cut test
       during start-up (planned, start-up rebuild not built).
   * - R13
     - A reseal summary records the horizon of earlier reseals, so a power
       cut before all stale stripes are resealed makes a later start apply a
       stale stripe.
     - Critical
     - Every summary written during start-up records H until every stale
       stripe is resealed and committed.
     - Murphi model, rule switch for the reseal horizon (model run).
       Reference-model test reseal_records_startup_horizon (run in make
       ref-test). Top-level power-cut test during resealing (planned).
   * - R14
     - A host write killed by a later write in another open stripe is
       reported complete with its own stripe, before the later write is safe.
       A power cut then returns data older than the completed write.
     - Critical
     - Completion is cumulative by write tag, and a stripe that kills an
       entry inherits the killed stripe's oldest tag.
     - Murphi model, rule switch for killed-write completion (model run).
       Reference-model test killed_write_completion (run in make ref-test).
   * - R15
     - Host writes take the last free stripes, so moves have no stripe and no
       victim can be emptied.
     - Major
     - Three stripes are held back for relocation. Host writes stall at that
       level and moves fill the fullest open stripe first.
     - Reference-model test relocation_reserve (run in make ref-test).
       Top-level test (planned, the mover is not built).
   * - R16
     - The flush timer either seals carriers forever or never completes a
       few isolated writes in an open stripe.
     - Major
     - The timer runs while any placed non-carrier block is unacknowledged,
       including blocks in open stripes. Carriers do not count.
     - Murphi model, two rule switches for the timer (model run).
       Reference-model test flush_timer_quiet (run in make ref-test).
       Directed top-level test of five writes on an idle sled (planned).
   * - R17
     - A core reset loses the writes the core had taken. The new commit
       engine knows only writes taken after the reset, so its completed tag
       can cover the lost ones, and the host never resends them.
     - Critical
     - A completion is reported only once it covers a write taken since the
       reset, and a core-started event tells the host to resend every write
       above the last completion it saw.
     - Read-path unit test, completions across a core reset (run in make
       test). Top-level core-reset case (in the top-level set).
   * - R18
     - A reset of the mem domain alone answers every accepted member command
       with a time-out, so a sealed stripe with parity pages queued on three
       members can never commit and retirement stops.
     - Critical
     - Open. The rule to build: a mem reset finishes every accepted command,
       or answers with a status that never fails a member, and the placer
       sends the interrupted pages again.
     - Top-level mem-reset case shows the stall (in the top-level set).
   * - R19
     - A stripe commits after a count of durable reports that carry no member
       index. When a member fails after some reports, the count can be met
       while a page on another member is still pending.
     - Critical
     - Open. The rule to build: each report names its member and page, and
       the engine keeps a page bitmap per member and stripe. In this build a
       failed write stalls the head stripe until reset, so the count is
       never met early.
     - Commit-engine bench of a failed write (not committed). Member failure
       handling is not built.
   * - R20
     - A link reset on the sled alone leaves the host replaying from its own
       sequence number, which the sled rejects, so the link never recovers.
     - Critical
     - Open. The rule to build: a session number in the training words; a
       side that sees a new peer session resets its own link state and
       raises an event.
     - None yet.
   * - R21
     - Start-up steps 8 and 10 each took a free stripe, so repeated power
       cuts during start-up could leave no stripe for the carrier.
     - Critical
     - Step 8 runs only when fewer than two summaries record H, and step 10
       seals in place over the step 8 carrier.
     - Commit-pipeline model, switch for start-up free stripes (model run).
       Reference-model test startup_repeated_cuts (run in make ref-test).
   * - R22
     - The relocation mover is not built, so once the free stripes are used
       no victim can be emptied and host writes stop for good.
     - Critical
     - Open: the mover is the next unit to build.
     - None yet.
   * - R23
     - After a dropped packet the receiver hunts for a start byte and can
       take a packet image inside a following write payload as a packet.
     - Critical (needs a crafted payload and a bit error)
     - Open. The rule to build: keep framing by length after a CRC failure
       with a good header, retrain after a bad header, and refuse a write
       tag that is not the previous one plus one.
     - None yet.
   * - R24
     - At full load the flush timer pads every open stripe each millisecond,
       because round-robin placement keeps the three stripes in step. The
       pads push the members past their write speed.
     - Major
     - The timer restarts at every seal and the placer fills the fullest open
       stripe first, so the stripes seal about 0.53 ms apart.
     - Write-path unit test, stripes seal one at a time (run in make test).
       Full-rate run (planned).
   * - R25
     - The SDRAM read capture has a setup margin of about −0.1 ns once the
       clock's duty-cycle error is applied, and two clock sources were named
       for the SDRAM pin.
     - Major
     - Open. The pin clock is the ODDRX1F output of clk_sdram. The capture
       phase must be set again from board figures, which are assumed today.
     - None yet.
   * - R26
     - No plan is given for the fallback image, so a failed update leaves the
       sled unconfigured.
     - Major
     - Open: the flash map, the configuration settings and the flash writer
       are not built.
     - None yet.
   * - R27
     - Several derived sizes were wrong by the plan's own numbers: seal to
       swap, member bus use, start-up time and capacity.
     - Minor
     - The derived sizes now give about 390 µs seal to swap, 53.2% member
       bus use, about 22 s start-up and 22.9% free slots.
     - Derived sizes (document).
   * - R28
     - Two reset rules contradicted each other: the board port needed two
       SPI edges to leave reset, and the link receive reset kept an owed NAK
       that the retrain rule drops.
     - Minor
     - The board port's frame logic is reset asynchronously and released
       while chip select is high, and a retrain drops an owed NAK.
     - Read-path unit test, board frames after resets (run in make test).
       Link unit test, retrain cases (run in make test).

Findings on the changed commit-engine rules
===========================================

The rows below cover the flush and carrier rule and the SDRAM fault rule as
changed after the first top-level runs. A row that holds needs no fix, and
its test is named so the case stays covered.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Row
     - Case
     - Severity
     - Fix
     - Covered by
   * - R29
     - The flush timer expires while the carrier is in flight. The data
       stripe's handle is still in the table after its acknowledgement.
     - Holds
     - None needed. The flag clears when the carrier that covers the stripe
       retires, so no second carrier is sealed.
     - Top-level case idle_five, one carrier per idle period (run in
       make test, passes at commit 711bd99).
   * - R30
     - The 16-bit serial compare of the newest retired data sequence number
       against a carrier's horizon could wrap.
     - Holds
     - None needed. At most 15 other handles are in flight, so the gap stays
       far below 2^15.
     - No test reaches sequence 2^16. A test-only starting sequence number
       would be needed (planned).
   * - R31
     - An owed write lands in stripe Y, which seals before the carrier C
       because a member of C stalls, and retires after C. C's horizon does
       not cover Y, the flush ends at C's seal, and FLUSH_DONE comes one
       flush period late.
     - Minor
     - The carrier's seal no longer ends the flush. The step-2 test ends it
       once no stripe is sealed and no retired data stripe is unacknowledged.
     - Top-level flush behind a slow member (planned).
   * - R32
     - An owed write waits for a handle or a stripe while a slow member holds
       twelve handles.
     - Holds
     - None needed. Step 2 does not wait for the write, and the carrier's
       retirement releases the handles.
     - Top-level case r1 (run in make test, passes).
   * - R33
     - A write, a flush and a write back to back cost an extra sparse stripe
       per flush.
     - Minor
     - None in the image. At most one extra stripe per flush, because the
       scheduler holds one write. Sparse stripes are reclaimed only by
       overwrites until the mover is built.
     - Top-level case flush_empty, a write, a flush and a write back to back
       with two or three seals and the free count checked (run in make test,
       passes).
   * - R34
     - A write hole or an out-of-order completion through the owed-write
       rule.
     - Holds
     - None needed. No flush state enters the completed tag.
     - Commit-pipeline Murphi model (model run, before the change) and the
       top-level scoreboard in every case.
   * - R35
     - After an SDRAM fault the open stripes fill, no stripe is granted, and
       the next host write stalls at the head of the in-order queue, so
       reads, register accesses and flushes over the link wait behind it.
     - Major
     - Host writes after the fault are refused like writes after power fail.
       The placer releases their payload without placing them, so reads and
       register accesses behind them are answered. A flush after the fault
       is still never answered (known weakness).
     - Top-level power_fail for the refusal path (run in make test, passes).
       Top-level reset_sdram with writes, a register read and a flush after
       the reset (planned).
   * - R36
     - A retirement step taken before the fault is answered after it, so a
       stripe retires and the completed tag moves after the fault.
     - Minor
     - The last retirement step and the completed-tag scan are gated by the
       fault and by power fail, with an RTL assertion that nothing seals,
       retires or completes afterwards.
     - Top-level reset_sdram with the reset timed on a retirement (planned).
   * - R37
     - Seals and a carrier after the fault seal with the frozen horizon and
       never retire.
     - Holds
     - None needed. None of their writes was completed, and the specified
       rebuild reseals them.
     - Commit-pipeline model configuration with an SDRAM fault rule
       (planned).
   * - R38
     - A read whose lookup is answered with an error after an SDRAM fault
       returns 4 KiB of zeros without RD_ERR, and later lookups read the
       untrusted table.
     - Major
     - A lookup answered after the fault or with an error carries an error
       flag, and the read is answered with RD_ERR. Lookups after the fault
       are not sent to the SDRAM.
     - Top-level reset_sdram (run in make test). Reads in flight at the
       SDRAM reset and after it are answered with data or RD_ERR, never
       zeros. The case still fails later, at read-back after the restart,
       because the start-up rebuild is not built.

Findings of the project's own work
==================================

Rows found while building the image are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With nextpnr-ecp5 0.11.1 the DRIVE attribute is written only for
       3.3 V pins, so the eMMC pins at 1.8 V keep the default drive.
     - Minor
     - None in this flow. DRIVE=8 stays in the constraints as the intended
       value, and the signal-integrity budget must use the default drive.
     - Pin plan run with nextpnr (run).
   * - P2
     - The link receive and transmit edge clocks both took edge clock 0 on
       the left side, so their clock dividers collided and packing failed.
     - Major
     - The transmit edge clock goes through ECLKBRIDGECS to edge clock 1,
       and the link PLL is fixed to a left-side site.
     - Pin plan gearing run (run). Full place and route (planned).
   * - P3
     - Every power cut between start-up steps 8 and 10 leaves that start's
       carrier stale, so the next start takes another free stripe. On a small
       array a few such cuts leave no stripe for the carrier and the image
       never becomes ready.
     - Major
     - Step 8 reuses a stale stripe unless it is the only one that records
       H, and step 10 rewrites the step 8 stripe in place when no free stripe
       is left.
     - Reference-model test startup_repeated_cuts, both with the literal
       rule and with the fix (run in make ref-test).
   * - P4
     - The plan does not say when the flush timer restarts. Read literally it
       pads the open stripes every millisecond under sustained writes.
     - Minor
     - The timer restarts at every seal.
     - Reference-model test flush_timer_quiet (run in make ref-test).
   * - P5
     - Relocating one sparse victim per flush period frees nothing, because
       the timer pads the stripe that took its moves.
     - Minor
     - None in the image. The host must name victims in batches that fill a
       stripe, which the interface document states.
     - Reference-model random test with batched victims (run in make
       ref-test).
   * - P6
     - An open stripe allocated ahead of time in relocation-only mode keeps
       host writes out even after free space has recovered.
     - Minor
     - An open stripe is allocated only when its first block arrives, so
       its mode is decided with the free count of that moment.
     - Reference-model test relocation_reserve (run in make ref-test).
   * - P7
     - A relocation rejected at retirement as an internal error stays live in
       its summary, so a later start-up applies a move that the running table
       never did.
     - Minor
     - None yet. The internal error is fatal for the image and is reported,
       because it can only follow a fault in the commit engine.
     - Listed as a known weakness.
