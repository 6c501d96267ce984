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
`runs/`. The units of the requirements are all in the image except
membership handling (the persistent member record, member drop-out and
return, review rows R5, R18 and R19), and the whole image is not yet routed
at full size.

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

### Checks at commit afa531c

The CI set was run in a worktree holding exactly the tree of commit afa531c
(`make test` by its checks, on a machine shared with other jobs). The 19
checks other than the top-level set passed, synthesis and the fallback pack
taking about 11 minutes each. The top-level CI set ran 23 runs eight at a
time in 50 minutes, 27 of them building the testbench: 22 passed with
degraded and reset_mem failing as listed, and removal_6_8 failed as it does
today. That run had read the known issues before remove_6_8 was added to
them, so it counted the run as failed. A `.ci/run` on a clean clone of
afa531c with an empty HOME then passed the whole set, 20 of 20 checks with
the listed cases failing as listed, in 49 minutes. The CI set now takes well over the twenty minutes
aimed at, because the testbench compiles into one C++ function of 12 MB.

### Open

The known issues are listed with their reason. The open review findings are
in `doc/design_review.rst`, including seventeen rows (R39 to R55) from a
review of the changed specification.

| Issue | Reason |
|---|---|
| The image with every unit does not route | The fourth routed run (new units in, 61,442 logic cells, 73%, and 190 EBRs) did not route on any seed: router2 came down to 1,477 overused wires at best and rose again (`runs/pnr_routed.rst`). |
| No seed meets every clock | Third routed run, before the new units: best of seeds 1 to 3, core 75.0 MHz (target 93.75), mem 102.9 (100), sdram 138.8 (125), rx 159.5 (150), tx 147.7 (150); seed 4 did not route. The core paths run through the register file's status read and the placer and read path handshakes. |
| Write rate 276.7 MB/s against 300 | Rate run at the assumed device speeds, reads at 150.1 MB/s (`runs/rate.rst`). Members that drain fast fill their chunks in every open stripe and idle. A member-balancing placer reached 294.8 MB/s but broke a write-path unit check and is not in the image. |
| Membership handling is not built | No persistent member record, drop-out or return (R5, R19); a mem reset alone stalls retirement (R18, case reset_mem); after a member removal the sled takes no writes (cases remove_6_8, remove_4, remove_1_9), and start-up with an absent member does not finish. |
| Case move_space fails after its writes resume | Every write completes once the moves free space, but FLUSH_DONE of a flush that passed a write waiting for a credit does not cover that write, as the testbench expects, and the case ends with the reserve at four and host stall raised again (review row P6). |
| Degraded read case fails before its reads | Case degraded stops in its write step; degraded reads are tested in the unit benches only. |
| Review findings R39 to R55 | Among them: an unreadable summary in start-up pass one is dropped (R39), a member absent at write time can serve as a survivor (R40), a completed tag after a core reset can cover lost writes (R41), and three deadlocks with space low (R42 to R44). |
| Hold bound of the image not yet computed | No routed run of the image has used the detailed timing report, and the 0.3 ns skew allowance is an assumed figure, to be replaced by the data sheet's. |
| Start-up time | About 22 s derived at 2^20 stripes against the plan's 10 to 20 s. |
| LUT counts above the estimate | The requirements estimate 47,900 LUTs; synthesis counts 50,364 LUT4 and 2,890 CCU2C. The start-up rebuild alone is about 2,900 LUTs against 2,400 for rebuild, registers and counters, and the member and link buffers take the EBRs derived in the plan. |
| Four-state run has no eMMC models | Icarus runs out of thread words with three or more eMMC models, so the four-state bench has pull-ups on the member buses and checks reset and idle only. |
| CI set takes about an hour | The testbench's cases are inlined by Verilator into one coroutine of 12 MB of C++, whose compile alone took 27 minutes on the loaded machine; marking the case tasks as not inlined is refused because they use module variables. |
| Not run | Coverage, the netlist smoke test, `make images` (routed bitstreams of both images), the full power-cut and removal sets at their real length, a rate run with relocation at 150 MB/s. |
