# Pick loop slack of the final stripe

set check_name report-pick
if {![info exists ::env(TIMING_LEVEL)] || $::env(TIMING_LEVEL) ne "stripe"} {
  puts "$check_name: the pick loop needs TIMING_LEVEL=stripe"
  puts "$check_name: FAIL"
  exit 1
}
source scripts/timing_load.tcl
set count [setting PICK_PATHS 10]
set failures 0
if {[llength $unannotated]} {
  puts "$check_name: $stem: [llength $unannotated] loaded drivers without parasitics: FAIL"
  incr failures
}

# Find the banks' data, address and enable pins
set banks [get_cells * -filter "ref_name == fakeram_256x64"]
if {[llength $banks] != 12} {
  stop "found [llength $banks] banks, not 12"
}
set bank_pins {}
foreach pin [get_pins -of_objects $banks -filter "direction == input"] {
  if {[get_name $pin] ne "clk"} {
    lappend bank_pins $pin
  }
}

# Find the sequencer's bank state
# The read enables are the write queue's busy mask, and the read band sets
# which entries are eligible.
set bank_state {}
foreach cell [all_registers -cells] {
  if {[regexp {^read_(enable\[\d+\]|band\[\d\])\$} [get_full_name $cell]]} {
    lappend bank_state $cell
  }
}
if {[llength $bank_state] != 14} {
  stop "found [llength $bank_state] read enable and band registers, not 14"
}

# Collect the write queue's registers, its credit and its refusal flags
# The pick's paths into the bank pins are reported apart.
set queue {}
foreach cell [all_registers -cells] {
  if {[regexp {^(u_write_queue\.|wr_credit\$|refused\$|band_hold\$)} [get_full_name $cell]]} {
    lappend queue $cell
  }
}

# Print the worst path into each of the worst endpoints
proc worst {title arguments} {
  global check_name stem count failures
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "$check_name: $stem: $title: no path is timed: FAIL"
    incr failures
    return
  }
  set rank 0
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    incr rank
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set verdict [expr {$slack >= 0 ? "pass" : "FAIL"}]
    puts [format "%s: %s: %s %d: %+.1f ps, %s to %s: %s" $check_name $stem $title $rank $slack $from $to $verdict]
    if {$slack < 0} {
      incr failures
    }
  }
  if {$rank < $count} {
    puts "$check_name: $stem: $title: only $rank endpoints are timed"
  }
}

puts "$check_name: $stem: worst setup paths into the bank pins"
worst "bank pins" [list -to $bank_pins]
puts "$check_name: $stem: worst setup paths from the sequencer's bank state through the pick into the write queue"
worst "bank state to queue" [list -from $bank_state -to $queue]

# Write the worst paths in full
set report $out/pick_${mode}_$corner.rpt
puts "$check_name: $stem: writing $report"
sta::redirect_file_begin $report
puts "Worst setup paths into the bank pins"
report_checks -to $bank_pins -path_delay max -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
puts "Worst setup paths from the sequencer's bank state through the pick into the write queue"
report_checks -from $bank_state -to $queue -path_delay max -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
sta::redirect_file_end

if {$failures} {
  puts "$check_name: $stem: $failures failed"
  puts "$check_name: $stem: FAIL"
  exit 1
}
puts "$check_name: $stem: PASS"
