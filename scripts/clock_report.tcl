# Clock skew and latency of one level

set check_name clock-report
source scripts/timing_load.tcl
set setup_limit [setting CLOCK_SKEW_BUDGET]
set hold_limit [setting CLOCK_HOLD_LIMIT]
set memory_hold_limit [setting CLOCK_MEMORY_HOLD_LIMIT]
set failures 0
if {[setting CLOCK_STAGE final] eq "tree"} {
  puts "$check_name: $stem: note: the clock tree's database before hold repair, with parasitics estimated from placement"
} elseif {$design eq "bridge" && [setting TIMING_ESTIMATED 0]} {
  puts "$check_name: $stem: note: the top's parasitics are estimated from placement"
}
if {[llength $unannotated]} {
  puts "$check_name: $stem: [llength $unannotated] loaded drivers without parasitics: FAIL"
  incr failures
}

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

proc is_port {object} {
  return [expr {[string first / [get_full_name $object]] < 0}]
}

# Collect the clock pins of flip-flops and memories
# Clock gates are left out, since a gate's clock pin sits above its leaves by
# design and cg-enables times its enable, and so are the stripes' views.
# Arrivals are read with the derates of the constraints, as the timer uses
# them in every check.
puts "$check_name: $stem: reading the clock arrival of every register"
set late {}
set early {}
set clock_of {}
set part_of {}
set memories {}
set unclocked 0
set multiple 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set reference [get_property $cell ref_name]
  if {[string match ICG* $reference] || $reference eq "stripe"} {
    continue
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    incr unclocked
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    incr multiple
    continue
  }
  set name [get_full_name $pin]
  dict set late $name $value
  dict set early $name [get_property $pin arrival_min_rise]
  dict set clock_of $name [get_name [lindex $clocks 0]]
  dict set part_of $name [domain $cell]
  if {![string match *_ASAP7_75t_* $reference]} {
    dict set memories $name 1
  }
}
if {$unclocked} {
  puts "$check_name: $stem: $unclocked clock pins without an arrival: FAIL"
  incr failures
}
if {$multiple} {
  puts "$check_name: $stem: $multiple clock pins with more than one clock: FAIL"
  incr failures
}
set registers [dict keys $late]

# Return the pin or port that drives a pin of the clock network
# A net that enters a stripe has its driver outside the module, where only
# the timing graph finds it.
proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "output" && ![get_property $candidate is_hierarchical]} {
        return $candidate
      }
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports] == 1} {
      return $ports
    }
  }
  foreach candidate [get_fanin -to $pin -flat -pin_levels 2 -trace_arcs all] {
    if {[is_port $candidate] ? [get_property $candidate direction] eq "input" : [get_property $candidate direction] eq "output"} {
      return $candidate
    }
  }
  return ""
}

# Trace every register's clock path back to its source
# Each pin of the tree keeps its parent and its late and early arrival, so
# that the credit for the path two registers share can be read at the last
# pin they have in common. The source port has no spread of its own.
puts "$check_name: $stem: tracing the clock trees"
set parent {}
set tree_pins 0
foreach pin $registers {
  set node [get_pins $pin]
  set edge rise
  while 1 {
    set driver [clock_driver $node]
    if {$driver eq ""} {
      stop "no driver found for [get_full_name $node] on a clock path"
    }
    set driver_name [get_full_name $driver]
    dict set parent [get_full_name $node] $driver_name
    if {[dict exists $late $driver_name]} {
      break
    }
    incr tree_pins
    if {[is_port $driver]} {
      dict set late $driver_name 0.0
      dict set early $driver_name 0.0
      break
    }
    dict set late $driver_name [get_property $driver arrival_max_$edge]
    dict set early $driver_name [get_property $driver arrival_min_$edge]
    set cell [get_cells -of_objects $driver]
    if {[string match INV* [get_property $cell ref_name]]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set node ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} {
        set node $input
        break
      }
    }
    if {$node eq ""} {
      stop "clock cell [get_full_name $cell] has no clocked input"
    }
    set input_name [get_full_name $node]
    dict set parent $driver_name $input_name
    if {[dict exists $late $input_name]} {
      break
    }
    dict set late $input_name [get_property $node arrival_max_$edge]
    dict set early $input_name [get_property $node arrival_min_$edge]
  }
}
puts "$check_name: $stem: [llength $registers] register clock pins below $tree_pins pins of clock cells and sources"

# Name a register by its cell
proc register_name {pin} {
  return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

proc ancestors {pin} {
  global parent
  set chain [list $pin]
  while {[dict exists $parent $pin]} {
    set pin [dict get $parent $pin]
    lappend chain $pin
  }
  return $chain
}

# Pair every register with each register in its fan-in
# One fan-in search a capturing register finds every launch behind it, so
# pairs behind hold buffers and beside port paths count as well as the
# worst path. Only pairs within one clock are kept, since the clocks are
# asynchronous to each other.
puts "$check_name: $stem: pairing the registers by fan-in"
set pairs {}
foreach capture $registers {
  set cell [get_cells -of_objects [get_pins $capture]]
  set ends {}
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $input] ne $capture} {
      lappend ends $input
    }
  }
  if {[llength $ends] == 0} {
    continue
  }
  set clock [dict get $clock_of $capture]
  foreach start [get_fanin -to $ends -startpoints_only -flat -trace_arcs enabled] {
    set launch [get_full_name $start]
    if {$launch ne $capture && [dict exists $clock_of $launch] && [dict get $clock_of $launch] eq $clock} {
      lappend pairs [list $launch $capture]
    }
  }
}
puts "$check_name: $stem: [llength $pairs] launch and capture pairs"

# Return the relations of a pair: within one part, or across each stripe's edge
proc relations {launch capture} {
  global part_of
  set from [dict get $part_of $launch]
  set to [dict get $part_of $capture]
  if {$from eq $to} {
    return [list [expr {[string match u_stripe* $from] ? "within $from" : "within the $from"}]]
  }
  set result {}
  foreach part [lsort -unique [list $from $to]] {
    if {$part ne "top"} {
      lappend result "across $part's edge"
    }
  }
  return $result
}

# Skew of each pair as the timer takes it
# Setup: launch late less capture early. Hold: capture late less launch early.
# Both less the credit for the common path, late less early at the last
# common pin.
puts "$check_name: $stem: measuring the skew of each pair"
set limits [dict create setup $setup_limit hold $hold_limit from_memory $memory_hold_limit]
set chains {}
set lineage {}
set count {}
set worst {}
set over {}
foreach pair $pairs {
  lassign $pair launch capture
  if {![dict exists $chains $capture]} {
    set path_pins {}
    foreach pin [ancestors $capture] {
      dict set path_pins $pin 1
    }
    dict set chains $capture $path_pins
  }
  set path_pins [dict get $chains $capture]
  if {![dict exists $lineage $launch]} {
    dict set lineage $launch [ancestors $launch]
  }
  set common ""
  foreach pin [dict get $lineage $launch] {
    if {[dict exists $path_pins $pin]} {
      set common $pin
      break
    }
  }
  if {$common eq ""} {
    stop "$launch and $capture share no clock source"
  }
  set credit [expr {[dict get $late $common] - [dict get $early $common]}]
  set skew(setup) [expr {[dict get $late $launch] - [dict get $early $capture] - $credit}]
  set skew(hold) [expr {[dict get $late $capture] - [dict get $early $launch] - $credit}]
  set clock [dict get $clock_of $capture]
  if {[dict exists $memories $capture]} {
    set hold_kind into_memory
  } elseif {[dict exists $memories $launch]} {
    set hold_kind from_memory
  } else {
    set hold_kind hold
  }
  foreach relation [relations $launch $capture] {
    set key "$clock $relation"
    dict incr count $key
    foreach {kind value} [list setup $skew(setup) $hold_kind $skew(hold)] {
      if {![dict exists $worst "$key $kind"] || $value > [lindex [dict get $worst "$key $kind"] 0]} {
        dict set worst "$key $kind" [list $value $launch $capture $common]
      }
      if {[dict exists $limits $kind] && $value > [dict get $limits $kind]} {
        dict lappend over "$key $kind" [list $value $launch $capture $common $credit]
      }
    }
  }
}

proc pair_text {record} {
  lassign $record value launch capture common
  return "[picoseconds $value] ps from [register_name $launch] to [register_name $capture], parting at $common"
}

# Judge setup at the slow corner and hold at the fast one
# Hold into a memory is met by the delay cells on the bank's address and data
# branches, not by the tree, so those pairs are printed only.
set judged [dict get {slow {setup} fast {hold from_memory}} $corner]
set labels [dict create setup "setup skew" hold "hold skew" from_memory "hold skew from memories" into_memory "hold skew into memories"]
set expected {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {$level eq "stripe"} {
    lappend expected "$clock within the stripe"
  } else {
    lappend expected "$clock within the top"
  }
  if {$level eq "bridge"} {
    foreach instance $stripes {
      lappend expected "$clock within $instance" "$clock across $instance's edge"
    }
  }
}
set file [open $out/pairs_${level}_${mode}_$corner.txt w]
puts $file "# relation, check, skew (ps), launch, capture, last common pin, common path credit (ps)"
foreach key $expected {
  if {![dict exists $worst "$key [lindex $judged 0]"]} {
    puts "$check_name: $stem: $key: no [dict get $labels [lindex $judged 0]] pair: FAIL"
    incr failures
    continue
  }
  puts "$check_name: $stem: $key: [dict get $count $key] launch and capture pairs"
  foreach kind {setup hold from_memory into_memory} {
    if {![dict exists $worst "$key $kind"]} {
      continue
    }
    set text "$key: [dict get $labels $kind] up to [pair_text [dict get $worst "$key $kind"]]"
    if {![dict exists $limits $kind]} {
      puts "$check_name: $stem: $text (not judged)"
      continue
    }
    set limit [picoseconds [dict get $limits $kind]]
    set misses [expr {[dict exists $over "$key $kind"] ? [dict get $over "$key $kind"] : {}}]
    if {$kind ni $judged} {
      puts "$check_name: $stem: $text, [llength $misses] pairs over $limit ps (not judged at this corner)"
      continue
    }
    set verdict [expr {[llength $misses] ? "FAIL" : "pass"}]
    puts "$check_name: $stem: $text, limit $limit ps, [llength $misses] pairs over: $verdict"
    if {[llength $misses]} {
      incr failures
    }
    foreach miss [lsort -real -decreasing -index 0 $misses] {
      lassign $miss value launch capture common credit
      puts $file [format "%s, %s, %.1f, %s, %s, %s, %.1f" $key [dict get $labels $kind] $value \
        [register_name $launch] [register_name $capture] $common $credit]
    }
  }
}
close $file

# Print insertion and spread without derates (not judged)
unset_timing_derate

proc window {pins} {
  global arrival
  set values [lmap pin $pins {dict get $arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

proc spread {clock relation pins} {
  global check_name stem
  set pins [lsort -unique $pins]
  if {[llength $pins] == 0} {
    puts "$check_name: $stem: $clock $relation: no registers: FAIL"
    incr ::failures
    return
  }
  lassign [window $pins] low high mean
  puts [format "%s: %s: %s %s: %d clock pins %.1f to %.1f ps, mean %.1f ps, spread %.1f ps without derates (not judged)" \
    $check_name $stem $clock $relation [llength $pins] $low $high $mean [expr {$high - $low}]]
}

set arrival {}
set members {}
set clock_pin {}
foreach pin $registers {
  set value [get_property [get_pins $pin] arrival_max_rise]
  dict set arrival $pin $value
  dict set clock_pin "[register_name $pin] [dict get $clock_of $pin]" $pin
  dict lappend members "[dict get $clock_of $pin] [dict get $part_of $pin]" $pin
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
  global arrival clock_pin
  set result {}
  foreach path $paths {
    set clock [get_name [get_property $path startpoint_clock]]
    if {[get_name [get_property $path endpoint_clock]] ne $clock} {
      continue
    }
    set launch ""
    set start [get_property $path startpoint]
    if {![is_port $start]} {
      set key "[get_full_name [get_cells -of_objects $start]] $clock"
      if {[dict exists $clock_pin $key]} {
        set launch [dict get $clock_pin $key]
      }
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

# Find the registers on each stripe's port paths
# Every path through a stripe's data pins is kept, up to 100 into each
# endpoint, so both sides of each port are seen.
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
puts "$check_name: $stem: finding the port registers"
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

  # Print each part on its own
  foreach part [expr {$level eq "stripe" ? "stripe" : [concat top $stripes]}] {
    if {$level eq "views" && $part ne "top"} {
      continue
    }
    set pins [expr {[dict exists $members "$clock $part"] ? [dict get $members "$clock $part"] : {}}]
    spread $clock [expr {[string match u_stripe* $part] ? "within $part" : "within the $part"}] $pins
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

  # Print the registers on each side of every stripe's ports
  foreach instance $stripes {
    set outside {}
    set inner {}
    foreach pair [concat [ends [dict get $port_setup $instance] $clock] [ends [dict get $port_hold $instance] $clock]] {
      if {$level eq "bridge" && ([lindex $pair 0] eq "" || [lindex $pair 1] eq "")} {
        continue
      }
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
      spread $clock "across $instance's ports" [concat $outside $inner]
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
    set early_view [dict get $insertion "$clock min rise"]
    set late_view [dict get $insertion "$clock max rise"]
    set top_ports [lsearch -all -inline -regexp -not $outside {^u_stripe\d/}]
    if {[llength $top_ports] == 0} {
      puts "$check_name: $stem: $clock $instance: no top register on its port paths: FAIL"
      incr failures
      continue
    }
    lassign [window $top_ports] low high mean
    set centred [expr {($low + $high) / 2.0 - ($early_view + $late_view) / 2.0}]
    set total [expr {max($high, $pin_arrival + $late_view) - min($low, $pin_arrival + $early_view)}]
    puts [format "%s: %s: %s %s: pin arrival %.1f ps, view insertion %.1f to %.1f ps, so registers %.1f to %.1f ps" \
      $check_name $stem $clock $instance $pin_arrival $early_view $late_view [expr {$pin_arrival + $early_view}] [expr {$pin_arrival + $late_view}]]
    puts [format "%s: %s: %s %s: %d top port registers %.1f to %.1f ps, mean %.1f ps, spread with the view %.1f ps (not judged), pin arrival %.1f ps would centre the view" \
      $check_name $stem $clock $instance [llength $top_ports] $low $high $mean $total $centred]
  }
}

if {$failures} {
  puts "$check_name: $stem: $failures failed"
  puts "$check_name: $stem: FAIL"
  exit 1
}
puts "$check_name: $stem: PASS"
