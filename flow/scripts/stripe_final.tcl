# Stripe final timing

# Annotate the extraction at each corner by name
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report setup at the slow corner and hold at both
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay min -corner slow -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -format end
report_clock_skew -setup
report_clock_skew -hold
