# Bridge incremental repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(ECO_SOURCE)

# Load the routed top with sign-off's extraction at each corner
# The repair then sees every wire that it leaves alone as sign-off does.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb

# Read the extraction ahead of the constraints
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. Picked before the wires are
# read, it can be another register than sign-off's, and a port path's slack
# then differs from sign-off's by tens of ps.
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef

# Estimate again each net that the repair changes
# With no source, a net that the repair splits keeps its whole extraction and
# a new net has no wire, so the repair can read a hold path tens of ps above
# sign-off.
est::set_parasitics_src placement

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(BRIDGE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set status_of {}
set master_of {}
foreach inst [$block getInsts] {
  dict set status_of [$inst getName] [$inst getPlacementStatus]
  dict set master_of [$inst getName] [[$inst getMaster] getName]
}

# Hold the clock network
# Every clock net keeps its wires, so the repair may not buffer one.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    lappend clock_nets $net
    set_dont_touch [get_nets -quiet [$net getName]]
  }
}
utl::info FLW 931 "Holding [llength $clock_nets] clock nets"

# Tell whether a cell keeps its layout
# A threshold swap changes only the implant, so the cell's pins and wires stay.
proc bridge_same_layout {inst master_of} {
  set name [$inst getName]
  if {![dict exists $master_of $name]} {
    return 0
  }
  set pattern {_ASAP7_75t_(R|L|SL)$}
  set before [regsub $pattern [dict get $master_of $name] {}]
  set after [regsub $pattern [[$inst getMaster] getName] {}]
  return [expr {$before eq $after}]
}

# Repair slew, setup and hold
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(BRIDGE_ECO2_SLEW_MARGIN) -cap_margin $::env(BRIDGE_ECO2_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(BRIDGE_ECO2_SETUP_MARGIN) -verbose
# Keep more hold on ring_clk's paths in the hold repair
# Flat timing counts a port's budget from another register than sign-off on
# the stripe's views, and derates the stripe's own clock and data paths, so
# a ring_clk scan input into a stripe reads hold up to about 23 ps lower flat
# than on the views (Floorplan chapter, Timing budgets). ring_clk runs at
# 10 ns, so its paths take the extra hold margin at no cost in setup. The
# constraints' 8 ps is restored after.
set_clock_uncertainty -hold [expr {8 + $::env(BRIDGE_RING_HOLD_EXTRA)}] [get_clocks ring_clk]
repair_timing -hold -hold_margin $::env(BRIDGE_ECO2_HOLD_MARGIN) -setup_margin 0 -verbose
set_clock_uncertainty -hold 8 [get_clocks ring_clk]
report_worst_slack -max
report_worst_slack -min
report_tns
report_parasitic_annotation

# Put back the size of any cell on a clock net
# Its clock pin would move, and the clock net's wires with it.
set restored 0
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![bridge_same_layout $inst $master_of]} {
      replace_cell [$inst getName] [dict get $master_of [$inst getName]]
      incr restored
    }
  }
}
utl::info FLW 930 "Put back the size of $restored cells on clock nets"
report_worst_slack -max
report_worst_slack -min

# Find the changed cells and every net on their pins
set touched {}
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[bridge_same_layout $inst $master_of]} {
    if {[dict get $master_of $name] ne [[$inst getMaster] getName]} {
      incr swapped
    }
    continue
  }
  if {[dict exists $master_of $name]} {
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 932 "Repair added $added cells, resized $resized, swapped the threshold of $swapped and touched [dict size $touched] nets"
foreach net $clock_nets {
  if {[dict exists $touched [$net getName]]} {
    utl::error FLW 933 "Repair changed a cell on clock net [$net getName]"
  }
}

# Place the new and resized cells around the others
# Every unchanged cell is locked, so no kept wire loses its pins.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[bridge_same_layout $inst $master_of] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status_of $name]} {
    $inst setPlacementStatus [dict get $status_of $name]
  }
}
global_route -end_incremental -allow_congestion

# Remove the wires of every signal net
# Routing only the touched nets stops with DRT-1231 (a pin without access
# point) on an untouched net that a later pass of the router tears up, and a
# second route in the same session with DRT-0300. A detailed route of every
# signal net from the kept guides starts from clean access points.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
utl::info FLW 942 "Routing $rerouted signal nets again"

source [file join [file dirname [info script]] bridge_wire_sum.tcl]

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

# Hold the clock nets' wires, or only note them
# As special nets the router takes them as fixed obstacles, and their guides
# go, since it finds no pin of a special net to join them to (DRT-0218).
# Such a route can end with no violation and then crash (double free) before
# it returns, so by default the clock nets stay ordinary nets and the router
# may move them.
set held {}
set noted {}
foreach net $clock_nets {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  if {$::env(BRIDGE_ECO2_HOLD_CLOCKS)} {
    lappend held [$net getName] [bridge_wire_sum $net]
    bridge_hold_wire $net
    $net clearGuides
  } else {
    lappend noted $net [bridge_wire_sum $net]
  }
}
utl::info FLW 936 "Holding the wires of [expr {[llength $held] / 2}] clock nets"

# Route the signal nets
set_thread_count $::env(NUM_CORES)
set report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
file delete -force $report
detailed_route -output_drc $report -verbose 1

# Count the clock nets that the router changed
set changed 0
foreach {net sum} $noted {
  if {[bridge_wire_sum $net] ne $sum} {
    incr changed
  }
}
utl::info FLW 945 "The router changed $changed of [expr {[llength $noted] / 2}] clock nets that it was free to move"

# Write the routed database and the held wires' sums
# The clock nets get their own wires back in a session of their own, since
# the session that routed can crash while freeing them (double free).
write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
set stream [open $::env(RESULTS_DIR)/6_0_eco_held.txt w]
puts $stream $held
close $stream

# Stop on any router violation
set violations 0
if {[file exists $report]} {
  set stream [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
if {$violations} {
  utl::error FLW 923 "$violations router violations remain after the repair"
}
utl::info FLW 924 "Wrote $::env(RESULTS_DIR)/6_0_eco_routed.odb"
