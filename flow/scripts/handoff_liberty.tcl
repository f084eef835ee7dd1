# Hand-off timing view of one corner

# Load one corner alone
# With several corners loaded, the model would take the slow clock-to-output
# and hide hold.
set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

# Time the routed level with its extraction
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_PARASITICS)
set ::clock_tree_built 1
foreach constraints $::env(HANDOFF_VIEW_SDC) {
  read_sdc $constraints
}
set_propagated_clock [all_clocks]

# Keep the clock's source latency out of the model
set_clock_latency -source 0 [all_clocks]

set library_file $::env(HANDOFF_VIEWS)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $library_file
utl::info FLW 978 "Wrote $library_file"
