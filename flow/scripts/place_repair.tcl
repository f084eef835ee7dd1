# Setup repair after placement

# Repair setup with ideal clocks
# Hold is left to the clock tree step.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
