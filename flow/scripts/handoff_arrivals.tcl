# Flip-flop clock arrivals of one hand-off level and corner

# Load the corner's cells and every SRAM of both levels
# The session runs in sta, so that the top links each stripe as its netlist.
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set cells [dict get {slow WC typical TC fast BC} $corner]
foreach library [concat $::env(${cells}_NLDM_LIB_FILES) $::env(HANDOFF_SRAM_LIBS)] {
  read_liberty $library
}

# Link the level flat, with the stripe's netlist below the top
puts "handoff-arrivals: $level at $corner from $views"
read_verilog $views/stripe/stripe.v
if {$level ne "stripe"} {
  read_verilog $views/$level/$level.v
}
link_design $level
set unlinked 0
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
    puts "handoff-arrivals: [get_full_name $instance] ([get_property $instance ref_name]) has no cell view"
    incr unlinked
  }
}
if {$unlinked > 0} {
  error "$unlinked instances have no cell view"
}

# Annotate each level's own extraction
read_spef $views/$level/${level}_$corner.spef
if {$level ne "stripe"} {
  foreach instance [get_cells -filter "ref_name == stripe" *] {
    read_spef -path [get_full_name $instance] $views/stripe/stripe_$corner.spef
  }
}
report_parasitic_annotation

# Time it under the view's own constraints, with no driving cell and no derate
set ::clock_tree_built 1
foreach constraints $::env(HANDOFF_VIEW_SDC) {
  read_sdc $constraints
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Record each clock's earliest and latest flip-flop
source [file dirname [info script]]/handoff_arcs.tcl
set extremes [clock_sink_extremes]
file mkdir [file dirname $::env(HANDOFF_ARRIVALS)]
set file [open $::env(HANDOFF_ARRIVALS) w]
puts $file "# Flip-flop clock arrivals of $level at $corner, flat, in ps: clock pin, edge, min or max, time, flip-flop"
dict for {clock edges} $extremes {
  foreach port [get_property [get_clocks $clock] sources] {
    dict for {edge sides} $edges {
      dict for {side found} $sides {
        lassign $found time sink
        puts $file [format "%s %s %s %.3f %s" [get_full_name $port] $edge $side $time $sink]
        puts [format "handoff-arrivals: %s %s %s %s: %.2f ps at %s" $level [get_full_name $port] $edge $side $time $sink]
      }
    }
  }
}
close $file
puts "handoff-arrivals: wrote $::env(HANDOFF_ARRIVALS)"
