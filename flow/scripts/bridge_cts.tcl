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

# Return the clock-network loads of a net, leaving out dummy loads
# The tree builder's dummy loads have no output net.
proc bridge_clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]] && [bridge_output_net $inst] eq "NULL"} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# Return loads in groups whose members are chained within a distance in DBU
proc bridge_groups {loads gap} {
  set points {}
  foreach iterm $loads {
    lappend points [bridge_point $iterm]
  }
  set count [llength $loads]
  set group_of [lrepeat $count -1]
  set groups {}
  for {set first 0} {$first < $count} {incr first} {
    if {[lindex $group_of $first] >= 0} {
      continue
    }
    set index [llength $groups]
    lset group_of $first $index
    set members [list $first]
    set pending [list $first]
    while {[llength $pending]} {
      set pending [lassign $pending current]
      lassign [lindex $points $current] x y
      for {set other 0} {$other < $count} {incr other} {
        if {[lindex $group_of $other] >= 0} {
          continue
        }
        lassign [lindex $points $other] other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) <= $gap} {
          lset group_of $other $index
          lappend members $other
          lappend pending $other
        }
      }
    }
    lappend groups [lmap member $members {lindex $loads $member}]
  }
  return $groups
}

# Return the centre of a group of pins in DBU
proc bridge_centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [bridge_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Return the source of a clock net, its clock gate or port, with the number
# of buffers and of inverters on the way
proc bridge_clock_source {net} {
  set stages 0
  set inverters 0
  while 1 {
    set driver [bridge_driver $net]
    if {$driver eq ""} {
      return [list [$net getName] $stages $inverters]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return [list [$inst getName] $stages $inverters]
    }
    incr stages
    if {![string match BUF* $master]} {
      incr inverters
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return [list [$inst getName] $stages $inverters]
    }
    set net $next
  }
}

# Split clock nets whose loads stand in separate groups
# The tree builder's sink clustering joins groups of registers far apart into
# one leaf, whatever cluster size and diameter it is given: in run 12 a leaf
# of the south strip spanned 140 um, and its far registers saw 149 ps of clock
# slew at TT. Where a net's slew at the slow corner is over the limit, its
# driver moves to the centre of its largest group, and each other group joins
# the nearest net with the same clock gate or port and the same number of
# stages. A group with no such net near it gets a copy of the driver at its
# own centre, fed from the driver's input, so it keeps its number of stages.
set group_gap [ord::microns_to_dbu $::env(BRIDGE_CLOCK_GROUP_GAP)]
set slew_limit $::env(BRIDGE_CLOCK_SLEW)
set split_count 0
set split_copies {}
set split_nets {}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [bridge_driver $net]
  if {$driver eq ""} {
    continue
  }
  set driver_inst [$driver getInst]
  if {![regexp {^(BUF|INV|CKINV)} [[$driver_inst getMaster] getName]]} {
    continue
  }
  set loads [bridge_clock_loads $net]
  set sequential 0
  foreach iterm $loads {
    if {[regexp {^(SDFH|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      incr sequential
    }
  }
  if {$sequential == 0} {
    continue
  }
  set slew 0.0
  foreach iterm $loads {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {$slew <= $slew_limit} {
    lappend leaves [list $net [bridge_clock_source $net] [bridge_point $driver]]
    continue
  }
  set groups [bridge_groups $loads $group_gap]
  if {[llength $groups] > 1} {
    lappend split_nets [list $net $driver_inst $groups $slew]
  } else {
    utl::warn FLW 965 [format "Clock net %s reaches %.1f ps of slew in one group of %d loads" \
      [$net getName] $slew [llength $loads]]
  }
}

foreach entry $split_nets {
  lassign $entry net driver_inst groups slew
  set groups [lsort -command {apply {{first second} {expr {[llength $second] - [llength $first]}}}} $groups]
  set input_net ""
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input_net [$iterm getNet]
      set input_name [[$iterm getMTerm] getName]
    }
  }
  if {$input_net eq ""} {
    utl::error FLW 960 "Clock driver [$driver_inst getName] has no input net"
  }
  set master [$driver_inst getMaster]

  # Move the driver and the dummy loads to the largest group
  lassign [bridge_centre [lindex $groups 0]] x y
  $driver_inst setLocation $x $y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkload* [$inst getName]]} {
      $inst setLocation $x $y
    }
  }

  # Hang each other group on the nearest net of its level, or on a copy of the driver
  set source [bridge_clock_source $net]
  set moved 0
  foreach group [lrange $groups 1 end] {
    lassign [bridge_centre $group] x y
    set nearest ""
    set best 0
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_source leaf_point
      if {$leaf_source ne $source} {
        continue
      }
      lassign $leaf_point leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf_net
        set best $distance
      }
    }
    if {$nearest ne "" && $best <= 2 * $group_gap} {
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $nearest
      }
      incr moved
      continue
    }
    incr split_count
    set copy [odb::dbInst_create $block $master clkbuf_split_$split_count]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set output [odb::dbNet_create $block clknet_split_$split_count]
    $output setSigType CLOCK
    [$copy findITerm $input_name] connect $input_net
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    lappend split_copies $copy
  }
  utl::info FLW 961 [format "Split clock net %s (%.1f ps) into %d groups of %s loads, %d moved to other nets" \
    [$net getName] $slew [llength $groups] [join [lmap group $groups {llength $group}] ", "] $moved]
}
estimate_parasitics -placement
utl::info FLW 962 "Added $split_count clock drivers to split wide clock nets"

# Bring each leaf's driver to its flip-flops
# The tree builder leaves the drivers of small gated leaves where its
# branches meet, up to 67 um from their flip-flops. The slew check above reads
# those leaves on placement estimates, which gave 34 ps where run 23's routed
# top read 65 ps at SS and 62 ps at TT against the 60 ps limit (u_parser's
# current_last_line and current_last_group, run record 016). A leaf whose
# loads are all flip-flops has its driver and dummy loads moved to the centre
# of the flip-flops when they stand further than BRIDGE_CLOCK_DRIVER_REACH
# from it. The driver's input net, which then carries the distance to one
# pin, is buffered by the long-wire repair below.
set reach [ord::microns_to_dbu $::env(BRIDGE_CLOCK_DRIVER_REACH)]
set brought 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [bridge_driver $net]
  if {$driver eq ""} {
    continue
  }
  set driver_inst [$driver getInst]
  if {![regexp {^(BUF|INV|CKINV)} [[$driver_inst getMaster] getName]]} {
    continue
  }
  set loads [bridge_clock_loads $net]
  if {[llength $loads] == 0} {
    continue
  }
  set flops 1
  foreach iterm $loads {
    if {![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set flops 0
    }
  }
  if {!$flops} {
    continue
  }
  lassign [bridge_centre $loads] x y
  lassign [bridge_point $driver] driver_x driver_y
  set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  if {$distance <= $reach} {
    continue
  }
  $driver_inst setLocation $x $y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkload* [$inst getName]]} {
      $inst setLocation $x $y
    }
  }
  incr brought
  utl::info FLW 968 [format "Moved clock driver %s %.1f um to the centre of its %d flip-flops" \
    [$driver_inst getName] [ord::dbu_to_microns $distance] [llength $loads]]
}
utl::info FLW 969 "Moved $brought clock drivers to their flip-flops"
estimate_parasitics -placement

# Buffer the long wires that the copies left on their input nets
# The tree is built without this repair, which had put a buffer ahead of each
# far register and left it 70 ps late.
repair_clock_nets
estimate_parasitics -placement

# Find the registers on port paths
# The scan enable is held by case analysis in both sign-off modes, so it
# starts no path.
set port_cells {}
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
      dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}

# Return the register clock pins behind a clock gate or buffer
proc bridge_branch_registers {driver} {
  set pins {}
  set pending [list [bridge_output_net $driver]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [bridge_clock_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend pins $iterm
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [bridge_output_net $inst]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $pins
}

# Bring the branches of port registers to the registers' mean arrival
# The tree builder balances gated branches against the register tree only
# coarsely: in run 12 the gate of the timing generator's line registers came
# 69 ps after the mean at SS, and the last flip-flop of a scan chain missed
# the port window. Each clock gate or split copy that clocks a port register
# is moved up its clock path one stage at a time when late, and gets delay
# buffers ahead of it when early, while that brings its registers closer to
# the mean at both corners.
set branch_window $::env(BRIDGE_BRANCH_SKEW)
set all_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend all_pins $pin
  }
}
set branches [dict create]
set branch_drivers $split_copies
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend branch_drivers $inst
  }
}
foreach inst $branch_drivers {
  set registers [bridge_branch_registers $inst]
  if {![llength $registers]} {
    continue
  }
  set first [[lindex $registers 0] getInst]
  set clocks [get_property [get_pins [$first getName]/CLK] clocks]
  if {$clocks eq ""} {
    utl::error FLW 966 "[$first getName] behind [$inst getName] has no clock"
  }
  if {[get_name $clocks] ne "clk"} {
    continue
  }
  set names [lmap iterm $registers {string map {\\ {}} [[$iterm getInst] getName]}]
  set on_ports [llength [lmap name $names {if {[dict exists $port_cells $name]} {set name} else continue}]]
  if {!$on_ports} {
    continue
  }
  set clock_pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set ancestors [list [$clock_pin getNet]]
  while 1 {
    set driver [bridge_driver [lindex $ancestors end]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    lappend ancestors [$input getNet]
  }
  set pins [lmap iterm $registers {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  dict set branches [$inst getName] [dict create inst $inst clock_pin $clock_pin pins $pins ancestors $ancestors \
    position 0 best {} chain {} done 0 ports $on_ports]
}

# Hang a branch's clock pin at a position on its path
# Zero is the tree's own net, a negative position the net that many buffers
# further up, and a positive one a chain of that many delay buffers.
proc bridge_branch_tap {name branch position} {
  set clock_pin [dict get $branch clock_pin]
  set feed [lindex [dict get $branch ancestors] 0]
  if {$position > 0} {
    set point [bridge_point $clock_pin]
    return [bridge_drive clkbuf_branch_$name $feed [list $clock_pin] $point $point $position \
      BUFx4_ASAP7_75t_R [dict get $branch chain]]
  }
  $clock_pin disconnect
  foreach inst [dict get $branch chain] {
    set net [bridge_output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  $clock_pin connect [lindex [dict get $branch ancestors] [expr {-$position}]]
  return {}
}

# Step every branch while its registers come closer to the mean
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set mean [bridge_arrival $all_pins]
  set changed 0
  dict for {name branch} $branches {
    if {[dict get $branch done]} {
      continue
    }
    set latency [bridge_arrival [dict get $branch pins]]
    set error 0
    set late 0
    foreach side {late early} {
      set offset [expr {[dict get $latency $side] - [dict get $mean $side]}]
      set error [expr {max($error, abs($offset))}]
      set late [expr {$late + $offset}]
    }
    set position [dict get $branch position]
    if {$round == 0} {
      utl::info FLW 963 [format "Branch %s (%d registers, %d on ports) %.1f ps from the mean" \
        $name [llength [dict get $branch pins]] [dict get $branch ports] $error]
    }

    # Go back to the best position once a step made it worse
    set best [dict get $branch best]
    if {$best ne "" && $error >= [lindex $best 1]} {
      set position [lindex $best 0]
      dict set branch done 1
    } elseif {$error <= $branch_window} {
      dict set branch done 1
    } else {
      dict set branch best [list $position $error]
      set position [expr {$late > 0 ? $position - 1 : $position + 1}]
      if {$position < 1 - [llength [dict get $branch ancestors]] || $position > 8} {
        set position [dict get $branch position]
        dict set branch done 1
      }
    }
    if {$position != [dict get $branch position]} {
      dict set branch chain [bridge_branch_tap $name $branch $position]
      dict set branch position $position
      set changed 1
    }
    dict set branches $name $branch
  }
  if {!$changed} {
    break
  }
}

# Report every branch against the mean
estimate_parasitics -placement
set mean [bridge_arrival $all_pins]
dict for {name branch} $branches {
  set latency [bridge_arrival [dict get $branch pins]]
  utl::info FLW 964 [format "Branch %s at position %d, %.1f ps late and %.1f ps early against the mean" \
    $name [dict get $branch position] [expr {[dict get $latency late] - [dict get $mean late]}] \
    [expr {[dict get $latency early] - [dict get $mean early]}]]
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
# midway between the clk pins of two stripes, and a buffer beside each pin
# ends its branch, so the four pins are reached through the same four stages
# over about the same length of wire.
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
  set trunk [bridge_drive clkbuf_stripe_$side $stripe_root_net $sinks $root_point $end 2 $trunk_master {}]

  # Give each clk pin a sharp edge
  # The stripe's views are written with an ideal edge at its clk pin. With the
  # trunk's last buffer driving both pins over about 69 um each, run 28 read
  # 101.5 ps of slew at u_stripe0/clk at FF: the stripe's first tree buffer
  # then took 37.5 ps in flat timing where the view counts 19.3, and a hold
  # path from scan_in[3] into stripe 0 read +14.1 ps on the views and -7.4 ps
  # flat. A buffer 4 um from each pin keeps the pin's edge near the view's.
  set trunk_net [bridge_output_net [lindex $trunk end]]
  foreach index $pair {
    lassign [lindex $pin_points $index] pin_x pin_y
    bridge_drive clkbuf_stripe_pin$index $trunk_net [list [lindex $stripe_pins $index]] $end \
      [list $pin_x [expr {$pin_y - $below}]] 1 $trunk_master {}
  }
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

# Keep the tree before its repair for the clock checks
write_db $::env(RESULTS_DIR)/4_0_cts_tree.odb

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
