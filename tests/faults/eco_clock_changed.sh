#!/usr/bin/env bash
# Clock wire changed under the routed repair
set -euo pipefail
cd "$(dirname "$0")/../.."

variant=fault_release
results=build/bridge/results/asap7/bridge/$variant
mkdir -p "$results"

# Hold every clock net of the final top, then take the wires of one away
echo "eco_clock_changed: holding the clock nets of build/bridge/final.odb"
cat > "$results/hold.tcl" <<TCL
read_db build/bridge/final.odb
source flow/scripts/bridge_wire_sum.tcl
set stream [open flow/scripts/bridge_eco_incremental.tcl]
regexp {(proc bridge_hold_wire .*?\n\})} [read \$stream] -> body
close \$stream
eval \$body
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[\$net getSigType] eq "CLOCK" && [\$net getWire] ne "NULL"} {
    lappend held [\$net getName] [bridge_wire_sum \$net]
    bridge_hold_wire \$net
  }
}
set net [[ord::get_db_block] findNet [lindex \$held 0]]
odb::dbWire_destroy [\$net getWire]
write_db $results/6_0_eco_routed.odb
set stream [open $results/6_0_eco_held.txt w]
puts \$stream \$held
close \$stream
TCL
openroad -no_splash -exit "$results/hold.tcl"
cp build/bridge/final.sdc "$results/6_final.sdc"

# The release must refuse the changed wire
echo "eco_clock_changed: giving the clock nets their wires back"
if make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" \
    DESIGN_CONFIG=flow/bridge/route.mk WORK_HOME=build/bridge FLOW_VARIANT=$variant \
    ECO_SOURCE="$results" RUN_SCRIPT=flow/scripts/bridge_eco_release.tcl \
    RUN_LOG_NAME_STEM=6_0_release run; then
  echo "eco_clock_changed: PASS (the changed wire was not seen)"
  exit 0
fi
echo "eco_clock_changed: FAIL, as expected"
exit 1
