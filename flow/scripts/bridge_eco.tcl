# Bridge repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(ECO_SOURCE)

# Load the routed top with its extraction at each corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb

# Read the extraction ahead of the constraints
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. Picked before the wires are
# read, it can be another register than sign-off's, and a port path's slack
# then differs from sign-off's by tens of ps.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $source_dir/6_final.spef
}

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(BRIDGE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Report the routed timing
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

# Free the filler sites and open the global route for changes
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# Repair slew, capacitance and fanout
repair_design -slew_margin $::env(BRIDGE_ECO_SLEW_MARGIN) -cap_margin $::env(BRIDGE_ECO_SLEW_MARGIN)

# Repair setup, then hold at both corners
# The hold repair may not trade away the setup slack just won.
repair_timing -setup -setup_margin $::env(BRIDGE_ECO_SETUP_MARGIN) -verbose
# Keep more hold on ring_clk's paths in the hold repair
# Flat timing counts a port's budget from another register than sign-off on
# the stripe's views, and derates the stripe's own clock and data paths, so
# a ring_clk scan input into a stripe reads hold up to about 23 ps lower flat
# than on the views (Floorplan chapter, Timing budgets). ring_clk runs at
# 10 ns, so its paths take the extra hold margin at no cost in setup. The
# constraints' 8 ps is restored after.
set_clock_uncertainty -hold [expr {8 + $::env(BRIDGE_RING_HOLD_EXTRA)}] [get_clocks ring_clk]
repair_timing -hold -hold_margin $::env(BRIDGE_ECO_HOLD_MARGIN) -setup_margin 0 -verbose
set_clock_uncertainty -hold 8 [get_clocks ring_clk]
report_worst_slack -max
report_worst_slack -min
report_tns
report_parasitic_annotation

# Find the new cells and every net whose pins changed
set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $master_of $name] && [dict get $master_of $name] eq [[$inst getMaster] getName]} {
    continue
  }
  if {![dict exists $master_of $name]} {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 921 "Repair added $added cells and touched [dict size $touched] nets"

# Place the new and resized cells around the others
# Every cell that keeps its master is locked, so no untouched wire loses its pins.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $master_of $name] && [dict get $master_of $name] eq [[$inst getMaster] getName]
      && ![$inst isFixed]} {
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

# Route every signal net again along its guides
# Rerouting only the touched nets stops with DRT-1231 (a pin without access
# point) on nets that no new cell is near. A detailed route of the whole top
# from the kept guides starts from clean access points.
# Leave what congestion remains to the detailed router: a fresh session's
# incremental route counts every routed net against the guides, and stops
# with GRT-0116 even on a repair of a few dozen cells.
global_route -end_incremental -allow_congestion
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 925 "Rerouting $rerouted nets"
set_thread_count $::env(NUM_CORES)
file delete -force $::env(REPORTS_DIR)/6_0_eco_drc.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 922 "Nets are left unrouted after the repair"
}

# Stop on any router violation
set violations 0
if {[file exists $::env(REPORTS_DIR)/6_0_eco_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
if {$violations} {
  utl::error FLW 923 "$violations router violations remain after the repair"
}

# Fill the rows again and write the database for the final report
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 924 "Wrote $::env(RESULTS_DIR)/6_1_fill.odb"
