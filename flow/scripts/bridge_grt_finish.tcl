# Bridge after global route and its repairs

# Take scan outputs from their chain's last flip-flop again
# The global route's repairs come before this hook, so nothing rebuilds the
# buffer trees that they leave; the changed nets are routed again and the
# guides written anew for the detailed route.
global_route -start_incremental
source flow/scripts/bridge_scan_taps.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_scan_taps.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

# Report timing by corner and check the clock gates' enables
source flow/scripts/bridge_report.tcl
