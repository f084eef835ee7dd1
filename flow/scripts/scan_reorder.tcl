# Scan chain order along the clock tree

namespace eval scan_order {
  variable block [ord::get_db_block]
}

# Return the driving pin of a net, or an empty string
proc scan_order::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the output net of an instance, or NULL
proc scan_order::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc scan_order::is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc scan_order::is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc scan_order::is_clock_cell {inst} {
  return [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]
}

# Return the distance between two instances in um
proc scan_order::distance {from to} {
  lassign [$from getLocation] from_x from_y
  lassign [$to getLocation] to_x to_y
  return [ord::dbu_to_microns [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]]
}

# Return the flip-flop whose SI a net reaches, through buffers
proc scan_order::next_flop {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        set output [output_net $inst]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  if {[llength $found] > 1} {
    utl::error FLW 981 "Net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# Return the flip-flops of a chain in their present order
proc scan_order::trace {index} {
  variable block
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 982 "No scan_in\[$index\] net"
  }
  set chain {}
  set net [$bterm getNet]
  while {1} {
    set inst [next_flop $net]
    if {$inst eq ""} {
      break
    }
    if {$inst in $chain} {
      utl::error FLW 983 "Chain $index closes on itself at [$inst getName]"
    }
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return $chain
}

# Return the input pin that feeds scan_out from the chain's last flip-flop
proc scan_order::output_pin {index} {
  variable block
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set attach ""
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq ""} {
      break
    }
    set inst [$source getInst]
    if {[is_flop $inst]} {
      return $attach
    }
    if {![is_buffer $inst]} {
      break
    }
    set attach [$inst findITerm A]
    set net [$attach getNet]
  }
  utl::error FLW 984 "scan_out\[$index\] is not driven from a flip-flop through buffers"
}

# Return the mean late clock arrival of a list of clock pins, in ps
proc scan_order::arrival {iterms} {
  variable arrival_of
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [dict get $arrival_of $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Return the flip-flop clock pins below a net, in tree order
# Each child is a leaf's flip-flops or the subtree of a buffer or clock gate.
# The flip-flops of a leaf follow the nearest neighbour from its driver.
proc scan_order::walk {net} {
  set sinks {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
      continue
    }
    if {![is_clock_cell $inst]} {
      continue
    }
    set output [output_net $inst]
    if {$output eq "NULL"} {
      continue
    }
    set below [walk $output]
    if {[llength $below]} {
      lappend branches [list [arrival $below] $below]
    }
  }

  set order {}
  set x 0
  set y 0
  set source [driver $net]
  if {$source ne ""} {
    lassign [$source getAvgXY] found x y
  }
  set start_x $x
  set start_y $y
  if {[llength $sinks]} {
    while {[llength $sinks]} {
      set best 0
      set best_distance -1
      set position 0
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set iterm [lindex $sinks $best]
      set sinks [lreplace $sinks $best $best]
      lappend order $iterm
      lassign [$iterm getAvgXY] found x y
    }
    set order [list [list [arrival $order] $order]]
  }
  return [order [concat $order $branches] $start_x $start_y]
}

# Put the children of a net in order, from a point
# The nearest child within SCAN_ORDER_WINDOW ps of the latest one left comes
# next, so a link between siblings never rises by more than the window.
proc scan_order::order {children x y} {
  set result {}
  while {[llength $children]} {
    set latest [tcl::mathfunc::max {*}[lmap child $children {lindex $child 0}]]
    set best 0
    set best_distance -1
    set position 0
    foreach child $children {
      if {[lindex $child 0] >= $latest - $::env(SCAN_ORDER_WINDOW)} {
        lassign [[lindex $child 1 0] getAvgXY] found entry_x entry_y
        set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
      }
      incr position
    }
    set child [lindex $children $best]
    set children [lreplace $children $best $best]
    lappend result {*}[lindex $child 1]
    lassign [[lindex $child 1 end] getAvgXY] found x y
  }
  return $result
}

# Read the clock arrival of every register
set scan_order::arrival_of {}
foreach pin [all_registers -clock_pins] {
  dict set scan_order::arrival_of [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
}

# Read the chains of each clock and take their present members and ports
set scan_order::chains_of {}
foreach word $::env(SCAN_CHAINS) {
  if {[string is integer -strict $word]} {
    dict lappend scan_order::chains_of $scan_order::clock $word
  } else {
    set scan_order::clock $word
  }
}
set scan_order::members {}
set scan_order::second_of {}
set scan_order::ports {}
dict for {clock indices} $scan_order::chains_of {
  foreach index $indices {
    set chain [scan_order::trace $index]
    if {![llength $chain]} {
      utl::error FLW 986 "Chain $index is empty"
    }
    set first [[[lindex $chain 0] findITerm SI] getNet]
    dict set scan_order::ports $index [list $first [scan_order::output_pin $index]]
    set position 0
    foreach inst $chain {
      dict set scan_order::members $inst $clock
      if {[string match *sync.stage1* [$inst getName]]} {
        dict set scan_order::second_of $inst [lindex $chain [expr {$position + 1}]]
      }
      incr position
    }
  }
}
set scan_order::seconds [dict values $scan_order::second_of]

# Walk each clock's tree and cut its chains
# A scan link whose two flip-flops part high in the tree pays the early and
# late derates on every buffer below the common point, which at the fast
# corner is more than an SDFHx1's clock-to-output covers. The flip-flops of a
# leaf therefore follow each other, then those of the next branch. The walk is
# cut into equal chains, which keep their ports and their clock. A
# synchroniser's first stage stays directly ahead of its second, so its output
# reaches nothing but the second stage and a chain never ends on it.
set scan_order::file [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
dict for {clock indices} $scan_order::chains_of {
  set units {}
  foreach iterm [scan_order::walk [[$scan_order::block findBTerm $clock] getNet]] {
    set inst [$iterm getInst]
    if {![dict exists $scan_order::members $inst] || [dict get $scan_order::members $inst] ne $clock
        || $inst in $scan_order::seconds} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $scan_order::second_of $inst]} {
      lappend unit [dict get $scan_order::second_of $inst]
    }
    lappend units $unit
  }
  set total [llength [concat {*}$units]]
  set expected [llength [lsearch -all -exact [dict values $scan_order::members] $clock]]
  if {$total != $expected} {
    utl::error FLW 987 "The $clock tree reaches $total of its $expected chained flip-flops"
  }

  # Take each chain's share of the walk
  set count [llength $indices]
  set taken 0
  set start 0
  set chain 0
  foreach index $indices {
    incr chain
    set share [expr {($total * $chain) / $count}]
    set chain_units {}
    while {$start < [llength $units] && $taken < $share} {
      set unit [lindex $units $start]
      lappend chain_units $unit
      incr taken [llength $unit]
      incr start
    }

    # End the chain on its flip-flop nearest its scan_out port
    # In func the port keeps an output budget, and the tree order can leave
    # the last flip-flop far across the die from it. Only the link into the
    # moved unit joins two leaves.
    if {[env_var_equals SCAN_END_NEAR_PORT 1] && [llength $chain_units] > 1} {
      set port_box [[$scan_order::block findBTerm "scan_out\[$index\]"] getBBox]
      set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
      set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
      set best 0
      set best_distance -1
      set position 0
      foreach unit $chain_units {
        lassign [[lindex $unit end] getLocation] unit_x unit_y
        set distance [expr {abs($unit_x - $port_x) + abs($unit_y - $port_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set unit [lindex $chain_units $best]
      set chain_units [concat [lreplace $chain_units $best $best] [list $unit]]
      utl::info FLW 946 [format "Chain %d ends on %s, %.1f um from its port" $index \
        [[lindex $unit end] getName] [ord::dbu_to_microns $best_distance]]
    }
    dict set scan_order::order_of $index [concat {*}$chain_units]
  }
}

# Stitch every chain again
# Every SI is freed first, since flip-flops may change chains.
dict for {inst clock} $scan_order::members {
  [$inst findITerm SI] disconnect
}
dict for {clock indices} $scan_order::chains_of {
  foreach index $indices {
    lassign [dict get $scan_order::ports $index] net last_pin
    set order [dict get $scan_order::order_of $index]
    set length 0.0
    set previous ""
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$previous ne ""} {
        set length [expr {$length + [scan_order::distance $previous $inst]}]
      }
      set previous $inst
    }
    $last_pin disconnect
    $last_pin connect $net
    if {[llength [scan_order::trace $index]] != [llength $order]} {
      utl::error FLW 988 "Chain $index does not trace through its [llength $order] flip-flops"
    }
    if {[llength $order] > $::env(SCAN_CHAIN_LIMIT)} {
      utl::warn FLW 938 "Chain $index holds [llength $order] flip-flops, over $::env(SCAN_CHAIN_LIMIT)"
    }
    utl::info FLW 989 [format "Chain %d on %s: %d flip-flops, %.0f um between them" $index $clock [llength $order] $length]
    puts $scan_order::file "chain $index $clock [llength $order]"
    foreach inst $order {
      puts $scan_order::file "  [$inst getName]"
    }
  }
}
close $scan_order::file
