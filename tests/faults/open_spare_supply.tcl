# Deliberate bad input for place_checks.tcl
# Takes VDD off one dont_touch spare gate of the placed stripe, which
# global_connect then skips, and runs the placement checks on it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db build/stripe/placed.odb

set spare [[ord::get_db_block] findInst spare_gate_0]
if {$spare eq "NULL" || ![$spare isDoNotTouch]} {
  utl::error FLW 991 "No dont_touch spare_gate_0 in build/stripe/placed.odb"
}
$spare setDoNotTouch 0
[$spare findITerm VDD] disconnect
$spare setDoNotTouch 1
puts "open_spare_supply: VDD of spare_gate_0 taken off its net"

# The checks must stop with FLW-0986
source flow/scripts/place_checks.tcl
puts "open_spare_supply: the checks passed a floating supply pin"
