# Stripe port register insertion for the top

# Load one corner alone, as the views do
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef [file rootname $::env(VIEW_SOURCE)].spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Find the registers on port paths
# The scan enable is held by case analysis in both sign-off modes, so it
# starts no path.
set port_registers [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in {clk ring_clk scan_en}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -flat -endpoints_only -trace_arcs all]
  } else {
    set pins [get_fanin -to $port -flat -startpoints_only -trace_arcs all]
  }
  foreach pin $pins {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}

# Write each clock's mean, earliest and latest arrival at them
# The arrival counts from the clock pin with an ideal edge, as in the views.
set out [open $::env(VIEW_DIR)/stripe_port_clock_$corner.txt w]
foreach clock {clk ring_clk} {
  set values {}
  foreach name [dict keys $port_registers] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq "" || [get_full_name [get_property $pin clocks]] ne $clock} {
      continue
    }
    lappend values [expr {[get_property $pin arrival_max_rise] * [sta::unit_scale time] * 1e12}]
  }
  if {![llength $values]} {
    utl::error FLW 984 "No port registers on $clock"
  }
  set mean [expr {[tcl::mathfunc::round [expr {10.0 * [::tcl::mathop::+ {*}$values] / [llength $values]}]] / 10.0}]
  puts $out [format "%s %d %.1f %.1f %.1f" $clock [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  utl::info FLW 985 [format "%s: %d port registers at %.1f ps, %.1f to %.1f ps (%s)" $clock [llength $values] \
    $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $corner]
}
close $out
