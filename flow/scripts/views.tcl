# Stripe views for the top

# Load one corner alone
# With several corners loaded, every view would take the slow clock-to-output
# and hide hold at the top.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_SOURCE)

# Take parasitics from the extraction once routed, else from placement
# A routed stripe has its tree, so the port budgets count from the registers'
# mean clock arrival, as in sign-off.
set parasitics [file rootname $::env(VIEW_SOURCE)].spef
set routed [file exists $parasitics]
set ::clock_tree_built $routed
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  read_spef $parasitics
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# Keep the clock's source latency out of the model
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name stripe_$corner $::env(VIEW_DIR)/stripe_$corner.lib
utl::info FLW 951 "Wrote $::env(VIEW_DIR)/stripe_$corner.lib"

# Write the layout view once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/stripe.lef
  utl::info FLW 952 "Wrote $::env(VIEW_DIR)/stripe.lef"
}
