# Flat timing of the top and its stripes

set check_name flat-timing
if {![info exists ::env(TIMING_LEVEL)] || $::env(TIMING_LEVEL) ne "bridge"} {
  puts "$check_name: flat timing needs TIMING_LEVEL=bridge"
  puts "$check_name: FAIL"
  exit 1
}
source scripts/timing_load.tcl
if {[setting TIMING_ESTIMATED 0]} {
  puts "$check_name: $stem: note: the top's parasitics are estimated from placement"
}
set failures 0

# Print one figure and count a failure
proc figure {text passed} {
  global check_name stem failures
  if {$passed} {
    puts "$check_name: $stem: $text: pass"
  } else {
    puts "$check_name: $stem: $text: FAIL"
    incr failures
  }
}

proc picoseconds {value} {
  return [format %.1f $value]
}

# A slack of about 1e30 means that no path was timed
proc timed {value} {
  return [expr {abs($value) < 1e20}]
}

figure "[llength $unannotated] loaded drivers without parasitics" [expr {[llength $unannotated] == 0}]

# Check that every endpoint and register is constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_text [sta::redirect_string_end]
set unconstrained 0
set unclocked 0
foreach line [split $setup_text "\n"] {
  if {[string trim $line] eq "" || [regexp {^\s+\S+$} $line]} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set unconstrained $count
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    set unclocked $count
  } else {
    stop "unparsed line from check_setup: $line"
  }
}
set file [open $out/check_setup_${mode}_$corner.txt w]
puts $file $setup_text
close $file
figure "$unconstrained unconstrained endpoints" [expr {$unconstrained == 0}]
figure "$unclocked unclocked register pins" [expr {$unclocked == 0}]

# Measure setup and hold over the whole design
puts "$check_name: $stem: timing"
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  if {![timed $worst]} {
    figure "$check: no path is timed" 0
    continue
  }
  figure "$check WNS [picoseconds $worst] ps, TNS [picoseconds $total] ps" [expr {$worst >= 0}]
}

# Find the worst paths across the stripes' ports
set boundary {}
foreach instance $stripes {
  foreach pin [get_pins $instance/*] {
    if {[lindex [split [get_full_name $pin] /] end] ni {clk ring_clk}} {
      lappend boundary $pin
    }
  }
}
if {[llength $boundary] == 0} {
  stop "no stripe port pins found"
}
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    figure "boundary $check: no path crosses a stripe port" 0
    continue
  }
  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  set from [get_full_name [get_property $worst startpoint]]
  set to [get_full_name [get_property $worst endpoint]]
  figure "boundary $check [picoseconds $slack] ps, $from to $to" [expr {$slack >= 0}]
}

# Write the worst paths
set report $out/paths_${mode}_$corner.rpt
puts "$check_name: $stem: writing $report"
sta::redirect_file_begin $report
puts "Worst setup paths"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
puts "Worst hold paths"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
puts "Worst setup paths across the stripe ports"
report_checks -through $boundary -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1
puts "Worst hold paths across the stripe ports"
report_checks -through $boundary -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
sta::redirect_file_end

if {$failures} {
  puts "$check_name: $stem: $failures failed"
  puts "$check_name: $stem: FAIL"
  exit 1
}
puts "$check_name: $stem: PASS"
