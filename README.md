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
| `make test` | The CI set, six checks at a time: lint, documents, pin plan, flow settings, reference model, unit tests (accumulator, SDRAM, member, core paths, link, stripe rotation), top-level testbench, four-state run under Icarus, synthesis and packing, planted faults. Prints one line per check and `N passed, M failed`. |
| `make synth` | Synthesizes the whole design into `build/synth/`. |
| `make pack` | Synthesizes and packs the design for the device and prints the utilization. |
| `make model` | Runs the Murphi models of the link protocol and the commit pipeline (needs `rumur`; outside CI). |
| `make pnr` | Places, routes and packs the full design on seeds 1 to 4 side by side into `build/pnr/` with the member floorplan, and prints each seed's clocks against their targets (outside CI, about 25 minutes after synthesis). |
| `make ooc` | Times the core, member and host link units out of context at a third above their clocks (outside CI). |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files by the targets above.

## Status

The figures below name the commit and run they come from. Run records are in
`runs/`.

### Met

- Pin and bank plan for every port, with the thirteenth member assigned, and
  a checker against the device database that rejects thirteen bad cases
  (`make check-pins`, every CI run).
- Murphi models of the link protocol and of the commit pipeline pass on the
  specified rules, and every fault switch gives its counterexample
  (`make model`, run before the link and commit RTL were written; the model
  sections of the specification give the state counts).
- Bit-exact reference model with 36 unit tests, which fail on a wrong Q
  coefficient (`make ref-test`).
- Unit tests pass for the accumulator, SDRAM controller, member controller,
  core write and read paths, host link and stripe rotation, and the planted
  faults are all caught (`.ci/run` on a clean clone of commit c16adad with an
  empty HOME: 14 of 15 checks passed and the set passed in 21 min 59 s; the
  top-level check failed as listed in the known issues).
- The top-level testbench drives the image through its pins with twelve
  members at full width and a spare: host writes and reads back through the
  link with CRC errors, replay and a drifting forwarded clock, flushes, idle
  carriers, stripe boundaries, the R1 rewrite order, link and board resets,
  the register map, power fail and reads across an SDRAM reset pass (twelve
  of sixteen cases at commit c16adad, `make -f mk/top.mk top-test` in the
  CI run above, 20 minutes with four jobs).
- A four-state run under Icarus shows no unknown output pin from 20 µs to
  40 µs after power-on, and a planted X on a member clock is caught
  (`make -f mk/top.mk top-four-state`, commit c16adad, in every CI run).
- The whole design is synthesized, packed, placed and routed on four seeds
  with every clock constrained and no allow-fail option, at commits 6150cd0
  and 046aa5d. At 046aa5d it takes 47,860 logic cells of 83,640, 34,295
  flip-flops, 173 of 208 EBRs, no multipliers, 230 of 365 I/O and two PLLs,
  and each seed routes in 19 to 21 minutes (`make synth`, `make pnr`,
  `runs/pnr_routed.rst`). Seed 1 meets clk_rx (151.5 MHz) and clk_tx
  (159.4 MHz), and seed 4 meets clk_sdram (125.3 MHz).
- Out of context at a third above their clocks, on seeds 1 to 3: accumulator
  160-162 MHz, commit engine 122-131 MHz, placer 146-157 MHz, read path
  144-150 MHz, summary writer 159-173 MHz, member logic 195 MHz (seed 1),
  link framer 220-236 MHz, link builder 224-236 MHz and link layer 201-232
  MHz on its link clocks (`make ooc`, `runs/ooc.rst`).

### Open

The known issues are listed with their reason. The open review findings are
in `doc/design_review.rst`.

| Issue | Reason |
|---|---|
| No seed meets every clock | Routed at commit 046aa5d, best of seeds 1-4: core 75.4 MHz (target 93.75), mem 88.4 (100), sdram 125.3 (125), rx 151.5 (150), tx 159.4 (150); core and mem miss on every seed. The worst core and mem paths are reset fan-outs: the one mem reset synchronizer drives all thirteen members on three edges of the die, and the board port's reset register drives the read path, each with 10 to 13 ns of routing. The SDRAM path runs from the request FIFO pointer through 10 to 11 logic levels (`runs/pnr_routed.rst`). |
| core_top alone misses 125 MHz on seed 2 | Out of context at commit 046aa5d: 126.6 MHz on seed 1, 117.3 MHz on seed 2; the next path is the accepted-write count into the unplaced total (`runs/ooc.rst`). |
| Hold is not analysed | nextpnr-ecp5 0.11.1 has no hold analysis for this device, and no other timer is set up. |
| Four top-level cases fail | r1_restart, reset_core, reset_sdram and reset_mem lose data written before a restart, because the start-up rebuild is not built and a restart formats the array (review row R18 for the mem reset). Listed in `tests/known_issues.txt`, so the check runs and is counted but does not fail the set. |
| Relocation mover, two-erasure solvers, start-up rebuild and membership handling are not built | They follow the main write and read path. Start-up formats the array, RELOCATE is answered as not supported, and a read of a page on an absent member returns RD_ERR. |
| Configuration-flash update path and fallback image are not built | No flash map, settings or flash writer yet (review row R26). |
| A flush sent after power fail or an SDRAM fault is never answered | A second flush then blocks the command queue; it needs a rule for FLUSH_DONE after the fault. |
| A reset of the mem domain alone stalls retirement | Every accepted member command is answered as timed out and a failed write holds the head stripe (review row R18). |
| A link reset on the sled alone is not seen by the host | The session-number rule is not built (review row R20). |
| Framing hunt after a dropped packet can take a packet image from a payload | Needs a crafted payload and a bit error (review row R23). |
| SDRAM read capture margin is about −0.1 ns with the assumed board figures | The capture phase must be set from board figures (review row R25). |
| eMMC DRIVE=8 is not applied by nextpnr on 1.8 V pins | nextpnr 0.11.1 writes DRIVE only for 3.3 V pins (review row P1). |
| The four-state run has no eMMC models | Icarus runs out of thread words with three or more eMMC models, so the four-state bench has pull-ups on the member buses and checks reset and idle only. |
| Rate runs, coverage, netlist smoke test, fallback image | Not run or not built. |
