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
| `make test` | The CI set, six checks at a time: lint, documents, pin plan, flow settings, hold report self-test, reference model, unit tests (accumulator, SDRAM, member, core paths, mover, rebuild, solver, link, stripe rotation), top-level testbench (CI set of runs, eight at a time), four-state run under Icarus, synthesis and packing of the production and fallback images, planted faults. Prints one line per check and `N passed, M failed`. |
| `make synth` | Synthesizes the whole design into `build/synth/`. |
| `make pack` | Synthesizes and packs the design for the device and prints the utilization. |
| `make pack-fallback` | The same for the fallback image (`FALLBACK=1`, host writes refused). |
| `make images` | Places, routes and packs both images and writes the flash image with its dual-boot jump (outside CI). |
| `make model` | Runs the Murphi models of the link protocol and the commit pipeline (needs `rumur`; outside CI). |
| `make pnr` | Places, routes and packs the full design on seeds 1 to 4 side by side into `build/pnr/` with the member floorplan, and prints each seed's clocks against their targets and its hold report (outside CI). |
| `make ooc` | Times the core, member and host link units out of context at a third above their clocks (outside CI). |
| `make top-test-full` | The top-level CI set and the runs kept out of it for their length (outside CI). |
| `make rate` | Sustained 300 MB/s writes with 150 MB/s reads through the pins, at the assumed device speeds (outside CI, about 15 to 30 minutes). |
| `make powercut-full`, `make removal-full` | Power cuts in every phase of a stripe, and every single and double member removal (outside CI). |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files by the targets above.

## Status

The figures below name the commit and run they come from. Run records are in
`runs/`. Every unit of the requirements is in the image, membership handling
included, but the whole image does not route at full size and no clock meets
its target at full size. Member removal (pulling a member) still stops the
writes, while a member that fails by error or time-out is handled.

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
  a generation without that member (review rows M1, M2, M4, M5, M8). The
  membership and write-path unit benches cover these rules and fail on the
  unit before the fix. The top-level cases reset_mem (R18), member_record
  (R5, R19), member_write_fail (R19), member_return_stale (R5, R40),
  member_third and degraded pass (see Checks below).
- Write rate: run 20 of commit b166702 placed 300.0 MB/s of host writes with
  149.7 MB/s of reads at the assumed device speeds (`runs/rate.rst`,
  section 8). It sent no RELOCATE.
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
  restart; across the partial full runs every phase of a stripe got a cut.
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

A `.ci/run` on a clean clone of commit 935adad with an empty HOME passed
all 21 checks in 30 min 56 s, on a machine shared with other simulations
for part of the run. The top-level CI set built in 353 s and took 1,833 s
in all: every run passed, degraded among them, the five planted inputs were
rejected, and removal_6_8 failed as listed. The top-level set is the
longest check, so starting it first did not shorten the whole run.

The runs outside the CI set were made on the integration tree of the same
RTL: member_return_stale, m1_summary_absent, m4_blank, m4_swapped and
m5_foreign passed, and removal_pq, removal_1_9, m2_stale_summary and
m3_presence_idle failed as listed. move_space, r4_busy, member_third, the
M6 cases and the cases of rows R30 to R36 were not run on this RTL.

### Open

The known issues are listed with their reason. The open review findings are
in `doc/design_review.rst`, including seventeen rows (R39 to R55) from a
review of the changed specification.

| Issue | Reason |
|---|---|
| The image with every unit does not route | Sixth run, netlist of commit 3ffdc13 (51,646 LUT4, 76.5% of the logic cells) and the same with the grouped bus trees and accumulator regions now in main: no seed routed. router2's overuse fell to 3,214 to 5,450 wires by iterations 14 to 19 and then rose on every seed. The logic is above the static placer's 70% spreading target, so it leaves about 10% of the cells overlapping and legalisation moves them off their nets. The remaining overuse sits above the core in the middle of the members' edge: members' own nets and the core-to-member nets. The placer's estimates were core 42 to 50 MHz (93.75), mem 76 to 88 (100) (`runs/pnr_routed.rst`, Sixth run). |
| No seed meets every clock | Last routed run, before the new units (third run): best of seeds 1 to 3, core 75.0 MHz (target 93.75), mem 102.9 (100), sdram 138.8 (125), rx 159.5 (150), tx 147.7 (150). |
| Rate with relocation not measured | Run 20 met 300 MB/s with host writes only. The mix of host and relocation writes at 300 MB/s is not measured, and the busiest member's device occupancy, 94.9%, is above the plan's 88.8%. |
| Member removal stops the writes | After a member is pulled (cases remove_6_8, remove_4, remove_1_9) the writes are not all taken within 800 µs, and remove_4_5 does not finish its setup. The start-up after the restart with the members absent now finishes, and a read with two members absent answered RD_ERR 0x200 is allowed by the read path rule. Not traced further. |
| Case move_space fails after its writes resume | FLUSH_DONE of a flush that passed a write waiting for a credit does not cover that write, as the testbench expects, and the case ends with host stall raised again (review row P6). |
| Case flush_slow_member does not reach its order | Review row R31: with one member held busy under 50 writes and a flush, each of three rounds sealed one carrier that covered every data stripe, so the order of the row is not reached and the case fails on that check (outside the CI set). |
| Review of the membership change open | M1, M2, M4, M5 and M8 are fixed and covered by unit benches, the top-level cases m4_blank, m4_swapped and m5_foreign fail before the fix and pass after it, and M7 is stated. The case m2_stale_summary no longer reaches its setup under the fixed rule (listed). M3 (a member that loses presence briefly, deadlock), M6 (a record write never accepted) and M9 to M12 are open. The top-level cases for M1 to M6 are in the full set, with their results in the known issues. |
| Review of the membership fixes | Rows N1 to N7 of `doc/design_review.rst`, all open: a generation named by a bare majority is never rewritten, so a later start can fall back past it and trust a member with stale pages (N1, critical); a cut during the first formation leaves an array that no start can name (N2); a mem-domain reset alone takes every member out until a core reset (N5). |
| Review findings R39 to R55 | Among them: an unreadable summary in start-up pass one is dropped (R39), a member absent at write time can serve as a survivor (R40), a completed tag after a core reset can cover lost writes (R41), and three deadlocks with space low (R42 to R44). |
| Hold bound of the image not yet computed | No routed run of the image has used the detailed timing report, and the 0.3 ns skew allowance is an assumed figure, to be replaced by the data sheet's. |
| Start-up time | About 22 s derived at 2^20 stripes against the plan's 10 to 20 s. |
| LUT counts above the estimate | The requirements estimate 47,900 LUTs. Synthesis of this landing's RTL counts 52,621 LUT4, 3,242 CCU2C and 578 DPR16X4, which pack into 65,109 logic cells (78%), with 41,135 FFs and 190 EBRs (synthesis and pack of the integration tree). Per unit (`runs/pnr_routed.rst`, Sixth run, cells per unit) the placer alone is twice the plan's row for placer, mover and summary writer, the commit engine with membership is 2,700 over its row and the read path has none. |
| Four-state run has no eMMC models | Icarus runs out of thread words with three or more eMMC models, so the four-state bench has pull-ups on the member buses and checks reset and idle only. |
| CI takes about 31 minutes | The clean-clone CI run of 935adad took 30 min 56 s against about twenty aimed at. The top-level set alone took 1,833 s (353 s build), with the longest run, move_order, near 15 minutes. A shorter bring-up or fewer long runs in the CI set is needed. |
| Not run | Coverage, the netlist smoke test, `make images` (routed bitstreams of both images), the full power-cut and removal sets at their real length, a rate run with relocation at 150 MB/s, and a rate run after the page-3 hold of row M2 (the write-path unit bench moved from 418.1 to 416.9 MB/s at device speed), and the out-of-context timing of the changed units. |
