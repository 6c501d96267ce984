#!/usr/bin/env bash
# ============================================================================
# ooc_link.sh : out-of-context timing of the host link units
# ============================================================================
set -euo pipefail

out=${1:-build/ooc_link}
[ $# -gt 0 ] && shift
seed=${SEED:-1}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# name, top module, sources, clocks (port:MHz), port domains (prefix:clock,
# first match wins). The link clocks are timed at 200 MHz, a third above
# 150 MHz, and the core clock at 125 MHz as in ooc.sh.
layer_sources=rtl/link/link_sync_bits.sv,rtl/link/link_reset_sync.sv,rtl/link/link_gray_cross.sv,rtl/link/link_block_ram.sv,rtl/link/link_async_fifo.sv,rtl/link/link_mailbox.sv,rtl/link/link_rx_framer.sv,rtl/link/link_tx_builder.sv,rtl/link/link_core_port.sv,rtl/link/host_link_layer.sv
units=(
  "framer    link_rx_framer  rtl/link/link_sync_bits.sv,rtl/link/link_rx_framer.sv  clk_rx:200                        :clk_rx"
  "builder   link_tx_builder rtl/link/link_tx_builder.sv                            clk_tx:200                        :clk_tx"
  "core_port link_core_port  rtl/link/link_sync_bits.sv,rtl/link/link_core_port.sv  clk_core:125                      :clk_core"
  "layer     host_link_layer $layer_sources                                         clk_rx:200,clk_tx:200,clk_core:125 rx_:clk_rx,rst_rx:clk_rx,tx_:clk_tx,rst_tx:clk_tx,:clk_core"
)

# Every named unit must exist
for wanted in "$@"; do
  found=0
  for entry in "${units[@]}"; do
    read -r name _ <<< "$entry"
    [ "$name" = "$wanted" ] && found=1
  done
  [ $found -eq 1 ] || { echo "ooc_link.sh: unknown unit $wanted" >&2; exit 1; }
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
cells=$(yosys-config --datdir)/ecp5
missed=0
for entry in "${units[@]}"; do
  read -r name top sources clocks domains <<< "$entry"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  files="rtl/common/raid_pkg.sv ${sources//,/ }"
  log="$out/$name.nextpnr.log"
  rm -f "$out/$name.ports.json" "$out/$name.json" "$log"

  # Port list of the unit. The primitive library is read as in synth.tcl,
  # because the replay buffer instantiates PDPW16KD cells.
  yosys -q -l "$out/$name.ports.log" -p "read_verilog -lib -specify $cells/cells_sim.v $cells/cells_bb.v; read_slang --top $top -D SYNTHESIS -v $cells/cells_bb.v $files; hierarchy -top $top; select $top; write_json -selected $out/$name.ports.json" > /dev/null \
    || { echo "ooc_link.sh: $name: yosys failed, see $out/$name.ports.log" >&2; exit 1; }

  # Out of context, nextpnr does not time paths that start or end at a port.
  # The harness puts a flop on every port in the port's own clock, so the
  # logic between the unit's flops and its neighbours is timed as well.
  python3 - "$out/$name.ports.json" "$top" "$clocks" "$domains" > "$out/$name.harness.sv" << 'EOF'
import json, sys
ports_file, top, clocks, domains = sys.argv[1:]
ports = json.load(open(ports_file))["modules"][top]["ports"]
clock_names = [item.split(":")[0] for item in clocks.split(",")]
rules = [item.split(":") for item in domains.split(",")]
lines = [f"module ooc_harness (input logic {', input logic '.join(clock_names)}"]
body = []
connections = []
for port, info in ports.items():
    if port in clock_names:
        connections.append(f".{port}({port})")
        continue
    clock = next((c for prefix, c in rules if port.startswith(prefix)), None)
    if clock is None:
        sys.exit(f"ooc_link.sh: no clock for port {port}")
    width = len(info["bits"])
    direction = "input" if info["direction"] == "input" else "output"
    lines.append(f", {direction} logic [{width - 1}:0] {port}")
    body.append(f"  logic [{width - 1}:0] {port}_unit;")
    if direction == "input":
        body.append(f"  always_ff @(posedge {clock}) {port}_unit <= {port};")
    else:
        body.append(f"  always_ff @(posedge {clock}) {port} <= {port}_unit;")
    connections.append(f".{port}({port}_unit)")
print("\n".join(lines) + ");")
print("\n".join(body))
print(f"  {top} unit ({', '.join(connections)});")
print("endmodule")
EOF

  # Synthesis, without FSM extraction as in the full flow
  yosys -q -l "$out/$name.yosys.log" -p "read_verilog -lib -specify $cells/cells_sim.v $cells/cells_bb.v; read_slang --top ooc_harness -D SYNTHESIS -v $cells/cells_bb.v $files $out/$name.harness.sv; hierarchy -top ooc_harness; synth_ecp5 -top ooc_harness -nowidelut -run begin:coarse; proc; flatten; opt; memory -nomap; opt_clean; synth_ecp5 -top ooc_harness -nowidelut -run map_ram: -json $out/$name.json" > /dev/null \
    || { echo "ooc_link.sh: $name: yosys failed, see $out/$name.yosys.log" >&2; exit 1; }

  # One create_clock per clock port, read by nextpnr's --sdc
  sdc="$out/$name.sdc"
  : > "$sdc"
  for clock in ${clocks//,/ }; do
    period=$(awk -v mhz="${clock#*:}" 'BEGIN { printf "%.3f", 1000 / mhz }')
    echo "create_clock -period $period [get_ports ${clock%%:*}]" >> "$sdc"
  done

  # Place and route alone. The static placer can fail to converge and then
  # runs without end, so a run is stopped after 30 minutes and counts as failed.
  status=0
  timeout 1800 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed "$seed" --json "$out/$name.json" --sdc "$sdc" --report "$out/$name.report.json" -l "$log" > /dev/null 2>&1 || status=$?

  # nextpnr exits with 1 when a clock misses its target, and the log then
  # ends in the figures after routing. Any other ending is a failed run, and
  # so is a clock that is constrained but not reported, or the reverse.
  results=$(awk '/Routing complete/ { routed = 1; n = 0 }
                 routed && /Max frequency for clock/ { sub(/^[A-Za-z]*: */, ""); line[++n] = $0 }
                 END { for (i = 1; i <= n; i++) print line[i] }' "$log" 2> /dev/null || true)
  if [ $status -eq 124 ]; then
    echo "ooc_link.sh: $name: nextpnr stopped after 30 minutes, see $log" >&2
    exit 1
  fi
  if [ -z "$results" ]; then
    echo "ooc_link.sh: $name: no Max frequency line after routing (nextpnr exit $status), see $log" >&2
    exit 1
  fi
  if [ $status -ne 0 ] && ! grep -q 'FAIL at' <<< "$results"; then
    echo "ooc_link.sh: $name: nextpnr failed with exit $status, see $log" >&2
    exit 1
  fi
  reported=$(sed -n "s/^Max frequency for clock *'\([^']*\)'.*/\1/p" <<< "$results" | sort | tr '\n' ' ')
  expected=$(tr ',' '\n' <<< "$clocks" | cut -d: -f1 | sort | tr '\n' ' ')
  if [ "$reported" != "$expected" ]; then
    echo "ooc_link.sh: $name: clocks reported ($reported) differ from clocks constrained ($expected)" >&2
    exit 1
  fi
  grep -q 'FAIL at' <<< "$results" && missed=$((missed + 1))
  while read -r result; do
    echo "$name seed $seed: $result"
  done <<< "$results"
done

if [ $missed -ne 0 ]; then
  echo "ooc_link.sh: $missed unit(s) below target" >&2
  exit 2
fi
