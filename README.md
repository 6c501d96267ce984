# bourges-raid

Production FPGA image of a flash storage sled's stripe redirector for the
LFE5U-85F (speed grade 8, CABGA756), written in SystemVerilog for the open ECP5
flow (Yosys with read_slang, nextpnr-ecp5, ecppack), Verilator and Icarus
Verilog.

The image writes host and relocation blocks into 10+2 dual-parity stripes
across twelve eMMC members, reads alongside, keeps the 112 MiB mapping table in
SDR SDRAM, and applies a stripe's table updates only after every member
reports it durable, so there is no write hole. The thirteenth member is wired
and idle as the future hot spare.

| Document | Contents |
|---|---|
| `doc/specification.rst` | Data layout, units, commit protocol, host link, members, SDRAM, clocks and resets, failures, derived sizes, models |
| `doc/interface.rst` | Every top-level port by bit, the register map, board-controller frames, host-link packets, requests that meet |
| `doc/pinout.rst` | Pin and bank plan |
| `doc/floorplan.rst` | Floorplan of the member page buffers |
| `doc/design_review.rst` | Review findings with their fix and covering test or run |
| `runs/` | Records of the runs that decided something |

## Build and test

The tools are expected on `PATH`: Yosys 0.69 with `read_slang`, nextpnr-ecp5
0.11 and ecppack with the Trellis database, Verilator 5.046, Icarus Verilog 13,
g++, GNU make and Python 3 with docutils. `.ci/run` installs the Debian
packages it needs and runs the test command.

The test command is `make test`.

| Command | What it does |
|---|---|
| `make test` | The CI set, six checks at a time: lint, documents, pin plan, flow settings, hold report self-test, reference model, unit tests (accumulator, SDRAM, member, core paths, mover, rebuild, solver, link, stripe rotation), top-level testbench (CI set of runs forked from one bring-up of the sled, on every core but two), four-state run under Icarus, synthesis and packing of the production and fallback images, planted faults. Prints one line per check and `N passed, M failed`. |
| `make synth` | Synthesizes the whole design into `build/synth/`. |
| `make pack` | Synthesizes and packs the design for the device and prints the utilization. |
| `make pack-fallback` | The same for the fallback image (`FALLBACK=1`, host writes refused). |
| `make images` | Places, routes and packs both images and writes the flash image with its dual-boot jump (outside CI). |
| `make model` | Runs the Murphi models of the link protocol and the commit pipeline (needs `rumur`; outside CI). |
| `make pnr` | Places, routes and packs the full design on seeds 1 to 4 side by side into `build/pnr/` with the member floorplan, and prints each seed's clocks against their targets and its hold report (outside CI). |
| `make ooc` | Times the core, member and host link units out of context at a third above their clocks (outside CI). |
| `make top-test-full` | The top-level CI set and the runs kept out of it for their length (outside CI). |
| `make rate` | Sustained 300 MB/s writes with 150 MB/s reads through the pins, at the assumed device speeds (outside CI, about 15 to 30 minutes). |
| `make powercut-full`, `make removal-full` | Power cuts in every phase of a stripe and during start-up, as `JOBS` simulations side by side (three by default) that share the phases out, with a summary of the cuts per phase that fails on a phase without a cut, and every single and double member removal (outside CI). |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files by the targets above.

## Status

The figures below name the commit and run they come from. Run records are in
`runs/`. Every unit of the requirements is in the image, membership handling
included, but the whole image does not route at full size and no clock meets
its target at full size. After a member is pulled the writes are now taken,
but the stripes padded for a flush complete too slowly, while a member that
fails by error or time-out is handled.

### Met

- Pin and bank plan for every port, with the thirteenth member assigned, and
  a checker against the device database that rejects thirteen bad cases
  (`make check-pins`, every CI run).
- Murphi models of the link protocol and of the commit pipeline pass on the
  specified rules, and every fault switch gives its counterexample. The link
  model now holds the session rule of review row R20, checked in a second
  configuration (`make model`; the model sections of the specification give
  the state counts).
- Bit-exact reference model with 36 unit tests, which fail on a wrong Q
  coefficient (`make ref-test`).
- Unit tests pass for the accumulator, SDRAM controller (at the 165° capture
  phase with the round trip at both ends of its budget), member controller,
  core write and read paths, relocation mover, start-up rebuild (against the
  reference model, with stale, torn and overwritten summaries), the two-erasure
  solver (all 66 pairs and 12 singles of absent roles, bit-exact with the
  reference model, and corrupted survivors rejected), host link (session
  restarts and the framing rules after a dropped packet) and stripe
  rotation, and the planted faults are all caught (CI set, see below).
- Start-up rebuild at full size: two summary passes over every stripe
  through the page fetch port, the table, valid counts and free ring rebuilt,
  and the specified carrier and reseal steps. Restarts keep every
  acknowledged write: the top-level cases r1_restart, reset_core,
  reset_sdram, r4 (two cuts in a row, review row R4) and reseal_cut (a cut
  during resealing, R13) pass, and the rules before R4 and R13, restored by
  test switches, are rejected. Start-up took 1,850 µs at the test capacity of
  32 stripes, and the specification derives about 22 s at 2^20 stripes.
- Relocation mover: RELOCATE empties host-named victims through the page
  fetch port with a hold on each source, and the R2 and R3 orders pass at the
  top level (move_order, victim_twice, move_restart).
- Membership: the membership unit reads every record copy at start-up,
  names the array by the identity that more than half of the good copies
  hold, trusts a member only with a good copy of its own carrying that
  identity, writes a new generation when a member fails, and a stripe
  commits on the durable membership set. The summary always enters P and Q,
  and P and Q page 3 wait for the summary to be durable on its member or for
  a generation without that member (review rows M1, M2, M4, M5, M8). A
  generation named by a bare majority is written again before any stripe
  commits (N1), generation 1 only marks a formation (N2), a member that is
  identifying again stays in the array (M3, N5), and a record write that is
  never started or answered times out after 30,000 member milliseconds (M6).
  The membership and write-path unit benches cover these rules and fail on
  the unit before the fix. The top-level cases reset_mem (R18), member_record
  (R5, R19), member_write_fail (R19), member_return_stale (R5, R40),
  member_third, degraded, m3_presence_idle, n1_bare_majority and
  n5_reset_mem pass, and the last three fail on the image before the fix
  (see Checks below).
- Write rate with host writes only: run 21 of commit e3c7989, after the
  page-3 hold of row M2, placed 299.9 MB/s of host writes with 150.2 MB/s of
  reads at the assumed device speeds (`runs/rate.rst`, section 9), as run 20
  of commit b166702 did before it.
- Table arbiter: the grant is a register loaded from the previous cycle's
  requests, so no port's ready depends on another port's valid, and the
  acceptance order is stated in the specification and checked by the SDRAM
  unit bench, which fails on an arbiter with a planted wrong order. Out of
  context at 125 MHz the commit engine reaches 129.23 and 123.98 MHz on seeds
  1 and 2 (105.36 and 112.32 at commit 3ffdc13), the read path 133.89 and
  126.84 MHz (`runs/ooc.rst`, Sixth pass, e3c7989 with that pass's changes).
- Read path with its slot fields in distributed RAM: 4,232 logic cells and
  1,732 FFs, 128.6 MHz out of context against 125 MHz (seed 1, commit
  b166702; 8,480 cells and 123.4 MHz at commit 74493b2).
- Two erasure solvers serve degraded host reads and the start-up scan.
  Out of context one solver reaches 191 MHz against 125 MHz, with 2,150
  LUT4 and 4 EBRs.
- Fallback image and configuration-flash update: the flash map and dual-boot
  settings are derived in the specification, the fallback build packs in CI,
  and the top-level flash cases (update, protected fallback region, update cut
  by power fail) pass. The device's own fall back is not checked without a
  board.
- Link session number (R20) and framing by length after a CRC failure (R23)
  are built and tested, the SDRAM capture phase is set from one constant with
  its budget (R25), and the drive bits of the 1.8 V member pins were read back
  from the bitstream (P1, doc/pinout.rst).
- Reset tree: every unit takes its domain's reset from a local flop set
  asynchronously, so every port still refuses transfers in the first cycle
  of a reset (specification, Reset tree).
- Power cuts: the top-level CI case powercut cuts power at random points and
  checks every block and the parity of every committed stripe after the
  restart. The full set (`make powercut-full`, three simulations on commit
  e3c7989) cut every phase of a stripe and of start-up at least twice, 24
  cuts in all, with every read-back exact (`runs/powercut.rst`). Two of its
  three simulations fail their closing checks (see Open).
- A four-state run under Icarus shows no unknown output pin from 20 µs to
  40 µs after power-on and no RTL `$error`, and a planted X on a member
  clock is caught. Icarus again elaborates the image after seven variable
  indexes were written as shifts and masks.
- Hold: nextpnr-ecp5 runs a min-delay analysis on this device, with a global
  clock taken as arriving at the same time at every sink, and the three
  routed seeds of the third run report no hold violation
  (`runs/pnr_routed.rst`, Hold). `make pnr` now also bounds the hold slack
  against a skew allowance with `tools/hold_report.py`, which is seen to
  pass a clean design and reject a skewed one in CI.

### Checks of this landing

A `.ci/run` on a clean clone of commit e779e13 with an empty HOME passed
all 21 checks in 22 min 24 s (30 min 56 s at commit 935adad). The
top-level CI set built in 361 s and took 1,339.5 s in all, with 21 runs
forked from one bring-up that was ready in 154 s: every run passed, the
five planted inputs were rejected, and removal_6_8 failed as listed. The
user CPU of the whole run was 274 min.

The whole top-level set, CI runs and full-set runs (`python3
tests/top/run_tests.py --full --jobs 10`), ran on the integration tree of
this landing with the mover's visit order by chunk still in: 42 runs
passed, the six listed ones failed as listed (move_space, removal_pq,
flush_slow_member, n2_first_formation, removal_6_8, removal_1_9), the
planted inputs were rejected, n1_bare_majority and n5_reset_mem passed and
were taken off the list, and move_order failed because it did not reach
its order of a host write and a move in another stripe within four rounds.
The visit order was then taken out, and move_order, move_restart and
victim_twice passed on the tree of this landing (`--jobs 4`, 1,132 s). The unit benches of the changed units passed
on the same tree: core paths (2,466 and 1,571 checks), membership (18
scenarios), mover (30), rebuild (29) and SDRAM (9,885). The full
power-cut set ran on commit e3c7989 (`runs/powercut.rst`).

### Open

The known issues are listed with their reason. The open review findings are
in `doc/design_review.rst`, including seventeen rows (R39 to R55) from a
review of the changed specification.

| Issue | Reason |
|---|---|
| The image with every unit does not route | Sixth and seventh runs (`runs/pnr_routed.rst`). The logic is above the static placer's 70% spreading target, so it leaves about 10% of the cells overlapping and legalisation moves them off their nets, and router2's overuse falls to a few thousand wires and then rises on every seed. The best seed so far came down to 131 overused wires (sixth run, seed 4). In the seventh run the HeAP placer left about twice the static placer's overuse, router2's alternative weights stalled near 5,000 overused wires, and the constant compares in soft logic (now in the flow) took 1,800 logic cells off without routing a seed. The remaining overuse sits above the core in the middle of the members' edge. The placer's estimates were core 42 to 52 MHz (93.75), mem 71 to 88 (100). |
| No seed meets every clock | Last routed run, before the new units (third run): best of seeds 1 to 3, core 75.0 MHz (target 93.75), mem 102.9 (100), sdram 138.8 (125), rx 159.5 (150), tx 147.7 (150). |
| Rate with relocation short | With relocation in the mix no run reaches 300 MB/s (`runs/rate.rst`, sections 9 to 12, commit e3c7989). At 150 MB/s of host writes and 150 MB/s of relocation (run 22) 186.7 MB/s went into stripes, 28.6 MB/s of it relocation and 101.4 MB/s pads, with 38.1 MB/s of mover reads. At 270 MB/s of host writes and 30 MB/s of relocation (run 24) 288.4 MB/s went into stripes with 147.6 MB/s of reads. The mover has two staging pages, so it moves at most two pages per member read time (review row R45), and at 150 MB/s of host writes stripes seal more than the 1,000 µs flush time apart, so the timer pads them. A mover visit order by chunk raised run 24's mix to 294.9 MB/s but is not in the image (design review, row T4). The busiest member of run 21 was busy 88.9% and occupied 95.7%, above the plan's 88.8% occupancy. |
| Member removal completes too slowly | Flush and carrier pads now take turns with host blocks and moves, and the flush timer is held while a padded stripe that holds blocks is still filling, so every write around the removal of member 4 is taken within 800 µs (29 before). The stripes padded for a flush just after the removal still fill slowly, because host placement prefers the members that hold their free pages, so the completed tag stays at 40 (remove_4, remove_6_8, remove_1_9 listed). In remove_6_8 member 8 is still not found failed 1 ms after its removal, so reads that need it are answered RD_ERR in the read-back with both members absent. remove_4_5 does not finish its setup. The change to the flush rule has no top-level case of its own beyond these and flush_rules. |
| Case move_space fails after its writes resume | FLUSH_DONE of a flush that passed a write waiting for a credit does not cover that write, as the testbench expects, and the case ends with host stall raised again (review row P6). |
| Case flush_slow_member does not reach its order | Review row R31: with one member held busy under 50 writes and a flush, each of three rounds sealed one carrier that covered every data stripe, so the order of the row is not reached and the case fails on that check (outside the CI set). |
| Review of the membership change open | M1 to M6 and M8 are fixed and covered by unit benches and top-level cases, and M7 is stated. m2_stale_summary was rebuilt for the fixed rule together with m2_stale_written, and both pass, but neither was seen failing, because the fix was already in. M9 to M12 are open. The top-level cases m6_record_held and m6_record_refused pass, ended by the member controller's own time-outs before the record time-out. |
| Review of the membership fixes | Rows N1, N2, N3, N5 and N6 are fixed and covered by the membership unit bench, and n1_bare_majority and n5_reset_mem pass at the top level. N1 was worked by hand for sets of ten to twelve members and is not proved in general. n2_first_formation still fails on a testbench probe that was not traced (listed). A mem reset that cuts a page write still needs a core reset, because the cut page is not sent again (row R18), although no member leaves. The reference model does not yet follow the N1 and N2 rules (row T8). |
| Review rows S1 to S7 and T1 to T8 | Two later reviews of the changed specification (`doc/design_review.rst`). S3 and S4 are fixed in the text. S1 (a newer generation cut short can stop a later start), S2 (forming again with members absent), S5 to S7, T3 (a formation given up or failing on one member), T6 (flush hold missing from the models), T7 and T8 are open. A fix of S1, S2 and S5 to S7 was written and passes the membership unit bench, but the second review found that its numbering after a given-up generation overwrites the last durable copy (T1, T2, critical), so it is not in the image. |
| Review findings R39 to R55 | Among them: an unreadable summary in start-up pass one is dropped (R39), a member absent at write time can serve as a survivor (R40), a completed tag after a core reset can cover lost writes (R41), and three deadlocks with space low (R42 to R44). |
| Hold bound of the image not yet computed | No routed run of the image has used the detailed timing report, and the 0.3 ns skew allowance is an assumed figure, to be replaced by the data sheet's. |
| Start-up time | About 22 s derived at 2^20 stripes against the plan's 10 to 20 s. |
| LUT counts above the estimate | The requirements estimate 47,900 LUTs. `make pack` of this landing's RTL, with constant compares in soft logic, counts 52,801 LUT4, 2,655 CCU2C and 578 DPR16X4, which pack into 63,569 logic cells (76.0%), with 41,284 FFs and 190 EBRs. At commit e3c7989 the same flow gave 63,309 logic cells and the flow before it 65,109 (`runs/pnr_routed.rst`, Seventh run). Per unit (`runs/pnr_routed.rst`, Sixth run, cells per unit) the placer alone is twice the plan's row for placer, mover and summary writer, the commit engine with membership is 2,700 over its row and the read path has none. |
| Kept reseal summary over other pages | In the full power-cut set two of three simulations fail their closing checks on a stripe open again at the end, whose kept summary is a reseal while its data pages are not zero and its P and Q do not hold. The write tags on the pages show a later use of the stripe that a cut stopped before its own summary was written, so the start-up keeps the older summary over pages that are not its own (`runs/powercut.rst`, Closing-check failures). Not fixed. |
| Four-state run has no eMMC models | Icarus runs out of thread words with three or more eMMC models, so the four-state bench has pull-ups on the member buses and checks reset and idle only. |
| CI time | The clean-clone CI run of e779e13 took 22 min 24 s against about twenty minutes aimed at. The top-level set (1,339.5 s) is still the longest check, and the unit membership bench (606.5 s) and the two syntheses (774.2 and 735.0 s) follow. |
| Not run | Coverage, the netlist smoke test, `make images` (routed bitstreams of both images), the full removal set at its real length, the out-of-context timing of the units that this landing did not change, and a rate run after the flush change. |
| Units miss their out-of-context target | On the landed RTL (`runs/ooc.rst`, Landed tree, commit e2873eb) core_top reaches 88.10 and 88.70 MHz against 125 MHz, bounded by the membership unit's new count of the candidate set (89.61 MHz alone), and the commit engine (123.46 on seed 1) and the placer (123.85) miss by about 0.1 ns. |
