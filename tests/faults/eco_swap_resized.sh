#!/usr/bin/env bash
# Cell resized under the threshold swaps
set -euo pipefail
cd "$(dirname "$0")/../.."

variant=fault_swap
results=build/bridge/results/asap7/bridge/$variant
mkdir -p "$results"

# Stand in for the swaps with a repair that resizes one buffer
echo "eco_swap_resized: swapping on build/bridge/results/asap7/bridge/eco2 with one buffer resized"
cat > "$results/resize.tcl" <<'TCL'
proc repair_timing {args} {
  set inst [lindex [get_cells -filter "ref_name == BUFx2_ASAP7_75t_R"] 0]
  utl::info FLW 977 "Resizing [get_full_name $inst] to BUFx4_ASAP7_75t_R"
  replace_cell $inst BUFx4_ASAP7_75t_R
}
source flow/scripts/bridge_eco_swap.tcl
TCL

# The stage must refuse the resized cell
if make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" \
    DESIGN_CONFIG=flow/bridge/route.mk WORK_HOME=build/bridge FLOW_VARIANT=$variant NUM_CORES=2 \
    BRIDGE_SWAP_DB=build/bridge/results/asap7/bridge/eco2/6_final.odb BRIDGE_SWAP_ROUND=1 BRIDGE_SWAP_ROUNDS=1 \
    ECO_SPEF_DIR=build/bridge/eco2_parasitics/parasitics \
    RUN_SCRIPT="$results/resize.tcl" RUN_LOG_NAME_STEM=6_0_eco run; then
  echo "eco_swap_resized: PASS (the resized cell was not seen)"
  exit 0
fi
echo "eco_swap_resized: FAIL, as expected"
exit 1
