# Timing session of one level

# Stop the check with a reason
proc stop {message} {
  global check_name
  set prefix $check_name
  if {[info exists ::stem]} {
    append prefix ": $::stem"
  }
  puts "$prefix: $message"
  puts "$prefix: FAIL"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    stop "missing input $path"
  }
  return $path
}

# Time the stripe alone, the top flat with its stripes (bridge), or the top
# alone on the stripe's Liberty views (views)
set level [setting TIMING_LEVEL]
set corner [setting TIMING_CORNER]
set mode [setting TIMING_MODE]
set stem "$level $mode $corner"
if {$level ni {stripe bridge views}} {
  stop "unknown level $level"
}
set design [expr {$level eq "stripe" ? "stripe" : "bridge"}]
set sdc [need_file [setting TIMING_SDC constraints/$design/$mode.sdc]]
set out [setting CHECK_OUT]
file mkdir $out
if {$level eq "views"} {
  set stripe_view [need_file [setting STRIPE_VIEWS build/stripe/views]/stripe_$corner.lib]
} else {
  set stripe_netlist [need_file [setting STRIPE_NETLIST]]
  set stripe_spef [need_file [setting STRIPE_SPEF]]
}
if {$design eq "bridge"} {
  set bridge_netlist [need_file [setting BRIDGE_NETLIST]]
  set bridge_spef [need_file [setting BRIDGE_SPEF]]
}

# Read the standard cells of the corner, every threshold
# The first library read sets the time unit, so the cells (ps) come before the
# memories (ns).
set corner_tag [dict get {slow SS fast FF} $corner]
set library_dir [need_file [setting FLOW_HOME]/platforms/asap7/lib/NLDM]
puts "$check_name: $stem: reading the $corner_tag libraries"
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach threshold {R L SL} {
  dict for {group release} $releases {
    read_liberty [need_file $library_dir/asap7sc7p5t_${group}_${threshold}VT_${corner_tag}_nldm_$release]
  }
}

# Read the memories, which have a typical view only
foreach memory {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
  read_liberty [need_file $library_dir/$memory.lib]
}

# Read the stripe's view of the corner in place of its netlist
if {$level eq "views"} {
  puts "$check_name: $stem: reading $stripe_view"
  read_liberty $stripe_view
}

# Link the netlists
# The top links the stripe as a module, so its four copies are timed flat.
if {$level ne "views"} {
  puts "$check_name: $stem: reading $stripe_netlist"
  read_verilog $stripe_netlist
}
if {$design eq "bridge"} {
  puts "$check_name: $stem: reading $bridge_netlist"
  read_verilog $bridge_netlist
}
if {![link_design $design]} {
  stop "$design does not link"
}

# Check that the top holds four stripes, as modules or as views
set stripes {}
if {$design eq "bridge"} {
  set hierarchical [expr {$level eq "bridge"}]
  foreach instance [get_cells -quiet u_stripe*] {
    if {[get_property $instance ref_name] eq "stripe" && [get_property $instance is_hierarchical] == $hierarchical} {
      lappend stripes [get_full_name $instance]
    }
  }
  if {[lsort $stripes] ne {u_stripe0 u_stripe1 u_stripe2 u_stripe3}} {
    stop "the top links [llength $stripes] stripes ($stripes), not u_stripe0 to u_stripe3"
  }
}

# Check that every connected leaf cell has a timing view
set unknown {}
set references {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  set reference [get_property $instance ref_name]
  if {[dict exists $references $reference]} {
    continue
  }
  dict set references $reference 1
  if {[llength [get_lib_cells -quiet */$reference]] == 0 && [llength [get_pins -quiet -of_objects $instance]] > 0} {
    lappend unknown $reference
  }
}
if {[llength $unknown]} {
  stop "cells without a Liberty view: [lrange $unknown 0 9]"
}

# Read the parasitics, each stripe's under its instance
puts "$check_name: $stem: reading parasitics"
if {$level eq "bridge"} {
  read_spef $bridge_spef
  foreach instance $stripes {
    read_spef -path $instance $stripe_spef
  }
} elseif {$level eq "views"} {
  read_spef $bridge_spef
} else {
  read_spef $stripe_spef
}

# Read the mode's constraints with the tree built
puts "$check_name: $stem: reading $sdc"
set ::clock_tree_built 1
read_sdc $sdc

# Derate the stripes' banks as the stripe's own constraints do
# The top's constraints see each stripe as one view, so they derate only the
# top's memories.
if {$level eq "bridge"} {
  read_sdc [need_file constraints/stripe/variation.sdc]
}
set_propagated_clock [all_clocks]

# Leave scan_en free in shift
# An ICG with SE held at 1 passes no edge in OpenSTA, so the gated registers
# would go untimed. Functional paths are then timed at the shift period too.
if {$mode eq "shift"} {
  puts "$check_name: $stem: note: scan_en is left free, so gated registers keep their clock"
  unset_case_analysis [get_ports scan_en]
}

# Count loaded nets without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    stop "unparsed line from report_parasitic_annotation: $line"
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    stop "report_parasitic_annotation names $name, which is not in the design"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  set file [open $out/unannotated_${mode}_$corner.txt w]
  puts $file [join $unannotated "\n"]
  close $file
}
