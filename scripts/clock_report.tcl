# Clock latency and skew of one level

set check_name clock-report
source scripts/timing_load.tcl
set budget [setting CLOCK_SKEW_BUDGET]
set failures 0
if {$level eq "bridge" && [setting TIMING_ESTIMATED 0]} {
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

# Return the lowest and highest latency of a list of pins
proc spread {pins} {
  set values {}
  foreach pin $pins {
    lappend values [dict get $::latency $pin]
  }
  if {[llength $values] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc describe {name pins} {
  set range [spread $pins]
  if {$range eq ""} {
    return "no $name"
  }
  return [format "%d %s %.1f to %.1f ps" [llength $pins] $name {*}$range]
}

# Find the memories' clock pins
set memory_pins {}
foreach memory [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $memory] {
    if {[get_property $pin is_register_clock]} {
      lappend memory_pins $pin
    }
  }
}

set file [open $out/latency_${level}_${mode}_$corner.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]

  # Collect the flip-flops' and memories' clock pins of this clock
  set flops {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $reference] && ![string match fake* $reference]} {
      lappend flops $pin
    }
  }
  set memories {}
  foreach pin $memory_pins {
    if {$name in [lmap other [get_property $pin clocks] {get_name $other}]} {
      lappend memories $pin
    }
  }

  # Read the latency at each pin
  set ::latency {}
  set unclocked 0
  foreach kind {flops memories} {
    set timed {}
    foreach pin [set $kind] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        incr unclocked
        continue
      }
      dict set ::latency $pin $arrival
      lappend timed $pin
      puts $file [format "%s %s %.1f" $name [get_full_name $pin] $arrival]
    }
    set $kind $timed
  }
  if {[llength $flops] == 0} {
    puts "$check_name: $stem: $name reaches no flip-flop: FAIL"
    incr failures
    continue
  }
  if {$unclocked} {
    puts "$check_name: $stem: $name: $unclocked clock pins without an arrival: FAIL"
    incr failures
  }

  # Report each part and judge the skew over all of them
  puts "$check_name: $stem: $name latency: [describe flip-flops $flops], [describe memories $memories]"
  if {$level eq "bridge"} {
    set top_flops {}
    set stripe_flops {}
    foreach pin $flops {
      if {[regexp {^u_stripe\d+/} [get_full_name $pin]]} {
        lappend stripe_flops $pin
      } else {
        lappend top_flops $pin
      }
    }
    puts "$check_name: $stem: $name latency: top [describe flip-flops $top_flops], stripes [describe flip-flops $stripe_flops]"
  }
  lassign [spread [concat $flops $memories]] low high
  set skew [expr {$high - $low}]
  set verdict [expr {$skew <= $budget ? "pass" : "FAIL"}]
  puts [format "%s: %s: %s skew %.1f ps, insertion %.1f ps, budget %.1f ps: %s" $check_name $stem $name $skew $high $budget $verdict]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}
close $file

if {$failures} {
  puts "$check_name: $stem: FAIL"
  exit 1
}
puts "$check_name: $stem: PASS"
