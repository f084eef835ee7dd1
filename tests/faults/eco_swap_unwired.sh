#!/usr/bin/env bash
# Wire lost under the threshold swaps
set -euo pipefail
cd "$(dirname "$0")/../.."

results=build/bridge/results/asap7/bridge/fault_unwired
mkdir -p "$results"

# Take the wires of one signal net away in a copy of the final top
echo "eco_swap_unwired: removing one signal net's wires in a copy of build/bridge/final.odb"
cat > "$results/unwire.tcl" <<TCL
read_db build/bridge/final.odb
foreach net [[ord::get_db_block] getNets] {
  if {![\$net isSpecial] && [\$net getSigType] eq "SIGNAL" && [\$net getWire] ne "NULL"} {
    puts "eco_swap_unwired: net [\$net getName]"
    odb::dbWire_destroy [\$net getWire]
    break
  }
}
write_db $results/6_final.odb
TCL
openroad -no_splash -exit "$results/unwire.tcl"

# The layout check must refuse the copy
if BRIDGE_WIRE_SOURCE=build/bridge/final.odb BRIDGE_WIRE_RESULT="$results/6_final.odb" \
    openroad -exit -no_splash -no_init flow/scripts/bridge_wire_check.tcl; then
  echo "eco_swap_unwired: PASS (the lost wire was not seen)"
  exit 0
fi
echo "eco_swap_unwired: FAIL, as expected"
exit 1
