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
| `make test` | The CI set, six checks at a time: lint, documents, pin plan, flow settings, clock-crossing list against the RTL, hold report self-test, reference model, unit tests (accumulator, SDRAM, member, core paths, mover, rebuild, solver, link, stripe rotation), top-level testbench (CI set of runs forked from one bring-up of the sled, on every core but two), four-state run under Icarus, synthesis and packing of the production and fallback images, planted faults. Prints one line per check and `N passed, M failed`. |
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
`runs/`, and every known issue, missed target and unmet release bar is listed
with its reason in `tests/known_issues.txt`. Every unit of the requirements is
in the image, membership handling included, but the whole image does not
route at full size and no clock meets its target at full size. On commits
ce6dcc7, 31f4739 and 770e04e router2 came within 10 to 20 overused wires on
three of ten seeds and then diverged. The RTL of this landing (commit
bfab8be, which repeats start-up summary fetches cut by a mem reset) came no
closer than 239 wires on four seeds, and commit e45637b before the repeat
hold no closer than 172, and it packs to 74.7% of the logic cells. Host
writes at
300 MB/s with 150 MB/s of reads pass, and so does a mix of 270 MB/s of host
writes with 30 MB/s of relocation, while 150 MB/s of each reaches
293.0 MB/s. After one or two members are pulled every read-back is exact,
but no removal case meets its windows, now derived from the specification's
figures: too few writes are taken in time after most removals, and no case
completes its writes within 1,000 µs of the last one.

### Met

- Pin and bank plan for every port, with the thirteenth member assigned, and
  a checker against the device database that rejects thirteen bad cases
  (`make check-pins`, every CI run).
- Murphi models of the link protocol and of the commit pipeline pass on the
  specified rules, and every fault switch gives its counterexample (`make
  model`; the model sections of the specification give the state counts).
  They predate the rules of review rows R41 to R45, U1 to U13, V1 to V13 and
  W1 to W7 (row U8).
- Bit-exact reference model with its unit tests, which fail on a wrong Q
  coefficient and, since this landing, on the old record numbering of review
  row T1 (`make ref-test`).
- Unit tests pass for the accumulator, SDRAM controller (at the 165° capture
  phase), member controller, core write and read paths, relocation mover and
  free queue, start-up rebuild, the two-erasure solver (all 66 pairs and 12
  singles of absent roles, bit-exact with the reference model), membership
  unit, host link and stripe rotation, and the planted faults are all caught
  (CI set, see below).
- Mem reset during start-up: a summary fetch that the reset cuts is
  fetched again once the members can be read, and no end that a mem reset
  caused counts against the three repeats (review rows U3, R39 and W1). The
  top-level runs startup_reset_1 to startup_reset_7 put a mem reset into
  every start-up step and at 378, 571, 790 and 1,453 µs after a core reset,
  and every completed block reads back with no member out. On commit
  1bc2f4f two points read zeros for completed blocks and two never ended
  start-up. A mem reset that cuts a page write of steps 8 to 10 stops the
  image with array_lost until a core reset, as the reset table gives, and
  those points check that path. The rebuild unit bench fails on the
  rebuild before each of the two changes.
- Start-up rebuild at full size, with the carrier and reseal steps. The
  top-level cases r1_restart, reset_core, reset_sdram, r4 and reseal_cut pass.
  Start-up took 1,850 µs at the test capacity of 32 stripes, and the
  specification derives about 22 s at 2^20 stripes.
- Relocation mover with eight staging pages and fetches by chunk in turn
  (review rows R45, T4, T5): the R2 and R3 orders pass at the top level
  (move_order, victim_twice, move_restart), move_order again reaching all four
  orders with triggers taken from the specified fetch order.
- Membership: the record rules of review rows S1, S2, S5 to S7, T1 to T3 and
  T7 are in the image. The copy of the newest durable generation is never
  written until a newer one is durable, a given-up generation g is followed
  by g+2, a formation needs every array member blank or trusted, and
  generation 1 is repeated until it is on every member. The membership unit
  bench has a scenario for each row that fails on the unit before the fix,
  the reference model follows the rules (T8), and the top-level cases
  reset_mem, member_record, member_write_fail, member_return_stale,
  n1_bare_majority, n2_first_formation, n5_reset_mem, m2_stale_summary and
  m2_stale_written passed on the tree of that change.
- Host interface rows: a FLUSH never holds the command queue (R42), and
  FLUSHes with no write between them join one target (U11). FLUSH_DONE
  carries a status and tag 0 is never a completion (R47). Writes are held
  after every core reset until the host writes RESUME with its last
  completed tag (R41). RELOCATE is refused at once during start-up and in
  the fallback image (R50), and sealed stripes in flight are limited to 16
  (R55). The top-level cases r42_flush_queue, r41_resume and r47_flush_status
  pass.
- Degraded reads leave out a survivor whose read fails and solve again, so a
  pulled member that is not yet found failed no longer gives RD_ERR (review
  row P10, read-path unit bench and top-level degraded).
- Write rate: on commit e95d075 with the mover change of commit d634e41
  (`runs/rate.rst`, section 13), run 30 placed 299.4 MB/s of host writes with
  149.7 MB/s of reads, and run 29 placed 298.2 MB/s into stripes at 270 MB/s
  of host writes and 30 MB/s of relocation with 153.8 MB/s of reads, both
  passing.
- Power cuts: the full set (`make powercut-full`, three simulations on
  commit e95d075 with the closing rule of review row P12) cut every phase of
  a stripe and of start-up at least twice, 24 cuts in all, and all three
  simulations pass, with every read-back exact (`runs/powercut.rst`, section
  7). A planted parity error on a stripe that the table points into is
  caught.
- Out of context at 125 MHz, the membership unit (129.68 and 127.99 MHz),
  the write scheduler (132.50 and 129.63 MHz, 5,914 cells, was 8,978) and the
  mover (126.15, 125.06 and 125.09 MHz) meet, each in the tree of its own
  change (`runs/ooc.rst`, Seventh pass).
- Table arbiter: the grant is a register loaded from the previous cycle's
  requests, and the acceptance order is checked by the SDRAM unit bench,
  which fails on an arbiter with a planted wrong order. Out of context at
  125 MHz the read path reaches 133.89 and 126.84 MHz (`runs/ooc.rst`, Sixth
  pass, e3c7989 with that pass's changes) and one erasure solver 191 MHz.
- Fallback image and configuration-flash update: the flash map and dual-boot
  settings are derived in the specification, the fallback build packs in CI,
  and the top-level flash cases pass. The device's own fall back is not
  checked without a board.
- Link session number (R20), framing by length after a CRC failure (R23),
  the SDRAM capture phase from one constant (R25) and the drive bits of the
  1.8 V member pins read back from the bitstream (P1, doc/pinout.rst).
- Reset tree: every unit takes its domain's reset from a local flop set
  asynchronously, so every port still refuses transfers in the first cycle
  of a reset (specification, Reset tree). The board port's flop now has the
  simulation check of the others, and the planted run
  board_reset_flop_clear is rejected.
- Board port: a frame in progress when a core or bc reset ends is dropped,
  a dropped read answers 0xFFFF_FFFF, and the next frame is taken whole
  (top-level board_frame_reset and board_frame_answer, which showed writes
  of FLUSH_TIME and CONTROL made up from the tail of a read frame on the
  RTL before the change).
- Link tag rule: the first WRITE after a link reset, core reset or session
  restart may carry any tag, the RESUME that ends the write hold sets the
  next one, and every other WRITE out of order is dropped with a NAK
  (top-level tag_order and link unit case 17, both failing before).
- A link reset with the forwarded clock stopped leaves no stale command,
  reply or count (link unit case 16 and the stopped-clock bench in `make
  unit-link`, review row P16).
- SDRAM start: the controller starts in its 200 µs power-up wait whatever
  its first clock edges find (SDRAM unit bench from a start state of
  SERVE), and a later sdram reset waits tRFC before its precharge (six
  short-reset cases, review row V8).
- A four-state run under Icarus shows no unknown output pin from power-on
  through the SDRAM initialization (95 µs) and no RTL `$error`, and a
  planted X on a member clock is caught. It passes on the RTL before the
  SDRAM start-state change too, so it does not show that fault.
- Clock crossings: all 47 crossings of the RTL are listed with their
  synchronizer, rule and bound (specification, Clock crossings), and `make
  check-crossings` in the CI set matches 109 RTL synchronizers against them
  and rejects a missing row and an extra synchronizer. The host link lanes
  and the board-controller port have timing budgets with their assumed
  figures marked.
- Planted faults: rows 1 and 2 follow their lines as rows 11 and 10, and
  every active row is caught in CI.
- Hold: nextpnr-ecp5 runs a min-delay analysis on this device with a global
  clock taken as arriving at the same time at every sink, and the three
  routed seeds of the third run reported no hold violation
  (`runs/pnr_routed.rst`, Hold). `tools/hold_report.py` bounds the hold
  slack against a skew allowance and is seen to reject a skewed design in CI.

### Checks of this landing

A `.ci/run` on a clean clone of commit e9e522e with an empty HOME passed
all 22 checks in 25 min 34 s, with place-and-route of four seeds running
beside it for its first seven minutes. The top-level CI set took 1,531.5 s
with 41 runs, 33 of them forked from one bring-up that was ready in 82 s:
every run passed, the seven startup_reset runs among them (382 to 514 s
each), with the planted inputs rejected, and removal_6_8 failed as listed,
with 48 of 54 writes taken in its derived 890 µs. The planted faults caught
7 of 7 active rows. The seven new runs lengthen the CI set past its aim of
twenty minutes. A second clean-clone run, of commit 82b37ee, which adds
only the README and run records, passed all 22 checks in 24 min 19 s on an
otherwise idle machine (top-level set 1,455.7 s). The commit after it changes
only this paragraph.

On commit bfab8be the top-level runs startup_reset_1 to startup_reset_7,
r4, reseal_cut, powercut, reset_mem and n5_reset_mem passed, 12 of 12 in
1,575 s on nine jobs, and `make unit-rebuild` passed 34 of 34. A `.ci/run`
on a clean clone of commit 23c1bd6, before the repeat hold, passed all 22
checks in 24 min 4 s with place-and-route running beside it. The full
top-level set (`--full`) was not run on this landing's commits, and the
removal runs outside the CI set were last run on commit a3d4846, where
they failed as listed with exact read-back (`runs/removal.rst`, section 3).

### Open

The known issues are listed with their reason in `tests/known_issues.txt`.
The open review findings are in `doc/design_review.rst`, among them the
critical row R40 (a member absent at write time used as a survivor).

| Issue | Reason |
|---|---|
| The image with every unit does not route | Thirteenth and fourteenth runs (`runs/pnr_routed.rst`, commits e45637b and bfab8be, four seeds each): the lowest overuse came to 172 to 786 wires and rose on every seed from iteration 29 to 53. Tenth to twelfth runs (commits ce6dcc7, 31f4739 and 770e04e, ten seeds): the lowest overuse came to 10, 15 and 20 wires on three seeds (212 in the ninth run) and then rose on every seed. The congestion maps place the last overuse inside the top right corner where the buses of members 7 to 10 and 12 meet, and a trial with the regions of members 10 and 12 swapped moved it to the band under the top members without routing. The design packs to 62,466 logic cells (74.7%) on bfab8be, above the static placer's 70% spreading target. |
| No seed meets every clock | The placer estimates core 55.4 to 59.7 MHz (93.75) on every seed of the thirteenth and fourteenth runs, mem 61.8 to 95.6 (100), sdram 89.2 to 133.4 (125), rx 111.5 to 139.0 (150) and tx 148.8 to 180.4 (150), as in the tenth to twelfth runs (core 55.5 to 60.0). The last routed run (third run, before the start-up rebuild, mover and membership units) gave core 75.0, mem 102.9, sdram 138.8, rx 159.5 and tx 147.7 MHz at best. |
| core_top and the link layer miss out of context | core_top 99.35 and 98.32 MHz against 125 MHz on commit a1e4bed, bound by a membership path and the rebuild fetch multiplexer into the solver (`runs/ooc.rst`, Seventh pass). The link layer meets on seed 1 of commit 8adddf8, landed as 54c0e1f (rx 208.25, tx 205.13, core 182.62 MHz) but misses 200 MHz on clk_tx on seeds 2 and 3 (187.72, 193.31) in transmit-builder paths that the change did not touch (`runs/ooc.rst`, Eighth pass). |
| Clock crossings not bounded in routed delays | Every crossing is listed and checked against the RTL, but the image does not route, so no crossing has a routed figure. Out of context on ce6dcc7 the worst crossing paths were 1.93 ns (link layer), 4.83 ns (member) and 1.11 ns (table arbiter), within their bounds. A link reset while clk_core is stopped is not covered. |
| Interface budgets rest on assumed figures | The link lanes keep 208 ps per side at the expected window, but training accepts 8 taps (MIN_WINDOW), which the budget puts at -55 ps. The board port's thinnest margin is MISO setup at 4.0 ns. Only the IDDRX2F window and the ODDRX2F skew come from a public ECP5 document. |
| Rate at 150 MB/s of relocation | Run 28 (150 MB/s of host writes with 150 MB/s of relocation) put 293.0 MB/s into stripes, 140.6 MB/s of it relocation: the host rewrites its 390-block working set every 10.6 ms, so 11.7% of the pages the mover read were dropped at placement, and all eight staging pages were busy in 82% of the trace (`runs/rate.rst`, section 14). No rate run was made after the write hold and the registered placement take. |
| Member removal cases miss their windows | The windows are derived in `tests/top/README.rst` (Removal windows): every write taken within 20 µs plus the members' own work after the first removal, and complete 1,000 µs after the last one (150 µs timer, six page times for a generation, 10.6 for the shortest flush). remove_6_8 (CI set), remove_4, remove_4_5 and remove_1_9 read back exactly but miss them. The case's 150 µs flush timer pads the open stripes in mid-traffic, and the members are busy with the case's reads (ten member reads for a block on a removed member), record writes and pads, so 31 to 53 of 54 writes are taken in windows of 481 to 942 µs and the completed tag reaches 40 to 62 in the 1,000 µs after the last write. The take window leaves the pads out. 52 of the 78 full-set cases ran on commit a3d4846 and all failed this way with exact read-back (`runs/removal.rst`, section 3). A generation after a removal is offered member by member (review row P17), which no traced run waited for. |
| Case move_space and move_space_timer | FLUSH_DONE of a flush that passed a write waiting for a credit does not cover that write, as the testbench expects, and host stall is raised again at the end (review row P6). move_space_timer does not reach a timer expiry during the moves, so it does not show that the timer restart by moves (R44) is needed. |
| Case flush_slow_member does not reach its order | Review row R31: each of three rounds sealed one carrier that covered every data stripe, so the order of the row is not reached. |
| Start-up after a mem reset, not run | A slot-39 member whose own read keeps failing without being reported failed stops start-up with the rebuild fault instead of being solved (row R39). No case runs two mem resets in one start-up, a mem reset with a member out, or a third member lost during start-up (rows W1, W2, W4, W5), and no case reaches the rebuild fault at the top level. |
| Review rows open | U1 (a FLUSH after each new write with space low still pads again), U4, U7 to U10, U13, P14 (no range check of a WRITE or READ block), P17, R40, R46, R53, R54, T6, V10 (no register shows that writes stay refused after a power-fail glitch or a cut page write) and the membership rows M9 to M12 (`doc/design_review.rst`). |
| Hold bound of the image not computed | No routed run of the image with every unit exists, and the 0.3 ns skew allowance is an assumed figure. |
| Simulation from random start values | With every SDRAM-unit register random and rst_sdram held from time zero, the unit's local reset flop is clear at the first edge in simulation, and 3 of 20 power-ups sent a stray command at 1.31 µs, though the 200 µs wait held. In the device the flop is held set by the reset level from configuration. |
| Start-up time | About 22 s derived at 2^20 stripes against the plan's 10 to 20 s. |
| LUT counts above the estimate | The requirements estimate 47,900 LUTs. `make pack` of commit bfab8be gives 62,466 logic cells with 41,666 FFs and 202 EBRs (62,153 on 770e04e, 61,973 on 572b714). Per requirement row the members (1,247 LUT equivalents each, 14,967 for twelve against 16,800) and the link are within their rows, and the excess is in the commit engine with membership and the allocator, mover and summary row with the placer. The mover's eight pages raise the EBR count from 190 to 202 of 208. |
| Four-state run has no eMMC models | Icarus runs out of thread words with three or more eMMC models, so the four-state bench checks reset and idle only. |
| Not run | Coverage, the netlist smoke test, `make images`, 26 cases of the full removal set, a rate run on the final commit, the Murphi models with the new rules (review rows R41 to R45, U1 to U13, V1 to V13 and W1 to W7), the full top-level set on this landing's commits, and the out-of-context timing of the combined tree apart from core_top and the link layer. |
