# Clock gate enable paths

set check_name cg-enables
source scripts/timing_load.tcl
set count [setting CG_PATHS 10]
set failures 0
if {$design eq "bridge" && [setting TIMING_ESTIMATED 0]} {
  puts "$check_name: $stem: note: the top's parasitics are estimated from placement"
}
if {[llength $unannotated]} {
  puts "$check_name: $stem: [llength $unannotated] loaded drivers without parasitics: FAIL"
  incr failures
}

proc picoseconds {value} {
  return [format %.1f $value]
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Find every clock gate's enable
set enables {}
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  lappend enables [get_pins [get_full_name $gate]/ENA]
}
if {[llength $enables] == 0} {
  stop "no clock gate found"
}

# Return the clock pins of the registers below a gate
# The gated clock is followed through buffers, inverters and nested gates.
proc leaves {gate} {
  set result {}
  set drivers [list [get_pins $gate/GCLK]]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    # An open output, such as a clock load cell's, gives the net NULL
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL}} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_hierarchical]} {
        continue
      }
      set reference [get_property $cell ref_name]
      set name [get_full_name $cell]
      if {[string match ICG* $reference]} {
        lappend drivers [get_pins $name/GCLK]
      } elseif {[get_property $pin is_register_clock]} {
        lappend result $pin
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $reference]} {
        lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  return $result
}

# Return the clock pin of the register that starts a path
proc launch_clock {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return ""
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

# Count the enables that miss
set missing [find_timing_paths -to $enables -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
puts "$check_name: $stem: [llength $missing] of [llength $enables] clock gate enables miss setup"

# Print the worst paths with the gate's clock and its leaves
puts "$check_name: $stem: worst setup paths into clock gate enables"
set paths [find_timing_paths -to $enables -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  stop "no path into a clock gate enable is timed"
}

# Read each path before asking for any arrival, which frees the paths
set records {}
foreach path [lrange $paths 0 [expr {$count - 1}]] {
  set inserted {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} {
      continue
    }

    # Synthesis names its cells _N_, so any other buffer on the path came
    # from the flow's repairs
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match BUF* [get_property $cell ref_name]] && ![regexp {(^|/)_\d+_$} $name] && $name ni $inserted} {
      lappend inserted $name
    }
  }
  lappend records [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint] $inserted]
}

set rank 0
set endpoints {}
foreach record $records {
  lassign $record slack start enable inserted
  incr rank
  lappend endpoints $enable
  set gate [get_full_name [get_cells -of_objects $enable]]
  set verdict [expr {$slack >= 0 ? "pass" : "FAIL"}]
  if {$slack < 0} {
    incr failures
  }
  puts [format "%s: %s: %d: %+.1f ps, %s to %s: %s" $check_name $stem $rank $slack [get_full_name $start] [get_full_name $enable] $verdict]

  # Describe the clocks of the launch, the gate and the gate's leaves
  set launch [launch_clock $start]
  set launch_text "launch from a port"
  if {$launch ne ""} {
    set launch_text "launch [picoseconds [arrival $launch]] ps"
    if {[get_property [get_cells -of_objects $launch] ref_name] eq "stripe"} {
      append launch_text " at the view's pin"
    }
  }
  set gate_arrival [arrival [get_pins $gate/CLK]]
  set leaf_arrivals {}
  foreach pin [leaves $gate] {
    set value [arrival $pin]
    if {$value ne ""} {
      lappend leaf_arrivals $value
    }
  }
  if {$gate_arrival eq "" || [llength $leaf_arrivals] == 0} {
    puts "$check_name: $stem: $rank: $gate has no clock arrival or no clocked leaf: FAIL"
    incr failures
    continue
  }
  set leaf_mean [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]
  puts [format "%s: %s: %d: clocks: %s, gate %.1f ps, %d leaves at a mean of %.1f ps (%.1f ps below the gate)" \
    $check_name $stem $rank $launch_text $gate_arrival [llength $leaf_arrivals] $leaf_mean [expr {$leaf_mean - $gate_arrival}]]

  # Name the enable's driver and the buffers that repair inserted on the path
  set driver [get_pins -of_objects [get_nets -of_objects $enable] -filter "direction == output"]
  set driver_cell [get_cells -of_objects $driver]
  set slew [expr {max([get_property $enable slew_max_rise], [get_property $enable slew_max_fall])}]
  puts [format "%s: %s: %d: enable driven by %s (%s), %.1f ps of slew at ENA, inserted buffers: %s" \
    $check_name $stem $rank [get_full_name $driver_cell] [get_property $driver_cell ref_name] $slew \
    [expr {[llength $inserted] ? [join $inserted ", "] : "none"}]]
}

# Write the paths in full
set report $out/enables_${level}_${mode}_$corner.rpt
puts "$check_name: $stem: writing $report"
sta::redirect_file_begin $report
report_checks -to $endpoints -path_delay max -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
sta::redirect_file_end

if {$failures} {
  puts "$check_name: $stem: $failures failed"
  puts "$check_name: $stem: FAIL"
  exit 1
}
puts "$check_name: $stem: PASS"
