# Threshold swap trial on the routed top
# Run 23's trial (run record 016). From the root of the clone that holds the
# routed top and its sign-off folder:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/bridge/route.mk \
#     WORK_HOME=<scratch> NUM_CORES=3 RUN_SCRIPT=runs/016_threshold_trial.tcl \
#     RUN_LOG_NAME_STEM=trial run
# It writes no database.

# Load the routed top with sign-off's extraction
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db build/bridge/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow build/signoff/bridge/parasitics/SS.spef
read_spef -corner fast build/signoff/bridge/parasitics/FF.spef

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(BRIDGE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min
report_tns

# Hold the clock network
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    set_dont_touch [get_nets -quiet [$net getName]]
  }
}

# Swap thresholds only
# A swap keeps the cell's layout, so no wire changes. The resizer's swap
# needs the incremental global router open, or it crashes in addDirtyNet.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence "vt_swap" -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
