#!/usr/bin/env bash
# Threshold swap that costs hold, to be undone by the next round
set -euo pipefail
cd "$(dirname "$0")/../.."

variant=fault_swap_hold
results=build/bridge/results/asap7/bridge/$variant
rm -rf "$results"
mkdir -p "$results"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
swap_db=${SWAP_DB:-build/bridge/results/asap7/bridge/eco2/6_final.odb}
spef_dir=${SWAP_SPEF_DIR:-build/bridge/eco2_parasitics/parasitics}

# Stand in for the swaps with one that speeds up the hold buffer of least hold slack
cat > "$results/swap.tcl" <<'TCL'
proc repair_timing {args} {
  set worst ""
  foreach cell [get_cells -filter "ref_name =~ HB*_ASAP7_75t_R"] {
    set slack [get_property [get_pins [get_full_name $cell]/Y] slack_min]
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list $cell $slack]
    }
  }
  set cell [lindex $worst 0]
  set faster [regsub {_R$} [get_property $cell ref_name] {_L}]
  utl::info FLW 977 "Swapping [get_full_name $cell] to $faster"
  replace_cell $cell $faster
}
source flow/scripts/bridge_eco_swap.tcl
TCL

# Run two rounds, the first with the bad swap
for round in 1 2; do
  database=$results/6_1_fill.odb
  script=flow/scripts/bridge_eco_swap.tcl
  if [ $round -eq 1 ]; then
    database=$swap_db
    script=$results/swap.tcl
  fi
  echo "eco_swap_hold: round $round on $database"
  make --no-print-directory -f "$flow_home/Makefile" FLOW_HOME="$flow_home" \
    DESIGN_CONFIG=flow/bridge/route.mk WORK_HOME=build/bridge FLOW_VARIANT=$variant NUM_CORES=2 \
    BRIDGE_SWAP_DB="$database" BRIDGE_SWAP_ROUND=$round BRIDGE_SWAP_ROUNDS=1 \
    ECO_SPEF_DIR="$spef_dir" RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=6_0_swap_$round run \
    > "$results/round_$round.log" 2>&1 || { tail -5 "$results/round_$round.log"; echo "eco_swap_hold: round $round failed"; exit 1; }
done

# The second round must have returned the swapped buffer
if grep -q "FLW-1142" "$results/round_2.log"; then
  grep "FLW-1142\|FLW-0970" "$results/round_2.log"
  echo "eco_swap_hold: the swap was undone, as expected"
  exit 0
fi
grep "FLW-0970" "$results/round_2.log" || true
echo "eco_swap_hold: the swap was not undone"
exit 1
