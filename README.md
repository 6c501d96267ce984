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
- Membership: the membership unit reads both record copies of every member
  at start-up and names the array, writes a new generation when a member
  fails, and a stripe commits on the durable membership set. The top-level
  cases reset_mem (R18), member_record (R5, R19), member_write_fail (R19),
  member_return_stale (R5, R40) and member_third pass (top-level runs of
  commit b166702, CI set and full set).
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
  40 µs after power-on, and a planted X on a member clock is caught.
- Hold: nextpnr-ecp5 runs a min-delay analysis on this device, with a global
  clock taken as arriving at the same time at every sink, and the three
  routed seeds of the third run report no hold violation
  (`runs/pnr_routed.rst`, Hold). `make pnr` now also bounds the hold slack
  against a skew allowance with `tools/hold_report.py`, which is seen to
  pass a clean design and reject a skewed one in CI.

### Checks at commit b166702

In a worktree of commit b166702 the 13 checks from lint to the unit solver
passed (`tools/run_checks.py` by name, eight at a time). The top-level CI set
(`make -f mk/top.mk top-test`, 314 s build, 1,552 s in all) passed every run
except the listed degraded and remove_6_8, and three listed cases passed and
were taken off the known issues. The runs outside the CI set
(`run_tests.py --full`, 1,585 s) gave r4_busy, member_return_stale and
member_third passing, and move_space, remove_4 and remove_1_9 failing as
listed. A `.ci/run` on a clean clone of 0252f5e with an empty HOME took
27 minutes: 20 of 21 checks passed, and the four-state run failed because
Icarus refuses variable indexes that the membership change added (listed
as a known issue). No CI run was made after the check was listed.

### Open

The known issues are listed with their reason. The open review findings are
in `doc/design_review.rst`, including seventeen rows (R39 to R55) from a
review of the changed specification.

| Issue | Reason |
|---|---|
| The image with every unit does not route | Fifth routed run, commit b166702 (64,022 logic cells, 76%, 40,747 FFs, 190 EBRs): on all four seeds router2 was still above 29,000 overused wires after 30 to 52 iterations and rising when it was stopped at the session limit. The placer's estimates were core 42 to 50 MHz (93.75), mem 76 to 88 (100), sdram 88 to 114 (125), rx 113 to 133 (150), tx 109 to 142 (150). |
| No seed meets every clock | Last routed run, before the new units (third run): best of seeds 1 to 3, core 75.0 MHz (target 93.75), mem 102.9 (100), sdram 138.8 (125), rx 159.5 (150), tx 147.7 (150). |
| Rate with relocation not measured | Run 20 met 300 MB/s with host writes only. The mix of host and relocation writes at 300 MB/s is not measured, and the busiest member's device occupancy, 94.9%, is above the plan's 88.8%. |
| Member removal stops the writes | After a member is pulled (cases remove_6_8, remove_4, remove_1_9) the writes are not all taken, a read with two members absent is answered RD_ERR 0x200, and the start-up after the restart does not finish. Not traced. |
| Case move_space fails after its writes resume | FLUSH_DONE of a flush that passed a write waiting for a credit does not cover that write, as the testbench expects, and the case ends with host stall raised again (review row P6). |
| Case flush_slow_member does not reach its order | Review row R31: with one member held busy under 50 writes and a flush, each of three rounds sealed one carrier that covered every data stripe, so the order of the row is not reached and the case fails on that check (outside the CI set). |
| Degraded read case fails | Member 1 is pulled with reads in flight and MEMBER_FAILED still reads 0000 about 1.25 ms later, while the reads with it absent return without error. Not traced. |
| Review of the membership change open | A review of the changed specification of commit b166702, worked by hand, found five critical faults (M1 to M5 in `doc/design_review.rst`). M1, M2, M4, M5 and M8 are fixed in the specification and the RTL and covered by unit tests (membership and write-path benches, reference model), and M7 is stated. M3, M6 and M9 to M12 are open, and no top-level case covers M1 to M5 yet. |
| Review findings R39 to R55 | Among them: an unreadable summary in start-up pass one is dropped (R39), a member absent at write time can serve as a survivor (R40), a completed tag after a core reset can cover lost writes (R41), and three deadlocks with space low (R42 to R44). |
| Hold bound of the image not yet computed | No routed run of the image has used the detailed timing report, and the 0.3 ns skew allowance is an assumed figure, to be replaced by the data sheet's. |
| Start-up time | About 22 s derived at 2^20 stripes against the plan's 10 to 20 s. |
| LUT counts above the estimate | The requirements estimate 47,900 LUTs; synthesis counts 50,364 LUT4 and 2,890 CCU2C. The start-up rebuild alone is about 2,900 LUTs against 2,400 for rebuild, registers and counters, and the member and link buffers take the EBRs derived in the plan. |
| Four-state run does not elaborate | Icarus refuses seven variable indexes in membership.sv, commit_engine.sv and write_scheduler.sv added with the membership change, so the four-state check fails (listed). |
| Four-state run has no eMMC models | Icarus runs out of thread words with three or more eMMC models, so the four-state bench has pull-ups on the member buses and checks reset and idle only. |
| CI set takes about 50 minutes | The testbench now builds in about 5 minutes, but the top-level CI set runs about 26 minutes and the whole set about 50 on this machine, against about twenty aimed at. |
| Not run | Coverage, the netlist smoke test, `make images` (routed bitstreams of both images), the full power-cut and removal sets at their real length, a rate run with relocation at 150 MB/s. |
