# Bridge repair: clock wires back

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] bridge_wire_sum.tcl]

# Give each held clock net its own wires back
set stream [open $::env(RESULTS_DIR)/6_0_eco_held.txt]
set held [read $stream]
close $stream
foreach {name sum} $held {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    utl::error FLW 943 "Held clock net $name is missing or not special"
  }
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  if {[bridge_wire_sum $net] ne $sum} {
    utl::error FLW 938 "The router changed the wires of $name"
  }
}
utl::info FLW 939 "[expr {[llength $held] / 2}] clock nets kept their wires"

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
