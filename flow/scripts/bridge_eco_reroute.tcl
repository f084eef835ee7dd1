# Bridge repair: changed nets around held wires

source [file join [file dirname [info script]] bridge_wire_sum.tcl]
source [file join [file dirname [info script]] bridge_eco_routes.tcl]

# Read the patched top from its DEF
# Routed in a session that had read the database, held nets crashed the
# router (double free) on its return.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_eco_patched.def
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

set changed {}
set stream [open $::env(RESULTS_DIR)/6_0_eco_changed.txt]
while {[gets $stream name] >= 0} {
  dict set changed $name 1
}
close $stream

# Turn a net's wire into special wires of the same shapes
# The detailed router moves neighbouring wires, clock trunks too, however they
# are marked. A special net's shapes are fixed obstacles to it.
proc bridge_hold_wire {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $net setSpecial
}

# Hold every routed net that the repair left alone
set held 0
set clocks 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $changed $name]} {
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 1111 "Changed net $name still has wires"
    }
    continue
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  bridge_hold_wire $net
  incr held
  if {[$net getSigType] eq "CLOCK"} {
    incr clocks
  }
}

# Add the held nets' patches, which the path walk misses
set tech [[ord::get_db] getTech]
set patches 0
set special "NULL"
set stream [open $::env(RESULTS_DIR)/6_0_eco_patches.txt]
while {[gets $stream line] >= 0} {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "net"} {
    set name [string range $line 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      utl::error FLW 1118 "Patched net $name is not held"
    }
    set special [lindex [$net getSWires] 0]
    continue
  }
  lassign $fields step layer x1 y1 x2 y2
  if {$step ne "rect" || $special eq "NULL"} {
    utl::error FLW 1119 "Unknown patch line: $line"
  }
  odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
  incr patches
}
close $stream
utl::info FLW 1112 "Holding $held nets as special wires with $patches patches, $clocks of them clock nets"

# Read the repair's guides, and drop those of the held nets
# The router finds no pin of a special net to join its guides to (DRT-0218).
read_guides $::env(RESULTS_DIR)/6_0_eco_patched.guide
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    $net clearGuides
  }
}

# Route the changed nets
# The flow sets the last pass of each round (see the bridge-eco2 target).
set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
file delete -force $report $results/6_0_eco_blocking.txt $results/6_0_eco_routed.def \
  $results/6_0_eco_routed.txt $results/6_0_eco_failed.def
set start [clock seconds]
detailed_route -output_drc $report -verbose 1 -droute_end_iter $::env(BRIDGE_ECO2_ROUTE_END_ITERATION)
utl::info FLW 1113 "Detailed route of [dict size $changed] nets took [expr {[clock seconds] - $start}] s"

# Name the held nets in any violation
if {![file exists $report]} {
  utl::error FLW 1117 "The router wrote no violation report"
}
set stream [open $report]
set text [read $stream]
close $stream
set violations [regexp -all -line {^\s*violation type:} $text]
set blocking {}
foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![string match net:* $source]} {
      continue
    }
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set blocking [$net getName] [$net getSigType]
    }
  }
}

# Stop on any violation or unrouted net, keeping the route to look at
set routed [design_is_routed]
if {$violations || !$routed} {
  write_def $results/6_0_eco_failed.def
  set stream [open $results/6_0_eco_blocking.txt w]
  dict for {name type} $blocking {
    puts $stream $name
    utl::info FLW 1116 "Held $type net $name is in a violation"
  }
  close $stream
  if {!$routed} {
    utl::error FLW 1114 "Changed nets are left unrouted"
  }
  utl::error FLW 923 "$violations router violations remain after the repair, [dict size $blocking] held nets in them"
}

# Write the changed nets' routes and their sums
write_def $results/6_0_eco_routed.def
set sums {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    lappend sums $name [bridge_route_sum $net]
  }
}
set stream [open $results/6_0_eco_routed.txt w]
puts $stream $sums
close $stream
utl::info FLW 1115 "Routed [expr {[llength $sums] / 2}] nets with no violation"
