# Bridge after the clock tree

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the output net of an instance
proc bridge_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Return the driver of a net, or an empty string
proc bridge_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the mean clock arrival of pins, as {late ps early ps}
# Late is the slow corner's and early the fast corner's.
proc bridge_arrival {pins} {
  set late 0.0
  set early 0.0
  foreach pin $pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set count [llength $pins]
  return [list late [expr {$late / $count}] early [expr {$early / $count}]]
}

# Return the centre of a pin or a port in DBU
proc bridge_point {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  return [list $x $y]
}

# Drive pins from a net through a new chain of buffers, and return the chain
# The buffers are spread evenly from the start to the end point. A chain built
# before for the same pins is given as old and is removed first.
proc bridge_drive {name feed sinks start end stages master old} {
  set block [ord::get_db_block]
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $old {
    set net [bridge_output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }

  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 944 "No master $master"
  }
  lassign $start start_x start_y
  lassign $end end_x end_y
  set net $feed
  set chain {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $cell ${name}_$stage]
    set x [expr {round($start_x + ($end_x - $start_x) * double($stage) / $stages)}]
    set y [expr {round($start_y + ($end_y - $start_y) * double($stage) / $stages)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend chain $buffer
    set net $output
  }
  foreach iterm $sinks {
    $iterm connect $net
  }
  return $chain
}

# Return the mean of the Liberty clock tree path of a stripe's clk pin
# This is the view's insertion from the pin to the stripe's own registers,
# midway between its earliest and latest register.
proc bridge_stripe_insertion {file} {
  if {![file readable $file]} {
    utl::error FLW 945 "Cannot read the stripe view $file"
  }
  set stream [open $file r]
  set text [read $stream]
  close $stream
  if {![regexp {pin\("clk"\)\s*\{(.*?)\n    \}} $text -> group]} {
    utl::error FLW 946 "$file has no clk pin"
  }
  set values {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $group -> value]} {
      utl::error FLW 947 "$file gives no ${side}_clock_tree_path on clk"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Find the clock port, the stripes and the registers
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_point [bridge_point $clock_port]
set stripes {}
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "stripe"} {
    regexp {([0-9])$} [$inst getName] -> index
    lappend stripes [list $index $inst]
  } elseif {$master in {fakeregfile_64x64 fakeram7_128x64}} {
    lappend memories $inst
  }
}
set stripes [lsort -integer -index 0 $stripes]
if {[llength $stripes] != 4 || [llength $memories] != 3} {
  utl::error FLW 948 "Expected 4 stripes and 3 memories"
}
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers $pin
  }
}
set register_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots $iterm
  }
}
if {![llength $register_roots]} {
  utl::error FLW 949 "The tree left nothing on clk"
}

# Branch the stripes off the port
# One root buffer beside the port feeds a west and an east trunk, each ending
# midway between the clk pins of two stripes, so the four pins are reached
# through the same three stages over about the same length of wire.
set trunk_master BUFx12f_ASAP7_75t_R
set stripe_pins {}
set pin_points {}
foreach entry $stripes {
  set iterm [[lindex $entry 1] findITerm clk]
  if {[$iterm getNet] ne "NULL"} {
    utl::error FLW 950 "[[lindex $entry 1] getName] is still on a clock net"
  }
  lappend stripe_pins $iterm
  lappend pin_points [bridge_point $iterm]
}
lassign $port_point port_x port_y
set root_point [list $port_x [expr {$port_y + [ord::microns_to_dbu 3.0]}]]
set stripe_root [bridge_drive clkbuf_stripe_root $clock_net {} $port_point $root_point 1 $trunk_master {}]
set stripe_root_net [bridge_output_net [lindex $stripe_root 0]]
set below [ord::microns_to_dbu 4.0]
foreach side {west east} pair {{0 1} {2 3}} {
  lassign [lindex $pin_points [lindex $pair 0]] first_x first_y
  lassign [lindex $pin_points [lindex $pair 1]] second_x second_y
  set end [list [expr {($first_x + $second_x) / 2}] [expr {min($first_y, $second_y) - $below}]]
  set sinks [list [lindex $stripe_pins [lindex $pair 0]] [lindex $stripe_pins [lindex $pair 1]]]
  bridge_drive clkbuf_stripe_$side $stripe_root_net $sinks $root_point $end 2 $trunk_master {}
}

# Give each memory the nearest clock gate's feed
# Clock gates stand beside their registers all over the strip, and their clk
# nets arrive well ahead of the registers.
set feeds {}
set pending [list $clock_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_stripe* [$inst getName]]} {
      continue
    }
    if {[string match BUF* $master]} {
      set output [bridge_output_net $inst]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[string match ICG* $master]} {
      lappend feeds $iterm
    }
  }
}
if {![llength $feeds]} {
  utl::error FLW 951 "No ungated clk net feeds a clock gate"
}
set banks {}
foreach inst $memories {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend pins $iterm
    }
  }
  lassign [bridge_point [lindex $pins 0]] pin_x pin_y
  set nearest ""
  set best 0
  foreach feed $feeds {
    lassign [bridge_point $feed] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $feed
      set best $distance
    }
  }

  # End the chain clear of the memory's halo, on its pin side
  set box [$inst getBBox]
  set offset [ord::microns_to_dbu 2.5]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set end_x [expr {[$box xMax] + $offset}]
  } else {
    set end_x [expr {[$box xMin] - $offset}]
  }
  set clock_pins [lmap iterm $pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  dict set banks $name [dict create inst $inst pins $pins clock_pins $clock_pins \
    feed $nearest start [bridge_point $nearest] end [list $end_x $pin_y] chain {} stages 2 error {} done 0]
}

# Clock the memories with the registers
# Each chain is lengthened or shortened by one stage while that brings the
# memory closer to the registers' mean arrival at both corners.
dict for {name bank} $banks {
  dict set banks $name chain [bridge_drive clkbuf_memory_$name [[dict get $bank feed] getNet] \
    [dict get $bank pins] [dict get $bank start] [dict get $bank end] 2 BUFx4_ASAP7_75t_R {}]
}
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set mean [bridge_arrival $registers]
  set changed 0
  dict for {name bank} $banks {
    if {[dict get $bank done]} {
      continue
    }
    set latency [bridge_arrival [lindex [dict get $bank clock_pins] 0]]
    set error 0
    set late 0
    foreach side {late early} {
      set offset [expr {[dict get $latency $side] - [dict get $mean $side]}]
      set error [expr {max($error, abs($offset))}]
      set late [expr {$late + $offset}]
    }
    set stages [dict get $bank stages]
    set previous [dict get $bank error]

    # Go back one stage once a change made it worse
    if {$previous ne "" && $error >= [lindex $previous 1]} {
      set stages [lindex $previous 0]
      dict set bank done 1
    } else {
      dict set bank error [list $stages $error]
      set stages [expr {$late > 0 ? $stages - 1 : $stages + 1}]
      if {$stages < 1 || $stages > 8} {
        set stages [dict get $bank stages]
        dict set bank done 1
      }
    }
    if {$stages != [dict get $bank stages]} {
      dict set bank chain [bridge_drive clkbuf_memory_$name [[dict get $bank feed] getNet] \
        [dict get $bank pins] [dict get $bank start] [dict get $bank end] $stages BUFx4_ASAP7_75t_R \
        [dict get $bank chain]]
      dict set bank stages $stages
      set changed 1
    }
    dict set banks $name $bank
  }
  if {!$changed} {
    break
  }
}

# Balance the registers against the stripes' own registers
# The stripes' registers are clocked one view insertion after their clk pins.
# A chain of buffers ahead of whichever side is early, the tree's root or the
# stripes' root buffer, brings both to the same time, at each corner by its
# own view.
set views $::env(STRIPE_VIEWS)
set insertion [dict create \
  late [bridge_stripe_insertion $views/stripe_slow.lib] \
  early [bridge_stripe_insertion $views/stripe_fast.lib]]
set stripe_clock_pins [lmap entry $stripes {get_pins [[lindex $entry 1] getName]/clk}]

# Return how far the registers are behind the stripes' registers, as {late ps early ps}
proc bridge_offset {registers stripe_clock_pins insertion} {
  estimate_parasitics -placement
  set mean [bridge_arrival $registers]
  set pins [bridge_arrival $stripe_clock_pins]
  set offset {}
  foreach side {late early} {
    dict set offset $side [expr {[dict get $mean $side] - [dict get $pins $side] - [dict get $insertion $side]}]
  }
  return $offset
}

set offset [bridge_offset $registers $stripe_clock_pins $insertion]
utl::info FLW 957 [format "Registers %.1f ps late and %.1f ps early behind the stripes' registers before balancing" \
  [dict get $offset late] [dict get $offset early]]
if {[dict get $offset late] > 0} {
  set delayed stripes
  set sinks [list [[lindex $stripe_root 0] findITerm A]]
  set end $root_point
} else {
  set delayed registers
  set sinks $register_roots
  set end [bridge_point [lindex $register_roots 0]]
}
set delay_master BUFx4_ASAP7_75t_R
set chain {}
set tried [dict create 0 $offset]
set chain [bridge_drive clkbuf_delay $clock_net $sinks $port_point $end 4 $delay_master $chain]
dict set tried 4 [bridge_offset $registers $stripe_clock_pins $insertion]
set step [expr {([dict get $tried 4 late] - [dict get $tried 0 late]) / 4.0}]
if {$step == 0 || $step * [dict get $tried 0 late] > 0} {
  utl::error FLW 952 "A delay stage ahead of the $delayed does not close the offset"
}
set guess [expr {max(1, min(60, round(-[dict get $tried 0 late] / $step)))}]
foreach stages [list [expr {$guess - 1}] $guess [expr {$guess + 1}]] {
  if {$stages < 1 || [dict exists $tried $stages]} {
    continue
  }
  set chain [bridge_drive clkbuf_delay $clock_net $sinks $port_point $end $stages $delay_master $chain]
  dict set tried $stages [bridge_offset $registers $stripe_clock_pins $insertion]
}
set best ""
dict for {stages offset} $tried {
  set error [expr {max(abs([dict get $offset late]), abs([dict get $offset early]))}]
  if {$best eq "" || $error < [lindex $best 1]} {
    set best [list $stages $error]
  }
}
set stages [lindex $best 0]
set chain [bridge_drive clkbuf_delay $clock_net $sinks $port_point $end $stages $delay_master $chain]
set offset [bridge_offset $registers $stripe_clock_pins $insertion]
utl::info FLW 953 [format "The %s are delayed by %d buffers, registers %.1f ps late and %.1f ps early behind the stripes' registers" \
  $delayed $stages [dict get $offset late] [dict get $offset early]]

# Report every branch against the registers
set mean [bridge_arrival $registers]
utl::info FLW 954 [format "Registers %.1f ps late and %.1f ps early, stripe insertion %.1f and %.1f" \
  [dict get $mean late] [dict get $mean early] [dict get $insertion late] [dict get $insertion early]]
foreach pin $stripe_clock_pins {
  set latency [bridge_arrival $pin]
  utl::info FLW 955 [format "Stripe pin %s at %.1f ps late and %.1f ps early" \
    [get_full_name $pin] [dict get $latency late] [dict get $latency early]]
}
dict for {name bank} $banks {
  set latency [bridge_arrival [lindex [dict get $bank clock_pins] 0]]
  utl::info FLW 956 [format "Memory %s clocked through %d buffers, %.1f ps late and %.1f ps early" \
    $name [dict get $bank stages] [dict get $latency late] [dict get $latency early]]
}

# Legalise the new buffers
global_connect
detailed_placement
estimate_parasitics -placement

# Measure the port budgets against the built tree
# The constraints were read with ideal clocks, so every port still counts
# from the clock source. Reading them again with the tree built refers each
# port to the register nearest the mean clock arrival.
set ::clock_tree_built 1
source $::env(BRIDGE_SDC)
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

# Free the port buffers for repair
# Hold repair of a scan input inserts its buffer at the port, which fails on a
# dont_touch port buffer (RSZ-3009). The ports are checked for their buffers
# after the repair.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
    }
  }
}

# Free the hold buffer cells
# An HB cell gives several times the delay of a BUFx2 for its area, so the
# scan links between leaf clusters need far fewer cells. They stay barred in
# synthesis and placement with the other weak cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair setup and hold against the tree
# The resizer stops at a fifth of the cell count in new buffers, which the
# first hold repair of the top passed, so the bound is raised.
repair_timing_helper -hold_margin $::env(BRIDGE_CTS_HOLD_MARGIN) -max_buffer_percent 35
source flow/scripts/bridge_port_check.tcl

# Legalise the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree
report_worst_slack -max
report_worst_slack -min
report_tns
