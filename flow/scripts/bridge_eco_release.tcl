# Bridge repair: routed nets back into the patched top

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_patched.odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] bridge_wire_sum.tcl]
source [file join [file dirname [info script]] bridge_eco_routes.tcl]

# Build the changed nets' wires from the scratch session's routes
set routed [bridge_read_routes $block $::env(RESULTS_DIR)/6_0_eco_routes.txt]
utl::info FLW 1102 "Read the routes of $routed changed nets"

# Compare them with the wires that the router wrote
set stream [open $::env(RESULTS_DIR)/6_0_eco_routed.txt]
set sums [read $stream]
close $stream
if {[llength $sums] / 2 != $routed} {
  utl::error FLW 1103 "The router wrote [expr {[llength $sums] / 2}] nets, and $routed were read back"
}
foreach {name sum} $sums {
  set net [$block findNet $name]
  if {$net eq "NULL" || [bridge_route_sum $net] ne $sum} {
    utl::error FLW 1104 "Net $name differs from the router's wire"
  }
}

# Check every held net against the first repair's wires
set stream [open $::env(RESULTS_DIR)/6_0_eco_held.txt]
set held [read $stream]
close $stream
set clocks 0
foreach {name sum} $held {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    utl::error FLW 943 "Held net $name is missing or special"
  }
  if {[bridge_wire_sum $net] ne $sum} {
    utl::error FLW 938 "The wires of held net $name changed"
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr clocks
  }
}
utl::info FLW 939 "[expr {[llength $held] / 2}] held nets kept their wires, $clocks of them clock nets"

if {![design_is_routed]} {
  utl::error FLW 922 "Nets are left unrouted after the repair"
}

# Fill the rows again and write the database for the final report
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 944 "Wrote $::env(RESULTS_DIR)/6_1_fill.odb"
