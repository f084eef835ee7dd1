# Pick loop slack of a placed stripe
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(PICK_DB)
read_sdc constraints/stripe/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report the worst path from the write queue to a bank
set banks [get_cells * -filter "ref_name == fakeram_256x64"]
if {[llength $banks] != 12} {
  error "found [llength $banks] banks, expected 12"
}
set pins [get_pins -of_objects $banks -filter "direction == input"]
set queue [all_registers -cells]
report_checks -path_delay max -from [get_cells $queue -filter "full_name =~ u_write_queue.*"] -to $pins \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_worst_slack -max -digits 1
