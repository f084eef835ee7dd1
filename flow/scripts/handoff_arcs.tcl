# Clock tree path arcs and clock arrivals

# Read the clock pins of every cell of a Liberty file
# Returns {cell {pin {clock 0|1 min {rise value fall value} max {...}}}}, min and
# max holding the min_clock_tree_path and max_clock_tree_path arcs in ps. A
# library in another time unit, or an arc that is not one scalar value an edge,
# is an error.
proc liberty_clock_arcs {path} {
  set cells {}
  set cell ""
  set pin ""
  set kind ""
  set edge ""
  set depth 0
  set cell_depth 0
  set pin_depth 0
  set timing_depth 0
  set number 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    incr number

    # Follow the groups
    if {[regexp {^\s*time_unit\s*:\s*"?([^";]+)"?\s*;} $line -> unit] && $unit ne "1ps"} {
      close $file
      error "$path line $number: time unit $unit, not 1ps"
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set cell $name
      set cell_depth $depth
    } elseif {$cell ne "" && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set pin $name
      set pin_depth $depth
      dict set cells $cell $pin clock 0
    } elseif {$pin ne "" && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set timing_depth $depth
    } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*true\s*;} $line]} {
      dict set cells $cell $pin clock 1
    } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line -> side]} {
      set kind $side
    } elseif {$kind ne "" && [regexp {^\s*cell_(rise|fall)\s*\(} $line -> direction]} {
      set edge $direction
    } elseif {$edge ne "" && [regexp {^\s*values\s*\(} $line]} {
      if {![regexp {^\s*values\s*\(\s*"\s*([-+0-9.eE]+)\s*"\s*\)\s*;\s*$} $line -> value]} {
        close $file
        error "$path line $number: the $kind clock tree path arc of $cell/$pin is not one scalar value"
      }
      if {[dict exists $cells $cell $pin $kind $edge]} {
        close $file
        error "$path line $number: a second $kind clock tree path arc ($edge) on $cell/$pin"
      }
      dict set cells $cell $pin $kind $edge $value
    }

    # Close the groups that end on this line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$edge ne "" && [string first "\}" $line] >= 0 && $depth <= $timing_depth + 1} {
      set edge ""
    }
    if {$kind ne "" && $depth <= $timing_depth} {
      set kind ""
    }
    if {$pin ne "" && $depth <= $pin_depth} {
      set pin ""
    }
    if {$cell ne "" && $depth <= $cell_depth} {
      set cell ""
    }
  }
  close $file
  return $cells
}

# Measure the earliest and latest clock arrival at every register clock pin
# Run in an STA session with propagated clocks. A pin of a block whose view has
# clock tree path arcs counts the block's own tree as well, taken from the
# arcs given as {cell {pin {min {rise fall} max {rise fall}}}}. Returns
# {clock {edge {min {time pin} max {time pin}}}} in the session's time unit.
proc clock_sink_extremes {{block_arcs {}}} {
  sta::worst_slack_cmd max
  set extremes {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    set port [$pin port_name]
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      foreach side {min max} {
        set inside 0.0
        if {[dict exists $block_arcs $cell $port $side $edge]} {
          set inside [dict get $block_arcs $cell $port $side $edge]
        }
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
          if {$mark ne [expr {$edge eq "rise" ? "^" : "v"}]} continue
          set edge_time [[sta::find_clock $clock] time $edge]
          set time [expr {[sta::time_sta_ui [expr {[$path arrival] - $edge_time}]] + $inside}]
          if {![dict exists $extremes $clock $edge $side]
              || ($side eq "min" && $time < [lindex [dict get $extremes $clock $edge $side] 0])
              || ($side eq "max" && $time > [lindex [dict get $extremes $clock $edge $side] 0])} {
            dict set extremes $clock $edge $side [list $time [sta::get_full_name $pin]]
          }
        }
        $paths finish
      }
    }
  }
  return $extremes
}
