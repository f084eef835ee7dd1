# Bridge clock structure

set block [ord::get_db_block]

proc structure_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 980 "No master $name"
  }
  return $master
}

# Place a clock buffer on a net and return its output net
proc structure_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [structure_master $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Build a binary tree of equal branches along the strip
# Each node drives its two children at plus and minus its span, and each child
# halves the span again, so every leaf is reached through the same buffers
# over the same length of wire. A tap is a pair of buffers on one net, one
# for the registers and one for the clock gates. Returns the leaves as
# {x net gate_net}, west to east.
proc structure_tree {name master x y span levels input {taps 0}} {
  set net [structure_buffer $name $master $x $y $input]
  if {$levels == 0} {
    set gate_net ""
    if {$taps} {
      set gate_net [structure_buffer ${name}_gate $master $x [expr {$y + 1.0}] $input]
    }
    return [list [list $x $net $gate_net]]
  }
  set half [expr {$span / 2.0}]
  set west [structure_tree ${name}_0 $master [expr {$x - $span}] $y $half [expr {$levels - 1}] $net $taps]
  set east [structure_tree ${name}_1 $master [expr {$x + $span}] $y $half [expr {$levels - 1}] $net $taps]
  return [concat $west $east]
}

proc structure_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Move every sink left on a clock port's net to its nearest tap
# A clock gate goes on the tap's gate buffer, which the tree builder leaves
# alone, so that the gate is clocked one stage below the tap.
proc structure_hang {port taps} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match clkstruct_* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [structure_point $iterm] x y
    set nearest ""
    set best 0
    set gate [string match ICG* [[[$iterm getInst] getMaster] getName]]
    foreach tap $taps {
      lassign $tap tap_x tap_y tap_net gate_net
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest [expr {$gate ? $gate_net : $tap_net}]
        set best $distance
      }
    }
    $iterm disconnect
    $iterm connect $nearest
    incr moved
  }
  return $moved
}

# Repeat a run from the root toward the spine's centre
# The run is cut into equal pieces of at most the reach, with a buffer at the
# start of each piece after the first. A root driving the 195 um to ring_clk's
# centre alone gives its far end about 360 ps of slew at TT, over the 320 ps
# limit, where the spine's branches of 138 um give at most about 150 ps.
# Returns the last net.
proc structure_reach {name master from to y reach input} {
  set length [expr {abs($to - $from)}]
  set pieces [expr {max(1, int(ceil($length / $reach)))}]
  set net $input
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set x [expr {$from + ($to - $from) * $piece / double($pieces)}]
    set net [structure_buffer ${name}$piece $master $x $y $net]
  }
  return $net
}

# Find the stripes' clock pins
set stripe_pins [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "stripe"} {
    continue
  }
  regexp {([0-9])$} [$inst getName] -> index
  foreach name {clk ring_clk} {
    dict set stripe_pins $name $index [$inst findITerm $name]
  }
}
foreach name {clk ring_clk} {
  if {[dict size [dict get $stripe_pins $name]] != 4} {
    utl::error FLW 979 "Expected four stripe pins on $name"
  }
}

# Build each clock's structure
# A root beside the port feeds a tree centred on the stripes' pins, whose
# second level stands under them. Each of those nodes feeds its stripe's pin
# buffer and the taps of the top's own registers around it: four taps at a
# quarter of the stripe pitch for clk, one for ring_clk.
set spine_y $::env(BRIDGE_SPINE_Y)
set master $::env(BRIDGE_SPINE_MASTER)
set pitch $::env(BRIDGE_STRIPE_PITCH)
set pin_gap 4.0
set reach $::env(BRIDGE_ROOT_REACH)
set ::structure_tap_nets {}
foreach clock {clk ring_clk} tap_levels {2 0} {
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]

  # Take the stripes off the port
  set pins [dict get $stripe_pins $clock]
  set xs {}
  dict for {index iterm} $pins {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    lappend xs [lindex [structure_point $iterm] 0]
  }

  set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set root_net [structure_buffer clkstruct_${clock}_root $master $port_x 3.0 [$port getNet]]
  set root_net [structure_reach clkstruct_${clock}_reach $master $port_x $centre 3.0 $reach $root_net]
  set nodes [structure_tree clkstruct_${clock}_node $master $centre $spine_y $pitch 2 $root_net]

  set taps {}
  foreach node $nodes index {0 1 2 3} {
    lassign $node x net
    set pin [dict get $pins $index]
    lassign [structure_point $pin] pin_x pin_y
    $pin connect [structure_buffer clkstruct_${clock}_pin$index $master $pin_x [expr {$pin_y - $pin_gap}] $net]
    foreach leaf [structure_tree clkstruct_${clock}_tap$index $master $x $spine_y [expr {$pitch / 4.0}] $tap_levels $net 1] {
      lassign $leaf tap_x tap_net gate_net
      lappend taps [list $tap_x $spine_y $tap_net $gate_net]
      lappend ::structure_tap_nets [$tap_net getName]
    }
  }
  set moved [structure_hang $clock $taps]
  utl::info FLW 981 [format "%s: root at %.1f um, nodes at %s um, %d taps, %d sinks moved to the taps" \
    $clock $port_x [join [lmap node $nodes {format %.1f [lindex $node 0]}] ", "] [llength $taps] $moved]
}

# Find the clock gates' nets
set ::structure_gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend ::structure_gate_nets [$net getName]
    }
  }
}
