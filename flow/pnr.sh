#!/usr/bin/env bash
# ============================================================================
# pnr.sh : place, route and pack the whole design
# ============================================================================
set -uo pipefail

out=${1:-build/pnr/seed1}
seed=${SEED:-1}
netlist=${NETLIST:-build/synth/bourges_top.json}
mkdir -p "$out"
status=0

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# Clock constraints come from the FREQUENCY lines of the LPF and are carried
# through the PLLs and clock dividers by nextpnr. The floorplan holds the
# block RAMs of each member's page buffers at its pins. router2 is used because router1 did not
# converge on this design. HEATMAP=1 keeps router2's congestion maps of
# every iteration (about 4 MB each).
start=$(date +%s)
heatmap=()
[ -n "${HEATMAP:-}" ] && heatmap=(--router2-heatmap "$out/heat")
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$netlist" \
  --lpf constraints/bourges.lpf --placer static --router router2 --seed "$seed" \
  --pre-place flow/floorplan.py --textcfg "$out/bourges_top.config" \
  --report "$out/report.json" --detailed-timing-report --placed-svg "$out/placed.svg" \
  "${heatmap[@]}" -l "$out/nextpnr.log" > "$out/console.log" 2>&1
route_status=$?
echo "seed $seed: nextpnr exit $route_status after $(( $(date +%s) - start )) s"

# The floorplan script prints to the console only, not to the log
grep '^Info: floorplan' "$out/console.log" || { echo "seed $seed: no floorplan lines"; status=1; }

# A timing miss ends nextpnr with exit 1 after a complete route, so the
# design is still packed. Any other failure leaves no configuration.
if [ ! -s "$out/bourges_top.config" ]; then
  echo "seed $seed: no routed configuration"
  exit 1
fi
[ "$route_status" -eq 0 ] || status=1

# ----------------------------------------------------------------------------
# Pack
# ----------------------------------------------------------------------------
ecppack --compress "$out/bourges_top.config" "$out/bourges_top.bit" || status=1

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
python3 tools/timing_summary.py "$out/report.json" "$out/nextpnr.log" > "$out/summary.txt" || status=1
cat "$out/summary.txt"

# nextpnr takes a global clock's arrival as equal at every sink, so the hold
# bound is held against a skew allowance, an assumed figure
python3 tools/hold_report.py "$out/nextpnr.log" "$out/report.json" --netlist "$netlist" \
  --skew 0.3 > "$out/hold.txt" || status=1
cat "$out/hold.txt"
python3 tools/placement_png.py "$out/placed.svg" "$out/placed.png" || status=1
exit $status
