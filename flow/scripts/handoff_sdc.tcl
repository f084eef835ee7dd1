# Hand-off constraints of one mode

# Load the routed level at the slow corner
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_PARASITICS)

# Read the mode's constraints against the built tree
# The port budgets then count from the mean clock arrival at the registers, as
# in sign-off, and write_sdc gives each its reference pin.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_SDC)
utl::info FLW 977 "Wrote $::env(HANDOFF_SDC) from $::env(HANDOFF_MODE_SDC)"
