#!/usr/bin/env bash
# ============================================================================
# ooc.sh : out-of-context timing of the core and member units
# ============================================================================
set -euo pipefail

out=${1:-build/ooc}
[ $# -gt 0 ] && shift
seed=${SEED:-1}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# name, top module, sources, target MHz (a third above the unit's clock, or
# clock=MHz for each clock of a unit with two)
units=(
  "placer      write_scheduler        rtl/core/write_scheduler.sv                                  125"
  "accumulator pq_accumulator         rtl/core/pq_ram.sv,rtl/core/pq_accumulator.sv                125"
  "commit      commit_engine          rtl/core/commit_ram.sv,rtl/core/commit_block_index.sv,rtl/core/commit_free_queue.sv,rtl/core/commit_rebuild.sv,rtl/core/stripe_allocator.sv,rtl/core/commit_engine.sv 125"
  "rebuild     commit_rebuild         rtl/core/commit_ram.sv,rtl/core/commit_rebuild.sv            125"
  "read_path   read_path              rtl/core/read_path.sv                                        125"
  "solver      erasure_solver         rtl/core/erasure_solver.sv                                   125"
  "read_bus    read_bus_tree          rtl/core/read_bus_tree.sv                                    125"
  "write_bus   write_bus_tree         rtl/core/write_bus_tree.sv                                   125"
  "arbiter     member_command_arbiter rtl/core/member_command_arbiter.sv                           125"
  "dispatch    core_dispatch          rtl/core/core_dispatch.sv                                    125"
  "mover       relocation_mover       rtl/core/relocation_mover.sv                                 125"
  "summary     summary_writer         rtl/core/summary_writer.sv                                   125"
  "membership  membership             rtl/core/membership.sv                                       125"
  "registers   register_file          rtl/core/register_file.sv                                    125"
  "table       table_arbiter          rtl/sdram/sdram_cdc_fifo.sv,rtl/sdram/table_arbiter.sv        clk_core=125,clk_sdram=167"
  "core        core_top               rtl/core/pq_ram.sv,rtl/core/pq_accumulator.sv,rtl/core/commit_ram.sv,rtl/core/commit_block_index.sv,rtl/core/commit_free_queue.sv,rtl/core/commit_rebuild.sv,rtl/core/member_status_broadcast.sv,rtl/core/membership.sv,rtl/core/stripe_allocator.sv,rtl/core/commit_engine.sv,rtl/core/summary_writer.sv,rtl/core/write_bus_tree.sv,rtl/core/write_scheduler.sv,rtl/core/relocation_mover.sv,rtl/core/member_command_arbiter.sv,rtl/core/read_bus_tree.sv,rtl/core/erasure_solver.sv,rtl/core/read_path.sv,rtl/core/core_dispatch.sv,rtl/core/register_file.sv,rtl/core/core_top.sv 125"
  "member      member_fabric          rtl/member/member_sync.sv,rtl/member/member_reset_sync.sv,rtl/member/member_buffer.sv,rtl/member/member_bus.sv,rtl/member/member_fabric.sv 133"
)

# Every named unit must exist
for wanted in "$@"; do
  found=0
  for entry in "${units[@]}"; do
    read -r name _ <<< "$entry"
    [ "$name" = "$wanted" ] && found=1
  done
  [ $found -eq 1 ] || { echo "ooc.sh: unknown unit $wanted" >&2; exit 1; }
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
missed=0
for entry in "${units[@]}"; do
  read -r name top sources mhz <<< "$entry"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  files="rtl/common/raid_pkg.sv ${sources//,/ }"
  log="$out/$name.nextpnr.log"
  rm -f "$out/$name.json" "$log"

  # Synthesis, without FSM extraction as in the full flow
  yosys -q -l "$out/$name.yosys.log" -p "read_slang --top $top -D SYNTHESIS $files; hierarchy -top $top; synth_ecp5 -top $top -nowidelut -run begin:coarse; proc; flatten; opt; memory -nomap; opt_clean; synth_ecp5 -top $top -nowidelut -run map_ram: -json $out/$name.json" > /dev/null \
    || { echo "ooc.sh: $name: yosys failed, see $out/$name.yosys.log" >&2; exit 1; }

  # Per-clock targets go in as constraints before packing
  clocks=()
  targets=$mhz
  if [[ "$mhz" == *=* ]]; then
    rm -f "$out/$name.clocks.py"
    for pair in ${mhz//,/ }; do
      echo "ctx.addClock(\"${pair%%=*}\", ${pair#*=})" >> "$out/$name.clocks.py"
    done
    clocks=(--pre-pack "$out/$name.clocks.py")
    mhz=${mhz##*=}
  fi

  # Place and route alone, every clock at its target
  status=0
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --seed "$seed" --json "$out/$name.json" --freq "$mhz" "${clocks[@]}" \
    --report "$out/$name.report.json" -l "$log" > /dev/null 2>&1 || status=$?

  # nextpnr exits with 1 when a clock misses its target, and the log then
  # ends in the figures after routing. Any other ending is a failed run.
  results=$(awk '/Routing complete/ { routed = 1; n = 0 }
                 routed && /Max frequency for clock/ { sub(/^[A-Za-z]*: */, ""); line[++n] = $0 }
                 END { for (i = 1; i <= n; i++) print line[i] }' "$log" 2> /dev/null || true)
  if [ -z "$results" ]; then
    echo "ooc.sh: $name: no Max frequency line after routing (nextpnr exit $status), see $log" >&2
    exit 1
  fi
  if [ $status -ne 0 ] && ! grep -q 'FAIL at' <<< "$results"; then
    echo "ooc.sh: $name: nextpnr failed with exit $status, see $log" >&2
    exit 1
  fi
  # nextpnr only warns about a constraint on a clock it does not find
  if [ ${#clocks[@]} -ne 0 ]; then
    for pair in ${targets//,/ }; do
      if ! grep -Eq "clock +'${pair%%=*}':" <<< "$results"; then
        echo "ooc.sh: $name: no result for clock ${pair%%=*}, see $log" >&2
        exit 1
      fi
    done
  fi
  grep -q 'FAIL at' <<< "$results" && missed=$((missed + 1))
  while read -r result; do
    echo "$name seed $seed: $result"
  done <<< "$results"
done

if [ $missed -ne 0 ]; then
  echo "ooc.sh: $missed unit(s) below target" >&2
  exit 2
fi
