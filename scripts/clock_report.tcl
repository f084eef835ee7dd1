# Clock latency and skew of one level

set check_name clock-report
source scripts/timing_load.tcl
set budget [setting CLOCK_SKEW_BUDGET]
set failures 0
if {$design eq "bridge" && [setting TIMING_ESTIMATED 0]} {
  puts "$check_name: $stem: note: the top's parasitics are estimated from placement"
}
if {[llength $unannotated]} {
  puts "$check_name: $stem: [llength $unannotated] loaded drivers without parasitics: FAIL"
  incr failures
}

# Measure latency without derates
# The timing plan counts derate apart from skew, so the tree is judged on its
# own delays.
unset_timing_derate

proc picoseconds {value} {
  return [format %.1f $value]
}

# Return the part of the design that holds a cell: top, stripe or u_stripeN
proc domain {cell} {
  global level
  if {$level eq "stripe"} {
    return stripe
  }
  set name [get_full_name $cell]
  if {[regexp {^(u_stripe\d)(/|$)} $name -> instance]} {
    return $instance
  }
  return top
}

# Return the cell behind a path's start, or nothing for a port
proc start_cell {pin} {
  if {[string first / [get_full_name $pin]] < 0 && [llength [get_ports -quiet [get_full_name $pin]]]} {
    return ""
  }
  return [get_cells -of_objects $pin]
}

# Collect the clock pins of flip-flops and memories
# Clock gates are left out, since a gate's clock pin sits above its leaves by
# design, and so are the stripes' views.
set arrival {}
set clock_pin {}
set members {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set reference [get_property $cell ref_name]
  if {[string match ICG* $reference]} {
    continue
  }
  if {$reference eq "stripe"} {
    continue
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  set part [domain $cell]
  dict set arrival $name $value
  dict set part_of $name $part
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    dict set clock_pin "[get_full_name $cell] $clock_name" $name
    dict lappend members "$clock_name $part" $name
  }
}
if {$unclocked} {
  puts "$check_name: $stem: $unclocked clock pins without an arrival: FAIL"
  incr failures
}
set file [open $out/latency_${level}_${mode}_$corner.txt w]
dict for {name value} $arrival {
  puts $file [format "%s %.1f" $name $value]
}
close $file

# Return the clock, launch and capture clock pins of each path within one clock
# Ends that are ports, clock gates or views are left empty. The paths are read
# at once, because the next search frees them.
proc path_ends {paths} {
  global clock_pin arrival
  set result {}
  foreach path $paths {
    set clock [get_name [get_property $path startpoint_clock]]
    if {[get_name [get_property $path endpoint_clock]] ne $clock} {
      continue
    }
    set launch ""
    set cell [start_cell [get_property $path startpoint]]
    if {$cell ne "" && [dict exists $clock_pin "[get_full_name $cell] $clock"]} {
      set launch [dict get $clock_pin "[get_full_name $cell] $clock"]
    }
    set capture [get_full_name [get_property $path endpoint_clock_pin]]
    if {![dict exists $arrival $capture]} {
      set capture ""
    }
    lappend result [list $clock $launch $capture]
  }
  return $result
}

proc ends {records clock} {
  set result {}
  foreach record $records {
    if {[lindex $record 0] eq $clock} {
      lappend result [lrange $record 1 2]
    }
  }
  return $result
}

# Keep the paths between two registers
proc pairs {paths clock} {
  set result {}
  foreach pair [ends $paths $clock] {
    if {[lindex $pair 0] ne "" && [lindex $pair 1] ne ""} {
      lappend result $pair
    }
  }
  return $result
}

# Return the worst launch less capture arrival over setup pairs, and the worst
# capture less launch arrival over hold pairs
proc pair_skew {setup_pairs hold_pairs} {
  global arrival
  set worst {}
  foreach {pairs sign} [list $setup_pairs 1 $hold_pairs -1] {
    set value ""
    foreach pair $pairs {
      lassign $pair launch capture
      set skew [expr {$sign * ([dict get $arrival $launch] - [dict get $arrival $capture])}]
      if {$value eq "" || $skew > $value} {
        set value $skew
      }
    }
    lappend worst $value
  }
  return $worst
}

proc window {pins} {
  global arrival
  set values [lmap pin $pins {dict get $arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

# Judge the spread of one relation and print its pair skew beside it
proc judge {clock relation pins setup_pairs hold_pairs} {
  global check_name stem budget failures
  set pins [lsort -unique $pins]
  if {[llength $pins] == 0} {
    puts "$check_name: $stem: $clock $relation: no registers: FAIL"
    incr failures
    return
  }
  lassign [window $pins] low high mean
  set spread [expr {$high - $low}]
  lassign [pair_skew $setup_pairs $hold_pairs] setup hold
  puts "$check_name: $stem: $clock $relation: [llength $pins] clock pins [picoseconds $low] to [picoseconds $high] ps, mean [picoseconds $mean] ps"
  if {$setup eq ""} {
    puts "$check_name: $stem: $clock $relation: no timed pair"
  } else {
    puts "$check_name: $stem: $clock $relation: pairs (not judged): launch after capture by up to [picoseconds $setup] ps on [llength $setup_pairs] setup paths, capture after launch by up to [picoseconds $hold] ps on [llength $hold_pairs] hold paths"
  }
  set verdict [expr {$spread <= $budget ? "pass" : "FAIL"}]
  puts "$check_name: $stem: $clock $relation: spread [picoseconds $spread] ps, budget [picoseconds $budget] ps: $verdict"
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

# Time every endpoint once for the pairs inside each part
puts "$check_name: $stem: finding the worst path into every endpoint"
set setup_paths [path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]]
set hold_paths [path_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]]

# Return the pairs whose launch and capture lie in one part
proc inside {pairs part} {
  global part_of
  set result {}
  foreach pair $pairs {
    lassign $pair launch capture
    if {[dict get $part_of $launch] eq $part && [dict get $part_of $capture] eq $part} {
      lappend result $pair
    }
  }
  return $result
}

# Find the registers on each stripe's port paths
# Every path through a stripe's data pins is kept, up to 100 into each
# endpoint, so the pairs cover both sides of each port.
proc port_paths {instance delay} {
  set pins {}
  foreach pin [get_pins $instance/*] {
    if {[get_name $pin] ni {clk ring_clk}} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    stop "no data pins on $instance"
  }
  return [path_ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint]]
}
if {$level eq "stripe"} {
  set from_inputs [path_ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]]
  set to_outputs [path_ends [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint]]
} else {
  foreach instance $stripes {
    dict set port_setup $instance [port_paths $instance max]
    dict set port_hold $instance [port_paths $instance min]
  }
}

# Read the stripe's clock insertion from its view
proc view_insertion {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    stop "$path is not in ps"
  }
  set insertion {}
  set pin ""
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set kind ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
      set kind ""
      regexp {^(min|max)_clock_tree_path$} $type -> kind
    } elseif {$kind ne "" && [regexp {^\s*cell_(rise|fall)} $line -> edge]} {
    } elseif {$kind ne "" && [info exists edge] && [regexp {^\s*values\("([-0-9.]+)"\)} $line -> value]} {
      dict set insertion "$pin $kind $edge" $value
      unset edge
    }
  }
  foreach pin {clk ring_clk} {
    foreach kind {min max} {
      if {![dict exists $insertion "$pin $kind rise"]} {
        stop "$path gives no $kind clock tree path on $pin"
      }
    }
  }
  return $insertion
}
if {$level eq "views"} {
  set insertion [view_insertion $stripe_view]
}

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set setup_pairs [pairs $setup_paths $clock]
  set hold_pairs [pairs $hold_paths $clock]

  # Judge each part on its own
  foreach part [expr {$level eq "stripe" ? "stripe" : [concat top $stripes]}] {
    if {$level eq "views" && $part ne "top"} {
      continue
    }
    set pins [expr {[dict exists $members "$clock $part"] ? [dict get $members "$clock $part"] : {}}]
    set relation [expr {[string match u_stripe* $part] ? "within $part" : "within the $part"}]
    judge $clock $relation $pins [inside $setup_pairs $part] [inside $hold_pairs $part]
  }
  # Print where the stripe's own port registers sit
  if {$level eq "stripe"} {
    set port_pins {}
    foreach record [concat [ends $from_inputs $clock] [ends $to_outputs $clock]] {
      lappend port_pins {*}[lsearch -all -inline -not $record ""]
    }
    if {[llength $port_pins]} {
      lassign [window [lsort -unique $port_pins]] low high mean
      puts [format "%s: %s: %s port registers: %d at %.1f to %.1f ps, mean %.1f ps (not judged)" \
        $check_name $stem $clock [llength [lsort -unique $port_pins]] $low $high $mean]
    }
    continue
  }

  # Judge the registers on each side of every stripe's ports
  foreach instance $stripes {
    set setup_cross [pairs [dict get $port_setup $instance] $clock]
    set hold_cross [pairs [dict get $port_hold $instance] $clock]
    set outside {}
    set inner {}
    # Flat, both ends of a pair are registers. A view has no clock pin of
    # its own registers, so there every register end counts.
    if {$level eq "bridge"} {
      set sides [concat $setup_cross $hold_cross]
    } else {
      set sides [concat [ends [dict get $port_setup $instance] $clock] [ends [dict get $port_hold $instance] $clock]]
    }
    foreach pair $sides {
      foreach pin $pair {
        if {$pin eq ""} {
          continue
        }
        if {[dict get $part_of $pin] eq $instance} {
          lappend inner $pin
        } else {
          lappend outside $pin
        }
      }
    }
    set outside [lsort -unique $outside]
    set inner [lsort -unique $inner]
    set neighbours [llength [lsearch -all -regexp $outside {^u_stripe\d/}]]
    if {$level eq "bridge"} {
      if {[llength $outside] && [llength $inner]} {
        lassign [window $outside] outside_low outside_high outside_mean
        lassign [window $inner] inner_low inner_high inner_mean
        puts [format "%s: %s: %s %s ports: outside %d registers (%d in other stripes) %.1f to %.1f ps, mean %.1f ps, inside %d registers %.1f to %.1f ps, mean %.1f ps" \
          $check_name $stem $clock $instance [llength $outside] $neighbours $outside_low $outside_high $outside_mean \
          [llength $inner] $inner_low $inner_high $inner_mean]

        # Print the clock's entry into the stripe and the arrival there that
        # would centre the stripe's port registers on the registers outside
        set entry ""
        foreach pin [get_pins -quiet -of_objects [get_nets $instance/$clock] -filter "direction == input"] {
          set value [get_property $pin arrival_max_rise]
          if {![get_property $pin is_hierarchical] && [string is double -strict $value] && abs($value) < 1e20
              && ($entry eq "" || $value < $entry)} {
            set entry $value
          }
        }
        if {$entry eq ""} {
          puts "$check_name: $stem: $clock $instance: no clocked cell behind its clock pin: FAIL"
          incr failures
        } else {
          set centred [expr {$entry + ($outside_low + $outside_high) / 2.0 - ($inner_low + $inner_high) / 2.0}]
          puts [format "%s: %s: %s %s entry: %.1f ps at its first clock cell, port registers %.1f to %.1f ps below it, an entry at %.1f ps would centre them (not judged)" \
            $check_name $stem $clock $instance $entry [expr {$inner_low - $entry}] [expr {$inner_high - $entry}] $centred]
        }
      }
      judge $clock "across $instance's ports" [concat $outside $inner] $setup_cross $hold_cross
      continue
    }

    # Print what the top must give a stripe's pin to centre its view
    set pin [get_pins $instance/$clock]
    set pin_arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $pin_arrival] || abs($pin_arrival) > 1e20} {
      puts "$check_name: $stem: $instance/$clock has no arrival: FAIL"
      incr failures
      continue
    }
    set early [dict get $insertion "$clock min rise"]
    set late [dict get $insertion "$clock max rise"]
    set top_ports [lsearch -all -inline -regexp -not $outside {^u_stripe\d/}]
    if {[llength $top_ports] == 0} {
      puts "$check_name: $stem: $clock $instance: no top register on its port paths: FAIL"
      incr failures
      continue
    }
    lassign [window $top_ports] low high mean
    set centred [expr {($low + $high) / 2.0 - ($early + $late) / 2.0}]
    set spread [expr {max($high, $pin_arrival + $late) - min($low, $pin_arrival + $early)}]
    puts [format "%s: %s: %s %s: pin arrival %.1f ps, view insertion %.1f to %.1f ps, so registers %.1f to %.1f ps" \
      $check_name $stem $clock $instance $pin_arrival $early $late [expr {$pin_arrival + $early}] [expr {$pin_arrival + $late}]]
    puts [format "%s: %s: %s %s: %d top port registers %.1f to %.1f ps, mean %.1f ps, spread with the view %.1f ps (not judged), pin arrival %.1f ps would centre the view" \
      $check_name $stem $clock $instance [llength $top_ports] $low $high $mean $spread $centred]
  }
}

if {$failures} {
  puts "$check_name: $stem: $failures failed"
  puts "$check_name: $stem: FAIL"
  exit 1
}
puts "$check_name: $stem: PASS"
