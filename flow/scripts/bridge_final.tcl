# Bridge final timing

# Annotate the extraction at each corner by name
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source flow/scripts/bridge_report.tcl
