# Bridge timing by corner

# Report setup and hold at each corner
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_clock_skew -hold

if {![info exists ::enable_stage]} {
  set ::enable_stage "global route"
}
source flow/scripts/bridge_enable_check.tcl
