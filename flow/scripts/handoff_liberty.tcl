# Hand-off timing view of one corner

# Load one corner alone
# With several corners loaded, the model would take the slow clock-to-output
# and hide hold.
set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

# Time the routed level with its extraction
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_PARASITICS)
set ::clock_tree_built 1
foreach constraints $::env(HANDOFF_VIEW_SDC) {
  read_sdc $constraints
}
set_propagated_clock [all_clocks]

# Keep the clock's source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Write the model beside the view, which only takes it once its arcs are right
set library_file $::env(HANDOFF_VIEWS)/${design}_$corner.lib
set model_file $library_file.model
write_timing_model -library_name ${design}_$corner $model_file

# Measure each clock's earliest and latest flip-flop
# write_timing_model picks the extreme sink with a stripe's own tree added, but
# writes only the delay to the stripe's pin, so a clock's max arc can come out
# below its min. The arcs are written again from the flip-flops, with
# the stripes' trees taken from their views.
source [file dirname [info script]]/handoff_arcs.tcl
set block_arcs {}
foreach library $::env([string toupper $corner]_LIB_FILES) {
  if {[file extension $library] ne ".lib"} continue
  set file [open $library]
  set text [read $file]
  close $file
  if {[string first clock_tree_path $text] >= 0} {
    set block_arcs [dict merge $block_arcs [liberty_clock_arcs $library]]
  }
}
set extremes [clock_sink_extremes $block_arcs]
set pin_clocks {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    dict lappend pin_clocks [get_full_name $port] [get_name $clock]
  }
}

# Replace the value of every clock tree path arc
set file [open $model_file]
set lines [split [read $file] "\n"]
close $file
set written {}
set pin ""
set kind ""
set edge ""
set index 0
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set pin $name
    set kind ""
  } elseif {[regexp {^\s*timing_type : (min|max)_clock_tree_path;} $line -> side]} {
    set kind $side
  } elseif {[regexp {^\s*timing_type : } $line]} {
    set kind ""
  } elseif {$kind ne "" && [regexp {^\s*cell_(rise|fall)\(} $line -> direction]} {
    set edge $direction
  } elseif {$kind ne "" && $edge ne "" && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
    set clocks {}
    if {[dict exists $pin_clocks $pin]} {
      set clocks [dict get $pin_clocks $pin]
    }
    if {[llength $clocks] != 1 || ![dict exists $extremes $clocks $edge $kind]} {
      utl::error FLW 1161 "No flip-flop arrival of one clock on pin $pin for its $kind clock tree path arc ($edge)"
    }
    lassign [dict get $extremes $clocks $edge $kind] time sink
    lset lines $index [format "%s%.5f%s" $head $time $tail]
    dict set written $pin $kind $edge $time
    utl::info FLW 1162 [format "%s %s clock tree path %s: %.2f ps at %s" $pin $kind $edge $time $sink]
    set edge ""
  }
  incr index
}

# Require both arcs of both edges on every clock pin
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    foreach kind {min max} {
      foreach edge {rise fall} {
        if {![dict exists $written $name $kind $edge]} {
          utl::error FLW 1163 "The model of $design has no $kind clock tree path arc ($edge) on $name"
        }
      }
    }
  }
}

# Keep the corrected model as the view
set file [open $library_file w]
puts -nonewline $file [join $lines "\n"]
close $file
file delete $model_file
utl::info FLW 978 "Wrote $library_file"
