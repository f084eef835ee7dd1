# Bridge final timing

# Annotate the extraction at each corner by name
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The routed database's enables are reported, not held
set ::enable_stage "routed"
set ::enable_report_only 1
source flow/scripts/bridge_report.tcl
