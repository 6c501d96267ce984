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
the commit engine RTL without simulation. R39 to R55 come from a review of the
changed specification (start-up rebuild, relocation mover, page fetch port,
erasure solvers, configuration flash and fallback image, link sessions and
framing, SDRAM capture phase and flush after a fault) against the
requirements, made by reading the two documents only. Rows from P1 on were found by the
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
     - Murphi model, rule switch R2 (model run). Top-level case move_order:
       host-before-move and move-before-host in one stripe and in two, each
       order reached and every block read back against the scoreboard, with
       the retirement-mismatch assertion armed (in the top-level set). Not
       run with the drop rule switched off.
   * - R3
     - Victim V is named twice before its first moves retire. The second copy
       of x retires after the first and its compare-and-write fails.
     - Minor
     - The R2 rule drops the second move because the first is still live in
       the index.
     - Murphi model, rule switch R3 (model run). Top-level case victim_twice
       names one victim twice: every block moves once and the second pass's
       moves are dropped at placement (in the top-level set). With the block
       index check removed in a scratch copy the case fails with blocks moved
       twice and an internal error.
   * - R4
     - A summary ignored at one start (sequence above H) is applied at the
       next one after the horizon has passed it, over stale pages.
     - Critical
     - New sequence numbers start above the highest read, and every stripe
       above H is resealed empty and committed before host writes.
     - Murphi model, power cut and restart rules (model run). Top-level
       cases r4 and r4_busy: two power cuts in a row, the first leaving a
       summary above H durable over stale data pages, read back after the
       second (run in make test, pass). Planted input r4_without_reseal
       (test switch +rebuild_skip_reseal, step 9 skipped) fails as required.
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
       boundary, then one carrier), run in make test and passing. Top-level
       case flush_slow_member (outside the CI set): in each of three rounds
       one member holds busy for 600 to 1,200 µs under 50 writes and a
       flush, and FLUSH_DONE came 1,710 to 2,287 µs after the flush and
       covered every write before it (run on commit 3ffdc13 with the case
       added). The case fails on
       the order of row R31, see there.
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
     - EBR count in the synthesis report (run with every synthesis). Rate
       run (make rate, runs/rate.rst): 276.7 MB/s of writes at the assumed
       device speeds, short of 300 for a placement cause, not the buffers;
       with faster devices the write bus carries 300 MB/s.
   * - R9
     - Two receive credits leave about 2 µs for the host's turnaround.
     - Major
     - 16 KiB receive buffer with four credits, credit returned when the
       transfer starts, loop budget with the host turnaround assumed.
     - Derived sizes, write credits. Rate run with the peer's turnaround at
       10 µs (runs/rate.rst): the loop is not met at the assumed device
       speeds, because blocks wait 40.9 µs in the receive buffer for a member
       with room, not because of the turnaround (2 µs gives the same rate).
   * - R10
     - An 8 KiB replay buffer forces stop-and-wait on read packets.
     - Minor
     - 16 KiB replay buffer.
     - Derived sizes, replay buffer. Rate run (runs/rate.rst): 3.2 KiB on
       average, full 0.1% of the time, and reads reach 150 MB/s.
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
       startup_power_cuts (run in make ref-test). Step 8 runs at the
       restarts of the top-level cases r1_restart, reset_core and
       reset_sdram, where one summary records H (run in make test, pass).
       A top-level cut during step 8 is not run.
   * - R13
     - A reseal summary records the horizon of earlier reseals, so a power
       cut before all stale stripes are resealed makes a later start apply a
       stale stripe.
     - Critical
     - Every summary written during start-up records H until every stale
       stripe is resealed and committed.
     - Murphi model, rule switch for the reseal horizon (model run).
       Reference-model test reseal_records_startup_horizon (run in make
       ref-test). Top-level case reseal_cut: a cut after two of four reseals,
       read back after the next start (run in make test, pass). Planted
       input reseal_own_horizon (test switch +rebuild_reseal_horizon) is
       expected to fail.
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
       Top-level case move_space: host writes stall on the reserve, five
       victims are moved, and the waiting writes must complete and read
       back (see row P6 for its state).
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
     - Each side sends its session S and the peer session P of its link
       state in every training set. When its receiver comes up, a side whose
       state does not belong to the peer (P ≠ S' or P' ≠ S) restarts its
       sequence state before any packet. The sled keeps what it holds and
       counts the event, the host drops what is unacknowledged. The rx and
       tx bits of CONTROL together start a new sled session.
     - Link model, session configuration with switches NO_SESSION, NO_ECHO,
       PEER_AT_RX_UP and CREDIT_IGNORES_HELD (model run, passes, each switch
       fails). Link unit test cases 14 and 15, a sled and a host session
       restart, which fail with the peer's rule and the sled's rule switched
       off (make unit-link, passes). Top-level case reset_session in the
       link_resets run (passes), which stalls in its recovery step with the
       peer's rule switched off. The sled's event counter is not yet in the
       register map, and a restart in mid-traffic is not tested.
   * - R21
     - Start-up steps 8 and 10 each took a free stripe, so repeated power
       cuts during start-up could leave no stripe for the carrier.
     - Critical
     - Step 8 runs only when fewer than two summaries record H, and step 10
       seals in place over the step 8 carrier.
     - Commit-pipeline model, switch for start-up free stripes (model run).
       Reference-model test startup_repeated_cuts (run in make ref-test).
       The rebuild unit test checks the count of summaries that record H
       (make -f mk/unit_rebuild.mk). Top-level r4 and reseal_cut start with
       two or more and skip step 8 (run in make test, pass).
   * - R22
     - The relocation mover is not built, so once the free stripes are used
       no victim can be emptied and host writes stop for good.
     - Critical
     - The relocation mover empties the victims that the host names, and
       host writes resume once the moves have freed enough stripes (row
       P6).
     - Top-level case move_space (outside the CI set, fails on two checks
       after every write has completed, see row P6).
       Top-level run move_order moves victims with every RELOC_DONE status
       0x00 (in the top-level set).
   * - R23
     - After a dropped packet the receiver hunts for a start byte and can
       take a packet image inside a following write payload as a packet.
     - Critical (needs a crafted payload and a bit error)
     - A bad CRC behind a good header keeps the framing by length, a bad
       header makes the receiver retrain, and a WRITE whose tag is not one
       more than the last is dropped like a bad CRC, except the first after
       a reset or a session restart.
     - Link unit test cases 11 (a READ image in the payload that follows a
       bad CRC), 12 (a tag that skips ahead) and 13 (a bad header), each seen
       to fail on the old rule (make unit-link, passes). No top-level
       case.
   * - R24
     - At full load the flush timer pads every open stripe each millisecond,
       because round-robin placement keeps the three stripes in step. The
       pads push the members past their write speed.
     - Major
     - The timer restarts at every seal and the placer fills the fullest open
       stripe first, so the stripes seal about 0.53 ms apart.
     - Write-path unit test, stripes seal one at a time (run in make test).
       Rate run (runs/rate.rst): no pads placed, seals 409 to 878 µs apart.
   * - R25
     - The SDRAM read capture has a setup margin of about −0.1 ns once the
       clock's duty-cycle error is applied, and two clock sources were named
       for the SDRAM pin.
     - Major
     - The pin clock is the ODDRX1F output of clk_sdram_pin, rising with that
       clock, so no duty-cycle error moves it. SDRAM_PIN_PHASE sets the PLL
       phase and the PIN_PHASE parameter of sdram_pads, which refuses a phase
       outside the budget's window. At 165° the read capture keeps 0.43 ns
       setup and 0.47 ns hold on assumed board and FPGA figures, and the phase
       is set again when the board is measured.
     - SDRAM timing budget (document). Unit SDRAM bench at 165° with the
       round trip at both ends of the budget, 3.2 and 5.8 ns (make
       unit-sdram, passes, and fails at 1.0 and 7.5 ns). The margins are not
       checked by a timing run.
   * - R26
     - No plan is given for the fallback image, so a failed update leaves the
       sled unconfigured.
     - Major
     - Flash map, dual-boot jump and packing settings in the specification
       (configuration flash). The fallback image is the same top level with
       FALLBACK set: host writes are refused, reads get RD_ERR and no stripe
       is opened. Erase and program are taken only in the primary region and
       are refused after power fail, so a cut update leaves the fallback
       image intact and the next boot falls back. The device's own fall back
       is not checked without the board.
     - Top-level run flash (flash_update, flash_protect, flash_power_cut,
       run, passes) and run fallback_image on the fallback build (run with
       the runner's --fallback option, passes, not in make test). make
       pack-fallback in the CI set. make images (planned, not run).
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
     - Top-level case seq_wrap (outside the CI set, passes on commit 3ffdc13
       with the case added). The case puts a carrier summary of sequence
       number 65,529 on the members' flash of a free stripe and restarts the
       core, so start-up continues from it. Four rounds of one write and a
       flush seal data stripes and carriers from 65,533 to 65,540, each flush
       completes with a carrier that records its data stripe, and no stripe
       is freed before A reaches the stripe that emptied it. Every carrier
       records exactly the newest data sequence number, so the flag's
       compare sees only equal values across 2^16. An unequal compare needs
       the order of row R31, which no test reaches. With the free queue key
       compared unsigned in a scratch copy of the engine, the case fails
       because the stripe emptied by sequence number 65,537 is never freed.
   * - R31
     - An owed write lands in stripe Y, which seals before the carrier C
       because a member of C stalls, and retires after C. C's horizon does
       not cover Y, the flush ends at C's seal, and FLUSH_DONE comes one
       flush period late.
     - Minor
     - The carrier's seal no longer ends the flush. The step-2 test ends it
       once no stripe is sealed and no retired data stripe is unacknowledged.
     - Top-level case flush_slow_member (outside the CI set) fails and is a
       known issue: on commit 3ffdc13 with the case added, three rounds of a
       slow member under 50 writes and a flush gave one carrier each that
       covered every data stripe, so the row's order was never reached and
       the fix is not exercised.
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
       Top-level case fault_requests (outside the CI set, passes on commit
       3ffdc13 with the case added): after an SDRAM reset six writes go out
       within 34 µs on returned credits and are never completed, a register
       read and a FLUSH behind them are answered, FLUSH_DONE with the
       completed tag as it stood, and a read gets RD_ERR 0x0000_0400. The
       weakness named in the fix no longer holds, because the specification
       now answers such a FLUSH at once. With the flush answer after the
       fault removed in a scratch copy of the engine, the case fails with
       no FLUSH_DONE 200 µs after the flush.
   * - R36
     - A retirement step taken before the fault is answered after it, so a
       stripe retires and the completed tag moves after the fault.
     - Minor
     - The last retirement step and the completed-tag scan are gated by the
       fault and by power fail, with an RTL assertion that nothing seals,
       retires or completes afterwards.
     - Top-level case fault_retire (outside the CI set, passes on commit
       3ffdc13 with the case added): the SDRAM reset is requested when a
       retirement starts and begins 2.8 µs later, the core sees the fault in
       the retirement's index step, and from the next core cycle the next
       sequence number, both horizons and the completed tag stay unchanged
       for 400 µs. The case does not reach a record write answered without
       error after the fault, which the gated last step is for. With
       retirement left running after the fault in a scratch copy of the
       engine, the case fails on HORIZON moving from 4 to 5.
   * - R37
     - Seals and a carrier after the fault seal with the frozen horizon and
       never retire.
     - Holds
     - None needed. None of their writes was completed, and the specified
       rebuild reseals them.
     - Commit-pipeline model, configuration fault (make -f
       mk/model_commit.mk model-commit). Seals and carriers stay enabled
       after the fault, retirement, completion and grants stop, and a core
       reset runs start-up again. No error in 1,478,071 states, and switch
       OLD_FAULT_LATE_RETIRE gives its counterexample (run on commit 3ffdc13
       with the configuration added).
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
       zeros, and the blocks read back after the restart.
   * - R39
     - An unreadable slot-39 page in start-up pass one is dropped as if the
       stripe held no summary. The stripe's record stays empty, pass two skips
       it, its blocks read old data, and the last scan frees it while P and Q
       could have solved the summary.
     - Critical
     - A summary fetch of start-up pass one or two that ends unreadable
       keeps its id and is fetched again, up to three times, each time
       once at most two array members are closed to reads
       (array_readable). A fourth unreadable end raises the rebuild fault,
       which stops start-up before the ring reaches the allocator, so the
       stripe is never granted. A page whose own member keeps failing its
       read is fetched again and not solved from P and Q, because the read
       path ends such a fetch as unreadable, so it stops start-up instead.
     - Rebuild unit bench (make unit-rebuild): the directed and random
       cases cut fetches once to three times and must match the reference
       model, and "unreadable in pass one" and "unreadable in pass two"
       must raise the fault (33 of 33 pass, and 25 of 33 fail on the
       previous rebuild). Top-level startup_mem_reset_* runs (row U3). No
       top-level case injects a read error on a slot-39 member.
   * - R40
     - A member absent while a stripe is written (a mem reset that makes it
       identify again, or a failed identification at one boot) is later used as
       a survivor or read directly for slot 39, so a degraded read or the
       start-up scan returns its stale chunk without an error.
     - Critical
     - Open, with membership handling (row R5). The rule to build: the solver
       takes the stripe's mask and treats members outside it as absent,
       start-up trusts a direct slot-39 read only from a member in the
       summary's own mask, and a member that returns stays absent until
       rebuilt.
     - Planned: member held unidentified while a stripe is written, then
       released, with reads solved around another member, also across a
       restart.
   * - R41
     - After a core reset, writes still queued in the link are placed and
       completed, and the completed tag they give also covers writes lost in
       the reset. If the host's resends come later, the tag never moves back
       and a power cut loses writes that read as complete.
     - Critical
     - Every core reset, power-on included, starts a write hold (STATUS
       bit 6). Each WRITE is handed back uncompleted until the host
       writes RESUME (0x001C) with its last completed tag, from which
       the completed tag and the tag that the link expects next restart.
     - Top-level r41_resume: the hold, the FLUSH in it (status 0x02),
       RESUME and the resends pass, and the case fails on the loss of
       acknowledged blocks across the restart (known issue). Read-path
       unit bench section "write hold and RESUME". Link unit bench case
       12.
   * - R42
     - With space low and writes waiting, a second FLUSH waits in the command
       queue and holds back a RELOCATE behind it, so no victim is emptied and
       nothing completes.
     - Critical
     - FLUSH targets wait in a 16-entry FIFO in the dispatcher, so a
       FLUSH leaves the command queue at once. A host keeps at most
       sixteen unanswered.
     - Top-level r42_flush_queue (passes, fails on the previous RTL).
       Read-path unit bench section "flushes leave the command queue".
   * - R43
     - A staged move whose block became stale holds its victim, which has
       reached count zero and waits at the head of the free queue. With no open
       stripe left the move cannot be dropped, so emptied victims behind it are
       never freed and the host stall never clears.
     - Critical
     - A due head of the free queue that a read still holds is written
       back at the tail when another entry waits behind it.
     - Free-queue bench (make unit-mover, tb_free_queue), which fails on
       a queue copy whose set-aside writes the wrong entry. The engine's
       set-aside condition has no directed test.
   * - R44
     - In space-low mode the mover is slow enough that the flush timer pads
       each relocation stripe at about 26 moves, so emptying a victim two
       thirds live costs more stripes than it frees and the relocation reserve
       drains.
     - Critical
     - A placed move restarts the flush timer while no stripe in flight
       holds a host block.
     - Top-level move_space_timer (listed): the mover now empties the
       five victims in about 1.5 ms and the timer never expires during
       the moves, so the case does not show that the rule is needed.
   * - R45
     - The mover fetches slots in order with two staging pages, so one member
       serves its four consecutive slots one after the other, which caps the
       mover near 72 MB/s with the member idle and near 20 MB/s at full write
       load.
     - Major
     - Eight staging pages, fetches by chunk in turn, and the next
       victim's summary fetched while the previous one drains.
     - Mover unit bench. Rate run 29 (270 MB/s host with 30 MB/s of
       moves, 298.2 MB/s into stripes, passes) and run 28 (150+150,
       293.0 MB/s, fails, runs/rate.rst section 14).
   * - R46
     - The stripe count is taken from the members present at each start, so a
       smaller member absent at one start and present at the next shrinks the
       count and stripes used in between are never scanned.
     - Critical
     - Open. The rule to build: the count is fixed when the array is formed and
       kept in the membership record.
     - Planned: restart with uneven sector counts and one member absent at one
       start only.
   * - R47
     - FLUSH_DONE is sent at once after power fail, after an SDRAM fault, in
       the fallback image (tag 0) and in start-up, although earlier writes are
       not durable, and a host comparing serially can take tag 0 as newer.
     - Critical
     - FLUSH_DONE carries a status in its tag word (0x00 complete, 0x01
       refused, 0x02 no completion), and tag 0 is never sent as a
       completion.
     - Top-level r47_flush_status (the power-fail statuses pass, the
       case fails on the loss of acknowledged blocks across the restart,
       known issue), r41_resume (0x02 in the hold), fallback_image, and
       the read-path unit bench, which checks the status of every
       FLUSH_DONE.
   * - R48
     - The dispatcher's write queue is named only in passing, the start-up
       table still holds reads and flushes behind a waiting write, and the
       point where accepted_tag moves is not given.
     - Minor
     - The dispatcher is specified in the core partition chapter (write
       queue of four, in order, tag counted on entry), and the start-up
       table matches it.
     - Read-path unit bench (writes in order at the placer, accepted tag
       on entry, flushes behind waiting writes).
   * - R49
     - FLUSH_DONE names no request, so after a session restart a repeated
       FLUSH_DONE can be matched to a later FLUSH.
     - Minor
     - The interface states that FLUSH_DONE names no request and that
       only its status and completed tag count.
     - Specification text only.
   * - R50
     - RELOCATE during start-up is not specified, and in the fallback image a
       RELOCATE is never answered.
     - Minor
     - A RELOCATE before start-up is done or while writes are refused is
       answered at once with status 0x06, in the start-up table and in
       the fallback image.
     - r47_flush_status (0x06 after power fail), fallback_image, read-
       path unit bench. No top-level case sends RELOCATE during start-up
       pass one.
   * - R51
     - The clock plan gave the SDRAM pin phase a default of 0 degrees, outside
       the budget's 150 to 180 degree window.
     - Minor
     - Fixed. The default of SDRAM_PIN_PHASE in the clock unit is 165 degrees,
       as the package constant that the top level passes.
     - Unit SDRAM bench at 165 degrees (make unit-sdram).
   * - R52
     - A FLUSH_TIME of 0 is taken as 1 µs by the register table and as 1000 µs
       by the commit engine.
     - Minor
     - None needed in the image. The register file writes 1 for a written 0, so
       the engine never sees 0 (read in the RTL).
     - No test writes 0.
   * - R53
     - Start-up pass one recomputes to 8.0 s, not 6.7 s, with one read at a
       time per member, and the number of fetches in flight is given as 8, 12
       and 16 in different places.
     - Minor
     - Open. The budget is redone with the member's read cycle and one fetch
       figure, and the full-size start-up time stays a known issue.
     - Planned: full-size start-up run in Verilator.
   * - R54
     - A member can be P of one draining stripe and Q of another, so eight
       parity pages (about 770 µs) can queue ahead of a summary, against the
       stated seal-to-swap time of about 390 µs.
     - Minor
     - Open. Either summaries take priority at a member or the bound is
       restated.
     - Planned: write-path case with colliding stripe indices.
   * - R55
     - RELOC_DONE of a first-use open stripe answers 0x04 where the interface
       gives 0x00, RELOC_DONE reports 0x00 after power fail although nothing
       moved, and the derived sizes still count eight sealed stripes where the
       engine allows sixteen.
     - Minor
     - The interface gives 0x04 for a first-use stripe and 0x07 for a
       mover answer sent after a stop. The limit on sealed stripes in
       flight is 16, derived once in the derived sizes and asserted in
       the commit engine.
     - Read-path unit bench (0x07 for a held mover answer). The limit
       assertion has not been seen failing on a bad input.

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
     - None in this flow. The bitstream leaves the five drive bits of every
       1.8 V member pin clear, whatever DRIVE the constraints give, and the
       device database does not decode that setting. The LVCMOS18 default
       of the sysIO guide was not read. The member signal budget keeps its
       pad delay as assumed for an unknown drive, to be measured on the
       board.
     - Pin plan run with nextpnr (run). Drive probe of the pin and bank plan,
       section 10.3 (run).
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
       rule and with the fix (run in make ref-test). The image follows the
       R21 rule instead, so its step 8 stripe differs from the reference
       model's, which the top-level checks do not compare.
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
       ref-test). The relocation section of the interface document states
       the rule.
   * - P6
     - An open stripe allocated ahead of time in relocation-only mode keeps
       host writes out even after free space has recovered. In the image an
       idle accumulator took every stripe that a move freed as an empty
       relocation-only stripe, which the reserve did not count. In top-level
       move_space the freed victims 4 and 6 were granted again at once with
       the free count at 3 and 2, and five host writes stayed stalled. With
       those stripes counted, the four writes that waited through the
       case's flush each padded a stripe of their own as they landed, so
       after two of them the reserve was below five again and 3 of 902
       writes never completed.
     - Major
     - In the image. The host test of an empty open stripe counts the other
       open stripes without blocks with the reserve, and the other empty
       stripes refuse host blocks while a first block is placed. The writes
       owed to a flush are placed as usual and the last of them pads every
       stripe that took one. In a traced move_space run with both changes
       all 980 writes completed. The case still fails on two checks. Its
       flush passes a write that waits for a credit, and the testbench
       expects FLUSH_DONE to cover that write as well. At the end the
       resumed writes have spent two stripes (four owed writes in one, the
       write behind the flush in another), the reserve is four and host
       stall is raised again, so five victims of about 21 live blocks free
       too little for this case.
     - Reference-model test relocation_reserve (run in make ref-test).
       Top-level case move_space (outside the CI set, fails on the two
       checks above).
   * - P7
     - A relocation rejected at retirement as an internal error stays live in
       its summary, so a later start-up applies a move that the running table
       never did.
     - Minor
     - None yet. The internal error is fatal for the image and is reported,
       because it can only follow a fault in the commit engine.
     - Listed as a known weakness.
   * - P8
     - A WRITE waiting for space at the head of the in-order command queue
       holds every RELOCATE behind it, so the moves that would free space
       never start and host writes stall for good.
     - Critical
     - Write descriptors wait in a four-entry queue in the dispatcher, one
       per receive slot, and reads, flushes and RELOCATE pass writes that
       wait. Review row R48 asks for the queue to be specified in full.
     - Write-path and read-path unit benches with the queue (run in make
       test). Top-level move_order (in the top-level set).
   * - P9
     - At 300 MB/s of writes with 150 MB/s of reads and the assumed device
       speeds, members that drain fast fill their chunk in all three open
       stripes and idle, while the stripes wait on members whose buffers are
       full, so writes reach 276.7 MB/s.
     - Major
     - The placer counts the pages each member owes to the open stripes
       and gives a block to a member with room by that count. Host writes
       with reads alongside now reach the offered rate.
     - Rate runs 21 (299.9 MB/s into stripes, 150.2 MB/s of reads) and
       30 (299.4 and 149.7), make rate, runs/rate.rst.
   * - P10
     - A pulled member is found failed only through its next command. A
       degraded read that takes it as a survivor before then is answered
       RD_ERR 0x200 although ten good survivors remain (degraded, block
       830; remove_6_8, block 637).
     - Major
     - The read path leaves a survivor whose read fails out of the solve
       and starts the solve again. RD_ERR is answered only when fewer
       than ten survivors remain.
     - Read-path unit bench, four solves past a failing survivor (fails
       on the previous rule). Top-level degraded (no read error after
       both removals).
   * - P11
     - The removal cases expect every write completed 500 us after the
       last one is taken. After the last write a padded stripe writes
       its P and Q pages 0 to 3 one after another, and the carrier then
       needs about 6.6 page times more, about 10.6 page times in all (543
       us at the testbench's 80 MB/s, 0.97 ms at the assumed 45 MB/s).
     - Minor
     - The windows are derived from the specification's figures in the
       top-level testbench document (Removal windows): the writes after
       the first removal within 20 us and the members' work that the case
       puts on them, and every write complete 1,000 us after the last
       (150 us timer, six page times for a generation, 10.6 for the
       shortest flush). Open: the cases still miss them, because the 150
       us timer pads the open stripes in mid-traffic and the reads of
       blocks on removed members are ten member reads each, so the members
       stay busy, and pads are left out of the derivation.
     - Top-level remove_6_8 (CI set), remove_4, remove_4_5 and remove_1_9
       (listed known issues), and the partial full set of the removal run
       record, section 3.
   * - P12
     - The power-cut closing check judged every kept summary. A stripe
       resealed, freed, allocated again and cut before its new summary
       keeps the reseal summary over pages of the new use, so its P and Q
       do not hold for what the summary names, and two of three
       simulations of the full set failed.
     - Minor
     - The start-up rule is kept: a stripe is freed only after its own
       sequence number and the retirement that emptied it are
       acknowledged, so such a summary is at or below H and every block it
       names was replaced later. The closing check leaves out a summary
       whose stripe was allocated again since its seal, unless the table
       maps a block through it, it lies above H or it records H.
     - make powercut-full (runs/powercut.rst, section 7: all three
       simulations pass). A planted parity error on a stripe that the
       table points into is caught.

Review of the membership change
-------------------------------

The membership, commit-on-durable-set, reserve and fetch changes of commit
b166702 were worked by hand against the requirements and the changed
specification. The rows are listed below with their fix and cover. A row
marked open has neither yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With the slot-39 member out, the pad rule leaves the summary out of P
       and Q, so it cannot be solved at the next start.
     - Critical
     - The specification now makes slot 39 an exception to the pad rule: the
       summary always enters P and Q, and is written to its member only when
       that member is in the mask and in the array. The placer already sent
       the summary through the accumulator without a member (read in the
       RTL).
     - Write-path unit bench: every sealed stripe's P and Q are compared with
       the summary folded in, with the slot-39 member out of the mask in the
       random phase and in the held-row phase (make -f mk/unit_core.mk
       core-write, passes). Top-level case m1_summary_absent passes (full
       set, integration tree of commit 935adad). It passed before the fix
       too, because the RTL already folded the summary in.
   * - M2
     - A stripe sealed without a failed member before the record leaving it
       out is durable can leave an old slot-39 page that passes the mask
       check after a cut and a return. The same follows when the member's
       summary write fails after P and Q have drained.
     - Critical
     - P and Q page 3, which carry the summary, are drained only once the
       summary is durable on its member or a durable generation leaves that
       member out (core partition, open stripes). The stale page then stands
       only where no newer summary can be solved, and its entries are all
       older than the table's.
     - Write-path unit bench: every P and Q page 3 is checked against the
       summary's done and the durable set, and a directed phase holds the
       row of two stripes until the durable set drops their summary member
       (core-write, passes; the check fails with the hold removed). The
       device-speed rate of the bench moved from 418.1 to 416.9 MB/s.
       Top-level case m2_stale_summary failed for this reason before the
       fix, and after it no longer reaches its setup (listed).
   * - M3
     - A member that loses presence briefly while idle is left out of a
       stripe's mask without leaving the array, and the stripe never
       commits.
     - Critical
     - A member whose controller is not ready (mem reset, identification)
       stays in the array and in new stripes' masks, and its pages wait. It
       is judged on presence once its controller is ready again, and leaves
       for good if it is not present, so a mask without a member of the
       durable set is always followed by a generation without it. The commit
       engine and the placer take member_in_array, the read path
       member_usable.
     - Membership unit bench, case identification again while idle (fails on
       the unit before the fix). Top-level case m3_presence_idle failed before
       the fix (listed) and passes after it: every member present again
       550 µs after the mem reset, MEMBER_FAILED 0000, 45 reads exact
       (run_tests.py --full on the RTL of this change, with reset_mem,
       member_record, member_write_fail and member_return_stale, all passing).
   * - M4
     - A member without a good record of its own (blank or swapped) is still
       trusted.
     - Critical
     - A member is trusted only when one of its own good copies carries the
       array's identity. A member of the set that is not trusted is absent
       and left out of the first generation written.
     - Membership unit bench, cases blank member and swapped members
       (make -f mk/unit_membership.mk, passes, and both fail on the
       unit before the fix). Reference-model test membership_trust.
       Top-level cases m4_blank and m4_swapped fail on 3ffdc13 and pass
       after the fix (full set, integration tree of commit 935adad).
   * - M5
     - The array identity is never checked, so a foreign member with a
       newer record names the array.
     - Critical
     - Start-up step 1 reads every copy twice. The identity held by more
       than half of the good copies names the array, and its newest copy
       gives the set. Without a majority no member is trusted and the start
       does not go on. The array is formed only when no good copy exists.
     - Membership unit bench, cases foreign member and no majority identity
       (passes, and both fail on the unit before the fix).
       Reference-model test membership_trust. Top-level case m5_foreign
       fails on 3ffdc13 and passes after the fix (full set, same run).
   * - M6
     - A record write that a member never accepts holds every commit.
     - Major
     - Every record write is timed from its offer to its start and from its
       start to its answer, and a member that exceeds 30,000 member
       milliseconds (about 32 s, above the 22 s that a healthy member can
       take, row N3) leaves the array and the generation is given up. An
       offer is withdrawn by lowering record_valid with an eight-cycle window
       for a start that was already picked.
     - Membership unit bench, cases record write never taken and record write
       answered late (both fail on the unit before the fix). The top-level
       cases m6_record_held and m6_record_refused pass on the RTL of this
       change (run_tests.py --full), but the member controller's own
       time-outs end both, so neither reaches the record time-out.
   * - M7
     - Whether a block placed just before its member leaves still enters P
       and Q is not stated.
     - Major
     - Stated: a placed block's transfer runs to its end and fills P and Q
       with the member's write buffer, so the block stays live and is solved
       once the member is out (read in the RTL, no change needed).
     - No test drives a member out during a transfer (planned).
   * - M8
     - Start-up can take a record write that never completed.
     - Minor
     - A copy names the array only when more than half of the trusted
       members of its set hold the same generation and set, newest first by
       generation and then set. A generation cut short and then reused by a
       start that did not see it is on two members at most, so the reused
       one wins. Taking a partial generation that a majority holds is safe,
       because every generation leaves members out of its predecessor.
     - Membership unit bench, case reused generation, and reference-model
       test membership_trust (both pass, and the bench case fails on the
       unit before the fix).
   * - M9
     - Two rules for forming the array disagree.
     - Minor
     - Open.
     - None yet.
   * - M10
     - The host reserve counts one stripe high for a cycle after a grant.
     - Minor
     - Open.
     - None yet.
   * - M11
     - Both record copies share one chunk and are written without the
       reliable write mode.
     - Minor
     - Open.
     - None yet.
   * - M12
     - A write-buffer error takes a healthy member out for good.
     - Minor
     - Open.
     - None yet.

Review of the membership fixes
------------------------------

The specification with the fixes of rows M1, M2, M4, M5, M7 and M8 above
was worked by hand against the requirements and the plan, together with
rules for rows M3 and M6 (presence loss after start-up, an abandoned
generation, a record write time-out and a hold of the placer on members
owed a record) that are not in the image. No RTL or test was read for this
review. Rows N3 and N7 concern only those rules. The image instead
identifies a member that gives no CMD1 response at all as absent after four
tries (member controller, identification), which row N4 asked for.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Generation 6 (member 3 left) reaches 6 of its 11 members before a
       cut. The next start names it by a bare majority and writes nothing
       new, so stripes commit without member 3. A later start with member 0
       absent finds only 5 of 10 holding it, falls back to generation 5 and
       trusts member 3 with stale pages.
     - Critical
     - As proposed. The named generation is durable only when every member of
       its set holds it, and otherwise the next number is written to the
       members in the array before any stripe commits. It goes to the other
       copy, so the named one stays in place. Worked by hand for the row's
       case, a cut during the rewrite and a failed generation followed at
       once by another, for sets of ten to twelve members. Not proved in
       general.
     - Membership unit bench, case bare majority rewritten, with a later
       start without member 0 that must name the rewritten generation (fails
       on the unit before the fix, which falls back to the older generation
       with member 3 in it). Top-level case n1_bare_majority (full set)
       passes, and fails on the image before the fix, where the first
       restart commits a stripe without writing the generation again.
   * - N2
     - A cut during the first formation leaves good copies on three members
       and none on nine. Every later start names generation 1 with nine
       members absent and stops with array_lost, and no register re-forms
       the array.
     - Major
     - As proposed. Generation 1 only marks a formation: generation 2 is
       written to the same set as soon as it is durable, array_valid needs a
       generation of 2 or higher, and a start that names generation 1, or
       whose newest copy with the identity is generation 1, forms the array
       again under the voted identity.
     - Membership unit bench, cases formation (generations 1 and 2) and
       formation cut short (fails on the unit before the fix, which loses the
       array). Top-level case n2_first_formation (full set) fails before the
       fix and still fails after it, on the testbench's stripe-phase probe
       (a summary of sequence 1 read with no seal of that number), which has
       not been traced (listed).
   * - N3
     - A 2.1 s record time-out is shorter than a page write that the member
       controller still treats as healthy (eight blocks of up to 250 ms
       busy, run twice), so slow members are taken out.
     - Major
     - The time-out in the image is 30,000 member milliseconds (about 32 s).
       A healthy member can take about 22 s: four queued commands and the one
       on its bus, each a page write of eight busy phases of up to 250 ms run
       twice with a recovery.
     - Membership unit bench, case record write never taken checks that the
       member stays in for the whole limit. The bound itself is derived, not
       measured.
   * - N4
     - With CMD1 failing at the first missing response, one lost R3 answer
       at power-up makes a healthy member absent and the next generation
       leaves it out for good.
     - Major
     - Four CMD1 tries without a response are needed before identification
       fails. A member that answers late in every try is still lost.
     - Member unit bench (make -f mk/unit_member.mk). No case drops one
       response.
   * - N5
     - A reset of the mem domain alone drops every member's presence, so
       every member leaves, array_lost rises and only a core reset restarts
       the image, while the reset table reads as a recoverable event.
     - Minor
     - A mem reset keeps the array and its membership. Members stay in the
       array while they identify and leave only if they come back without
       presence, so a reset with no member write outstanding needs no core
       reset. A page write that the reset cuts takes no member out: a failed
       write is judged 255 cycles late, and if its member's controller shows
       the reset meanwhile, array_lost holds the image until a core reset,
       because the placer does not send the cut page again (row R18). Stated
       in the reset table.
     - Membership unit bench, cases mem reset while idle and mem reset cuts a
       write (both fail on the unit before the fix). Top-level cases
       m3_presence_idle (idle, no core reset) and reset_mem (mid-traffic, then
       a core restart) pass in the same run as row M3. A first version that
       took a member out for a cut write failed reset_mem, because the member
       stayed out after the restart. Top-level case n5_reset_mem (full set,
       a mem reset in mid-traffic with no page write cut) passes, and fails
       on the image before the fix, where the writes around the reset never
       complete.
   * - N6
     - The commit protocol's start-up step 1 counts more than half of a
       set, while the data layout and the membership unit count more than
       half of its trusted members, so the two name different sets.
     - Minor
     - Stated once, in the data layout: more than half of the trusted members
       of the set. Start-up step 1 refers to it. The RTL already counted so
       and is unchanged in this respect.
     - Membership unit bench, case majority of the trusted members. It passes
       on the unit before the fix too, since only the text changed.
   * - N7
     - Stripes wait for a generation about 0.45 ms, not about one page
       write, because a hold of the placer leaves queued commands and reads
       in front of the record write.
     - Minor
     - Concerns a rule that is not in the image.
     - Not applicable.

Review of the membership and table-order changes
------------------------------------------------

The specification with the fixes of rows N1, N2, N5, N6, M3 and M6 above,
and the change that registers the table arbiter's grant, was worked by hand
against the requirements and the plan. No RTL or test was read. The cases
of a read lookup and a table write to the same entry, a core reset with
requests queued and a port held off gave no fault. A first fix of rows S1,
S2 and S5 to S7 was found faulty by the review below (rows T1 and T2) and
was not taken. The fixes given here are those of the image, made together
with rows T1 to T3, T7 and T8.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Generation g+1 (set 0 to 10) reaches members 0 to 4 before a cut.
       The next start names g, held by every member of its set, and writes
       nothing. A later start with members 6 and 7 absent finds g+1 on 5 of
       the 9 trusted members of its set, names it, counts member 11 out as
       well and raises array_lost, although g would have started.
     - Major
     - A named generation counts as durable only when it is also the
       newest good copy seen. Otherwise a generation numbered above
       every copy, in the copy slot that the named one is not in, is
       written to the trusted members before any stripe commits.
     - Membership unit bench scenarios "newer copy cut short", "later
       start without members 6 and 7" and "reused generation" (make -f
       mk/unit_membership.mk, each fails on the previous RTL).
       Reference-model test membership_durability_and_formation (make
       ref-test).
   * - S2
     - A start that names generation 1 forms the array again from the
       members it reads. With members 10 and 11 absent the new array has
       both out for good and runs with no margin.
     - Major
     - Every formation needs every array member read and each one blank
       or trusted, and its set is every array member. Otherwise nothing
       is trusted or written and array_lost rises.
     - Membership unit bench scenarios "formation again without members
       10 and 11" and "first formation without member 11" (fail on the
       previous RTL). Reference-model test
       membership_durability_and_formation.
   * - S3
     - The table-order change edited the commit test from its older text and
       would have brought back "usable" in place of the durable set.
     - Minor
     - Merged on the membership text: the test names array_valid and
       members still in the array, and is taken from the head register.
     - Specification text only (commit engine, Commit test).
   * - S4
     - "A port that keeps req_valid high keeps the grant" contradicts the
       lowest-numbered-port rule when a lower port requests.
     - Minor
     - Stated as keeping the grant while no lower-numbered port requests.
     - SDRAM unit bench, acceptance order case (make -f mk/unit_sdram.mk,
       passes, and fails on an arbiter with a planted wrong order).
   * - S5
     - Forming again from generation 1 trusts every member read, so a
       member of another array is overwritten.
     - Minor
     - The formation rule of row S2. A member holding a good copy of
       another array is neither blank nor trusted, so no formation is
       made over it.
     - Membership unit bench scenario "formation again with a foreign
       member" (fails on the previous RTL).
   * - S6
     - A mem reset that cuts only a membership record write raises
       array_lost and stops the image, though no data is at stake.
     - Minor
     - A record write cut by a mem reset gives up its generation only.
       The next generation, two numbers on and so in the same copy slot
       (row T1), is written once every member is ready.
     - Membership unit bench scenario "mem reset cuts a record write"
       (fails on the previous RTL). Top-level reset_mem and n5_reset_mem
       (pass).
   * - S7
     - A new record offer within eight cycles of a withdrawn one can have
       its start booked to the withdrawn write.
     - Minor
     - The membership unit already held new offers off for eight cycles
       after a withdrawal. The specification states it, and a simulation
       check guards it.
     - Membership unit bench scenario "record write never taken"
       measures the gap, and fails on an RTL copy with the eight-cycle
       wait removed.

Review of the flush, mover and second membership changes
--------------------------------------------------------

Three further changes were worked by hand against the requirements and the
plan: the flush timer held clear while a padded data stripe is still
filling, with pad fill taking turns with host blocks and moves (in the
image); a mover visit order by chunk; and a first fix of rows S1, S2 and
S5 to S7. No RTL or test was read. Neither of the last two was taken as
reviewed, and the fixes below are those of the image. Flushes with one to three open stripes, carriers, a member absent or
leaving, power fail during a pending flush and stripes whose writes stop
gave no unbounded wait.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With the fix of row S6, a generation given up after a mem reset is
       followed by the next number, which has the other parity and
       overwrites the copy of the last durable generation. A cut during
       that write and a later start with the failed member absent name an
       older set that trusts a member with stale pages.
     - Critical
     - The copy slot of the newest durable or named generation is never
       written until a newer generation is durable on its whole set, and
       a given-up generation g is followed by g+2.
     - Membership unit bench scenarios "generation given up at run time"
       and "later start without member 10" (fail on the previous RTL).
       Reference-model tests review_t1_copies and
       review_t1_given_up_generation, the second failing on a model with
       the old numbering.
   * - T2
     - The same numbering can leave every copy on exactly 6 of 12 members,
       so no copy has a majority and an array that holds data never starts.
     - Critical
     - As row T1.
     - Membership unit bench scenarios "generation given up at start-up"
       and "next start" (fail on the previous RTL).
   * - T3
     - A first formation whose generation 1 is given up or fails on one
       member goes on to generation 2. A cut then leaves generation 2 on a
       minority with six members blank, and every start raises array_lost.
     - Major
     - Generation 1 is repeated until it is durable on every member,
       then generation 2 follows. A member that leaves during a
       formation raises array_lost.
     - Membership unit bench scenarios "formation cut by a mem reset"
       and "formation with a failing member" (fail on the previous RTL).
       Reference-model test formation_generation_one_again. Top-level
       n2_first_formation (passes).
   * - T4
     - The mover visit order by chunk kept the end after slot 38, which is
       then the 30th slot visited, so page-3 blocks would never move.
     - Major
     - A victim ends once every live slot of the order has been fetched.
       The mover keeps eight staging pages and fetches the next chunk in
       turn that has a live slot (row R45).
     - Mover unit bench, victim live only in page 3 (make unit-mover),
       which fails on a copy with the end after slot 38.
   * - T5
     - The order called chunk by chunk was page by page, and a sparse
       victim still fetched twice in a row from one member.
     - Minor
     - The order is stated as the first chunk after the previous fetch's
       chunk that holds a live slot, lowest page first, with a table.
       Two fetches in a row go to different members whenever another
       member has a live slot.
     - Mover unit bench fetch-order check on every fetch and sparse
       victims 21 and 22, which fail on the previous mover (297 order
       failures).
   * - T6
     - The flush-timer hold is worded two ways, and the reference model and
       the Murphi model of the commit pipeline still run the timer without
       it, so the model's liveness result predates the hold.
     - Minor
     - Open.
     - None yet.
   * - T7
     - A record read cut by a mem reset during start-up step 1 makes a
       healthy member look blank, so it is dropped from the array.
     - Minor
     - A failed record read, or a read member falling out of ready,
       restarts start-up step 1, at most seven times.
     - Membership unit bench scenarios "record read cut by a mem reset"
       and "record reads that keep failing".
   * - T8
     - The reference model's membership rule lacks the formation, durability
       and numbering rules of rows N1 and N2, so its start-up check and the
       specification disagree.
     - Minor
     - The reference model follows the formation, durability and
       numbering rules and the step 1 rule, with a case of the copies of
       row T1.
     - make ref-test: membership_durability_and_formation,
       review_t1_copies, review_t1_given_up_generation,
       formation_generation_one_again.

Review of the record, mover, read-path and interface changes
-------------------------------------------------------------

The specification with the membership record rules of rows S1 to S7 and T1
to T8, the member status broadcast, the eight-page mover with rows R43 to
R45, the read-path survivor rule of row P10, the host-interface rows R41,
R42, R47 to R50 and R55, and the closing rule of row P12 was worked by hand
against the requirements and the plan. No RTL or test was read in the
review. Generation numbering, formations apart from rows U4 and U10, the
reused-stripe closing rule, degraded reads with a failing survivor, power
fail with flushes pending, the fallback image, the free-queue set-aside, the
status broadcast, the fetch-order table and the memory totals gave no fault.
Rows U2 and U5 were then read against the RTL, which does not have them.
Rows P13 to P15 were found in the same work, and row P17 later, in traces
of the removal cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - With space low, each FLUSH taken into the sixteen-entry flush
       queue ran flush step 1 again and padded the relocation-only
       stripe, so a FLUSH every 150 us pads after about five moves, a
       victim of 30 live blocks uses six stripes and frees one, and the
       reserve runs out.
     - Major
     - Reduced, open. A FLUSH with no WRITE or RESUME since the newest
       target joins that target and pads nothing. A FLUSH after each new
       write still pads again, and padding only stripes that hold a host
       block is not built.
     - Read-path unit bench, 20 FLUSHes after one write and then a
       RELOCATE (fails on the previous dispatcher).
   * - U2
     - A completed-tag scan in flight at RESUME could publish the reset
       value 0, which is newer than T for half of all T, so writes not
       yet sent would be reported complete.
     - Critical
     - Not in the image: no completion scan runs from a core reset until
       a write or RESUME has been seen, no write is taken in the hold,
       and RESUME overrides a result published in its own cycle. The
       commit-engine chapter states it.
     - RTL read. No test, and the proposed assertion that the completed
       tag never passes the newest tag taken was not added.
   * - U3
     - A summary fetch in start-up pass one that a mem reset or a pulled
       member cuts ends unreadable, so the committed stripe is skipped
       and freed and its acknowledged blocks are lost with no fault
       raised.
     - Critical
     - No start-up fetch is raised while three or more array members are
       closed to reads, as through a mem reset and the identification
       after it, and a fetch that the reset cuts is fetched again once
       they open (row R39).
     - Top-level runs startup_reset_1 to startup_reset_7 (cases
       startup_mem_reset_*, a mem reset at each start-up step and at 378,
       571, 790 and 1,453 us after the core reset, then every block below
       64 read back), all 14 parts pass. On 1bc2f4f the table_clear and
       378 us points read zeros for completed blocks and the pass_two and
       571 us points never end start-up. The carrier,
       reseal, final, 790 us and 1,453 us points cut page writes and take
       the array_lost path of the reset table. Rebuild unit cases "mem
       reset in pass one" and "mem reset in pass two" (every read in
       flight cut, no fetch raised while closed). A pulled member in pass
       one is not run.
   * - U4
     - A device whose record is good for another slot position counts as
       blank, so a formation writes over a member of another array, or
       over a whole array whose devices were moved to other slots.
     - Major
     - Open. Proposed: blank means no record magic, and a good record
       for another position or identity stops the formation.
     - None yet.
   * - U5
     - If the block of a staged page were taken from the one summary
       store, the next victim's summary would overwrite it while earlier
       pages are still offered, and a move would carry the wrong block.
     - Critical
     - Not in the image: the mover keeps the block and source of every
       staging page from its fetch and offers from that copy. The mover
       chapter lists the store.
     - Mover unit bench check that every offered move carries the block
       its source's summary names (55 moves offered after the next
       summary), which fails on a copy that reads the summary store.
   * - U6
     - The shortest flush was given as 13 page times, but a member takes
       its next page about 7/8 page time after the previous one, so
       about 10.6 page times is possible.
     - Minor
     - The bound is derived from the buffer turnaround: about 10.6 page
       times, 0.97 ms at 45 MB/s and 543 us in the testbench.
     - Specification text (commit protocol, Flush and carrier). No run
       measures it.
   * - U7
     - A RESUME lost in a session restart is not resent, because a
       REG_WR has no answer, so the host's writes are handed back with
       no sign in the write path.
     - Minor
     - Open. Proposed: a host that has not seen STATUS bit 6 clear after
       its RESUME writes RESUME again.
     - None yet.
   * - U8
     - The Murphi models and their stated limits do not cover the free-
       queue set-aside, eight staging pages, several pending flushes,
       the write hold, RESUME or the link's tag rule.
     - Minor
     - Open. The models were not changed.
     - None yet.
   * - U9
     - The mover's range check takes the stripe count from the members'
       sector counts, not from the count kept in the membership record.
     - Minor
     - Open. Proposed: check against array_stripes of the membership
       unit.
     - None yet.
   * - U10
     - A formation cut after generation 2 reached a majority goes on at
       the next start without a member that is absent, against the
       formation rule.
     - Minor
     - Open. Proposed: treat a named generation 2 missing on a trusted
       member as a formation in progress.
     - None yet.
   * - U11
     - After a session restart the resent FLUSHes fill the sixteen
       targets and hold RELOCATE behind them, which deadlocks a sled low
       on space.
     - Major
     - A FLUSH with no WRITE or RESUME since the newest target joins
       that target (up to sixteen per target), and each is still
       answered with its own FLUSH_DONE.
     - Read-path unit bench, 20 FLUSHes and a RELOCATE (fails on the
       previous dispatcher).
   * - U12
     - A RESUME outside the hold was said to have no effect, but the
       link still took T + 1 as the next WRITE tag, so a host that took
       it as a no-op had its next WRITE refused for ever.
     - Minor
     - The link applies the RESUME tag rule only to the first RESUME
       after a core reset, the one the core takes. A RESUME still queued
       at a core reset is a stated limit of the link chapter.
     - Link unit bench case 12 with a second RESUME and an in-order
       WRITE (fails on the previous framer).
   * - U13
     - RELOCATEs taken before a core reset are never answered, and the
       core-reset text leaves them out.
     - Minor
     - Open. Proposed: list them as unanswered and have the host name
       the victims again after RESUME.
     - None yet.
   * - P13
     - Acknowledged blocks were lost across a core restart in
       r42_flush_queue followed by reset_core, r41_resume and
       r47_flush_status. The cases wrote blocks above the simulated
       table of 1,024 entries, whose entries start-up does not clear and
       the SDRAM keeps over a core reset, so pass two found them naming
       the stripe being applied, left them uncounted and freed that
       stripe.
     - Critical as seen, testbench
     - The cases use blocks below 1,024, host_write and host_read fail
       at once on a block outside the table, and the specification
       states that a WRITE or READ block must be below the table size.
     - review_r, review_r47, reset_core, and the planted run
       block_outside_table, which is rejected.
   * - P14
     - The image does not range-check the block of a WRITE or READ. At
       full size bits 31:25 are ignored and blocks 0x1C0_0000 to
       0x1FF_FFFF would address the stripe records, free ring or start-
       up scratch in SDRAM, so a faulty host could corrupt them.
     - Major
     - Open. The specification states the host rule. Proposed: the
       dispatcher refuses such a request with an error status.
     - None yet.
   * - P15
     - At a power cut the board's clocks stop a few edges after its
       supply, so an SDRAM command on such an edge reached a model
       already cut, which took the still-high CKE as a new power-up and
       reported two violations (m2_stale_written in the whole-set run of
       commit 572b714).
     - Minor, testbench
     - The SDRAM model ignores its pins from power_cut until
       power_restored.
     - m2_stale_written (outside the CI set), not yet run again.
   * - P16
     - A link reset while the forwarded clock is stopped (PLL lock loss,
       or CONTROL bits 9 and 10 from the board port with the host link
       down) cleared the rx side of the link crossings only on clk_rx
       edges. The core side of the command queue restarted from zero
       while the rx write pointer stayed, so the core took old commands
       again, an old reply reached the transmitter and the peer saw its
       CREDIT limits jump. The restart toggle and the status counts share
       the fault by reading. An old REG_WR of RESUME or CONTROL could end
       the write hold or reset a domain.
     - Major
     - Every rx flop that the tx or core side samples clears
       asynchronously: the Gray codes, the command queue write pointer,
       the mailbox toggles and words and the framer's restart toggle
       (clock and reset plan, Limits of the crossings).
     - make -f mk/unit_link.mk link-stopped-clock and link unit bench
       case 16, both in make unit-link (both fail on the previous RTL).
   * - P17
     - A generation after a removal is offered one member at a time in
       member order, and each offer waits for its member's write buffer,
       which under load is free once a page time and is taken again at
       once. Generation 3 of remove_4 was durable 570 us after member 4
       left and generation 5 of remove_6_8 took 458 us, about a page time
       per member, where the specification has the device writes side by
       side.
     - Minor
     - Open. Offering the lowest member whose buffer is free was tried and
       gave 587 us in remove_4, because the chosen buffer went to another
       job before the offer was taken. Withdrawing such an offer and
       choosing again was not tried. In the traced removal runs no stripe
       waited for a generation, so the windows do not depend on it.
     - Traces of remove_6_8, remove_4 and remove_1_9 with
       +tb_debug_removal (removal run record, section 3).

Review of the tag rule, board-port release and interface statements
--------------------------------------------------------------------

The specification with the link's tag rule stated once, the board port's
release at the next fall of chip select, the SDRAM controller's start state
and the register and packet statements of this change was worked by hand
against the requirements. The RTL hunks of the change were read only for
the intent of the text, and no test was read. A normal core reset with
RESUME, a session restart outside the write hold, duplicate and
bad-CRC WRITEs, a RESUME queued across a core reset, bc resets between and
inside frames, NEXT_SEQ, the write-only reads, FLUSH_TIME, the message
fields and the identity word gave no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A RESUME sent in the write hold is lost at a session restart. The
       host's resend list named only writes, reads, register reads and
       flushes, so the hold never ends and every write is handed back.
     - Critical
     - The host also sends again a RESUME that was not acknowledged while
       the hold can last. A second copy has no effect.
     - None. A rule for the host, which the testbench peer does not
       exercise.
   * - V2
     - Three sections named different RESUMEs as the one that sets
       T + 1. With a RESUME queued across a second core reset one reading
       drops every resent WRITE on every replay.
     - Major
     - One rule in the receiver's terms: the first RESUME accepted after
       the receiver sees the core reset. The host prohibition is replaced
       by the outcome (resent writes repeat placed ones).
     - Top-level tag_order and link unit bench case 17 (write tag after
       power-on, RESUME and core resets), both failing on the RTL before
       the tag mend.
   * - V3
     - The REG_DATA fence of a fresh read of an idle address is met by a
       replayed answer of that address, so the host takes a stale value.
     - Major
     - The fence is a SCRATCH write of a new value and a read of it.
     - None. A rule for the host.
   * - V4
     - "Newly raised" in the EVENT tag was undefined: merging while the
       EVENT waits, a bit raised again while set, and unmasking.
     - Major
     - The tag is defined against the value of EVENT_STATUS AND
       EVENT_MASK when the previous EVENT was taken, both words are taken
       at the take, and a bit raised again while set sends nothing.
     - None yet.
   * - V5
     - writes_refused was defined as power fail or SDRAM fault only, so
       the refusal after a cut page write or a third member out had no
       path in the text and a FLUSH could wait for ever.
     - Major
     - writes_refused names array lost and the fallback image, as the
       engine already forms it.
     - Top-level member_third (outside the CI set) for a third member
       out. None for a cut page write.
   * - V6
     - The clock plan still asked for two bc_sck edges or a dummy byte
       to leave the bc reset, against the release at the fall of chip
       select.
     - Major
     - The clock plan's bc rows state the new release and that rst_bc is
       not used by the port.
     - Top-level board_frame_reset (no dummy bits sent).
   * - V7
     - A read frame dropped by a reset answered 0x0000_0000, which a board
       controller cannot tell from a register that reads zero, and no
       quiet time after a frame that requests a reset was given.
     - Major
     - bc_miso reads as ones in a frame while the port is not armed, so a
       dropped read answers 0xFFFF_FFFF. Chip select must stay high
       500 ns after a frame that requests a reset.
     - Top-level board_frame_answer (failed on commit ce6dcc7).
   * - V8
     - A later sdram reset, as short as a one-cycle request gives,
       precharged tRP after its end, so a REFRESH let out just before the
       reset lost its tRFC (56 or 64 ns against 66 ns in the unit bench).
       An ACTIVE or WRITE kept tRAS and tWR with the old wait.
     - Major
     - The wait after a later reset is tRFC, which covers tRC and
       tWR + tRP.
     - SDRAM unit bench, six short-reset cases after a REFRESH, ACTIVE
       or WRITE (all fail on the previous wait, the REFRESH cases with a
       tRFC violation in the device model).
   * - V9
     - When the power-up wait is taken was stated two ways.
     - Minor
     - Every reset until the first initialization reaches service takes
       it, later ones wait tRFC, stated in both places.
     - SDRAM unit bench start from SERVE and its short-reset cases
   * - V10
     - After a power-fail glitch or a cut page write no register shows
       that writes stay refused.
     - Minor
     - None. The interface gives no such bit. A host learns it from
       FLUSH_DONE status 0x01 or RELOC_DONE 0x06, and a board controller
       cannot.
     - None.
   * - V11
     - The rx rows did not list the tag rule's state as kept.
     - Minor
     - The rx rows list it.
     - None yet.
   * - V12
     - No lead from the fall of chip select to the first bc_sck edge was
       given, and frames longer than 56 or 64 bits were unstated.
     - Minor
     - The port timing budget gives the 20 ns lead, and bits after the
       56th or 64th are ignored.
     - None yet.
   * - V13
     - Bits 31:16 of a register tag and the read value of unused bits
       were unstated.
     - Minor
     - Both are stated (ignored, zero).
     - None yet.

Review of the start-up fetch repeat and the reset statements
------------------------------------------------------------

The specification with the repeat of start-up summary fetches, the
FLASH_DATA reset value and the statements moved to the run records was
worked by hand against the requirements, with no RTL or test read. A
single mem reset in pass one, the entry store across a repeat, the order of
repeats before new fetches, the fault before the ring is handed over, a core
reset during a mem reset, the link restart table and the stopped-clock
benches gave no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A mem reset answers the reads in flight at once but shows in the
       members' status only after it has ended, so a repeat raised in
       between was cut too. Every mem reset used one or two of the three
       repeats, and four mem resets in pass one stopped start-up.
     - Major
     - No repeat is raised for 255 cycles after an unreadable end, and a
       fall of array_readable clears the repeat counts. The text says
       what a fetch meets during the reset.
     - Rebuild unit case "5 mem resets in pass one, 200 cycles to
       closing", which raises the fault on the rebuild before the fix.
       No top-level case resets the members twice in one start-up.
   * - W2
     - With a third member lost during start-up, array_readable stays low,
       no repeat is raised and the fault never comes, while the failures
       chapter promised the internal error.
     - Major
     - The failures chapter says that start-up waits with array_lost set,
       as a third member out stops the image, and raises no fault.
     - None. No case removes a third member during start-up.
   * - W3
     - The rebuild fault was missing from the sources of internal_error,
       and its effect on reads, writes and flushes was unstated.
     - Major
     - The rebuild fault is taken as an SDRAM fault is (internal_error,
       writes refused, reads answered with lookup_error), which is what
       the engine's fault register does.
     - Read in the commit engine RTL. The rebuild unit cases "unreadable
       in pass one" and "unreadable in pass two" raise the fault. No
       top-level case reaches it, so the answers at the link are not run.
   * - W4
     - "The twelve array members" left open whether a member that has left
       the array counts, and under one reading a degraded array used up
       its repeats after a mem reset.
     - Major
     - array_readable is defined once, by stripe positions 0 to 11, with a
       member that has left counting as not usable, as the read path
       counts.
     - None. No case runs a mem reset during start-up with a member out.
   * - W5
     - The repeat count was not exact (per fetch or per stripe, across
       passes), and a member whose own read keeps failing could use up
       the repeats before its failed status arrives.
     - Major
     - The count is per fetch id, cleared when the id takes a new stripe
       and at every fall of array_readable. A member failed within the
       255-cycle hold is solved at the repeat. A member that keeps
       failing reads without being failed still stops start-up, which
       stays listed as a known issue (row R39).
     - None for the failing member. Known issue
       release/startup-summary-read-error.
   * - W6
     - A core reset during a flash READ leaves FLASH_DATA partly loaded
       with FLASH_STATUS at zero, and the reset table's core row could be
       read as keeping the commit engine too.
     - Major
     - The register map states the partly loaded buffer and that the host
       repeats a cut READ or update. The core row says the commit engine
       restarts and only the page buffer is kept. No status bit is added.
     - None. The flash cases do not reset the core during a READ.
   * - W7
     - The SDRAM bench bound lost its reference point, so a controller that
       counts tRFC from the command, against the reset table, passes.
     - Minor
     - The text states that the bench counts from the command and does not
       check the longer wait from the fall of rst_sdram.
     - None. The bench keeps the weaker bound.
