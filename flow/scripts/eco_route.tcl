# Detailed route of a routed repair, in a session of its own
#
# The repair's session places the change, closes the incremental global route
# and removes the wires of every net whose pins changed or moved, then writes
# ECO_ROUTE_IN. This session routes those nets around the kept wires.
#
# The detailed router can stop with DRT-1231 (a pin without access point) on
# a net that the repair did not touch. The pins so named are listed in
# ECO_ROUTE_PINS by the driver (the eco_route function of flow.mk), and their
# nets lose their wires too before the next session routes again, as the sign-off
# tool's notes on routed repairs describe; a second route in one session had
# stopped with DRT-0300. With ECO_ROUTE_FULL = 1 every signal net is routed
# again along its kept guides, as the repairs did before (the fallback).
#
# Inputs: ECO_ROUTE_IN, ECO_ROUTE_OUT, ECO_ROUTE_PINS, ECO_ROUTE_FULL,
# ECO_ROUTE_KEEP_CLOCKS (1: the fallback leaves the clock nets' wires),
# ECO_ROUTE_FILL (1: fill the rows and connect the supplies before writing).

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]

# Sum a net's wire by its entry and shape counts, so that most changes show
# (a count only: the router's own report is the check)
proc eco_wire_sum {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "none"
  }
  return [list [$wire length] [$wire count]]
}

# Remove the wires of the nets on the listed pins
set freed 0
if {[file exists $::env(ECO_ROUTE_PINS)]} {
  set stream [open $::env(ECO_ROUTE_PINS)]
  set pins [split [string trim [read $stream]] "\n"]
  close $stream
  foreach pin $pins {
    set pin [string trim $pin]
    if {$pin eq ""} {
      continue
    }
    set cut [string last / $pin]
    set inst_name [string range $pin 0 [expr {$cut - 1}]]
    set term_name [string range $pin [expr {$cut + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 1201 "No instance for pin $pin"
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL"} {
      utl::error FLW 1202 "No pin $term_name on [$inst getName]"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
}
utl::info FLW 1203 "Freed the wires of $freed more nets on pins without access points"

# The fallback: every signal net again
if {$::env(ECO_ROUTE_FULL)} {
  set freed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$::env(ECO_ROUTE_KEEP_CLOCKS) && [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  utl::info FLW 1204 "Routing all $freed signal nets again"
}

# Note the wires that stay, to count those that the router changes
set kept {}
set to_route 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr to_route
    }
    continue
  }
  lappend kept $net [eco_wire_sum $net]
}
utl::info FLW 1205 "Routing $to_route nets around [expr {[llength $kept] / 2}] kept wires"

set_thread_count $::env(NUM_CORES)
set report $::env(REPORTS_DIR)/[file rootname [file tail $::env(ECO_ROUTE_OUT)]]_drc.rpt
file delete -force $report
detailed_route -output_drc $report -verbose 1

set changed 0
set clocks_changed 0
foreach {net sum} $kept {
  if {[eco_wire_sum $net] ne $sum} {
    incr changed
    if {[$net getSigType] eq "CLOCK"} {
      incr clocks_changed
    }
  }
}
utl::info FLW 1206 "The router changed $changed kept wires, $clocks_changed of them on clock nets"

# Stop on unrouted nets or any router violation
if {![design_is_routed]} {
  utl::error FLW 1207 "Nets are left unrouted after the repair"
}
set violations 0
if {[file exists $report]} {
  set stream [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
if {$violations} {
  utl::error FLW 1208 "$violations router violations remain after the repair"
}

if {$::env(ECO_ROUTE_FILL)} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
write_db $::env(ECO_ROUTE_OUT)
utl::info FLW 1209 "Wrote $::env(ECO_ROUTE_OUT)"
