# Stripe repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(ECO_SOURCE)

# Load the routed stripe with its extraction at each corner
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
source $::env(STRIPE_SDC)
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

# Repair slew and capacitance
# The scan links between branches of the tree are long, and the new routes
# can take one of them a few ps over the slew limit, hence the margin.
repair_design -slew_margin $::env(STRIPE_ECO_SLEW_MARGIN) -cap_margin $::env(STRIPE_ECO_SLEW_MARGIN)

# Repair setup by threshold swaps and sizing
# No buffer is added or removed, so every hold buffer stays in place; a path
# through hold buffers that drive long wires to bank pins is mended by sizing
# them up.
repair_timing -setup -setup_margin $::env(STRIPE_ECO_SETUP_MARGIN) -sequence "vt_swap,sizeup,swap" \
  -skip_buffer_removal -skip_gate_cloning -verbose
report_worst_slack -max
report_worst_slack -min

# Repair hold at both corners
# Setup keeps its own margin, so no repair may trade it away.
repair_timing -hold -hold_margin $::env(STRIPE_ECO_HOLD_MARGIN) -setup_margin 0 -verbose
report_worst_slack -max
report_worst_slack -min

# Count the new and changed cells and the nets that they touch
set touched {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $master_of $name] && [dict get $master_of $name] eq [[$inst getMaster] getName]} {
    continue
  }
  if {![dict exists $master_of $name]} {
    incr added
  } else {
    incr resized
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 971 "Repair added $added cells, changed $resized and touched [dict size $touched] nets"

# Place and route the repair, unless it changed nothing
if {[dict size $touched]} {
  # Place the new and resized cells around the routed ones
  # Every unchanged cell is locked, so only new and resized cells move and no
  # untouched wire loses its pins.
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
  # Rerouting only the touched nets stopped twice with DRT-1231 on the scan
  # enable pin of a flip-flop that no new cell was near, on a net that was not
  # touched. A detailed route of the whole block from the kept guides takes
  # about as long as the first one but starts from clean access points.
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
  utl::info FLW 975 "Rerouting $rerouted nets"
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 972 "Nets are left unrouted after the repair"
  }
}

# Fill the rows again and write the database for the final report
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 974 "Wrote $::env(RESULTS_DIR)/6_1_fill.odb"
