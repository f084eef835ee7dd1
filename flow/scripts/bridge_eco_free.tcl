# Bridge repair: held nets in the router's way

read_db $::env(RESULTS_DIR)/6_0_eco_patched.odb
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

proc bridge_read_lines {file} {
  set lines {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    lappend lines $line
  }
  close $stream
  return $lines
}

# Take the wires of the held nets that the router named
# Clock nets are freed only in a round where the router names no signal net,
# since their wires set the arrivals that the repair timed.
set named {}
set clocks {}
foreach name [bridge_read_lines $results/6_0_eco_blocking.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 1121 "Named net $name has no wires to free"
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend clocks $net
  } else {
    lappend named $net
  }
}
if {![llength $named]} {
  set named $clocks
}
if {![llength $named]} {
  utl::error FLW 1123 "The router named no held net to free"
}
set freed {}
foreach net $named {
  if {[$net getSigType] eq "CLOCK"} {
    utl::warn FLW 1122 "Freeing clock net [$net getName], since the router named no signal net"
  }
  odb::dbWire_destroy [$net getWire]
  dict set freed [$net getName] 1
}

# Move the freed nets from the held list to the changed one
set stream [open $results/6_0_eco_held.txt]
set held [read $stream]
close $stream
set kept {}
foreach {name sum} $held {
  if {![dict exists $freed $name]} {
    lappend kept $name $sum
  }
}
set changed [bridge_read_lines $results/6_0_eco_changed.txt]
lappend changed {*}[dict keys $freed]

write_db $results/6_0_eco_patched.odb
write_def $results/6_0_eco_patched.def
set stream [open $results/6_0_eco_changed.txt w]
foreach name [lsort -unique $changed] {
  puts $stream $name
}
close $stream
set stream [open $results/6_0_eco_held.txt w]
puts $stream $kept
close $stream
utl::info FLW 1124 "Freed [dict size $freed] held nets, [expr {[llength $kept] / 2}] stay held"
