# Bridge: end each scan chain beside its scan_out port
#
# The top's scan ports stand together at the middle of the south edge, while
# each chain's share of the tree walk (flow/scripts/scan_reorder.tcl) lies in
# one part of the strip. A chain whose share lies at one end of the die then
# ends up to about 250 um from its port, and a scan output keeps only half
# the period in func, from the registers' mean clock arrival.
#
# For each chain whose last flip-flop stands farther than
# BRIDGE_SCAN_END_REACH um from its port, the flip-flop of the same clock
# nearest the port becomes the chain's last, if it is nearer than the present
# one, ends no chain and is no synchroniser stage. Its own chain closes
# around the gap. The two new links join leaves of the tree; shift runs at
# the scan clock of 100 MHz, and the tree step's repair that follows gives
# them their hold buffers. Sourced after scan_reorder.tcl, whose procedures
# and chain lists it reads.

namespace eval scan_ends {
  variable block [ord::get_db_block]
}

# Return the middle of a scan_out port in database units
proc scan_ends::port_point {index} {
  variable block
  set box [[$block findBTerm "scan_out\[$index\]"] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return an instance's distance from a point in database units
proc scan_ends::distance {inst point} {
  lassign [$inst getLocation] x y
  lassign $point px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

set scan_ends::reach [ord::microns_to_dbu $::env(BRIDGE_SCAN_END_REACH)]
set scan_ends::moved 0
dict for {clock indices} $scan_order::chains_of {
  set chains {}
  set ends {}
  foreach index $indices {
    set chain [scan_order::trace $index]
    dict set chains $index $chain
    lappend ends [lindex $chain end]
  }
  set before [llength [concat {*}[dict values $chains]]]

  foreach index $indices {
    set chain [dict get $chains $index]
    set end [lindex $chain end]
    set point [scan_ends::port_point $index]
    set end_distance [scan_ends::distance $end $point]
    if {$end_distance <= $scan_ends::reach} {
      continue
    }

    # Find the nearest flip-flop that may end the chain
    set best ""
    set best_distance $end_distance
    dict for {owner members} $chains {
      foreach inst $members {
        if {$inst in $ends || [dict exists $scan_order::second_of $inst] || $inst in $scan_order::seconds} {
          continue
        }
        set distance [scan_ends::distance $inst $point]
        if {$distance < $best_distance} {
          set best $inst
          set best_distance $distance
          set best_owner $owner
        }
      }
    }
    if {$best eq ""} {
      utl::warn FLW 954 [format "Chain %d keeps its end %.1f um from its port" $index \
        [ord::dbu_to_microns $end_distance]]
      continue
    }

    # Close the owner's chain around the flip-flop
    # The flip-flop ends no chain, so a flip-flop follows it.
    set owner_chain [dict get $chains $best_owner]
    set position [lsearch -exact $owner_chain $best]
    set feed [[$best findITerm SI] getNet]
    set next_si [[lindex $owner_chain [expr {$position + 1}]] findITerm SI]
    $next_si disconnect
    $next_si connect $feed
    dict set chains $best_owner [lreplace $owner_chain $position $position]

    # Hang it after the chain's last flip-flop and feed the port from it
    # The pin that feeds the port is read while the chain still ends on
    # its old flip-flop.
    set chain [dict get $chains $index]
    set last_pin [scan_order::output_pin $index]
    set si [$best findITerm SI]
    $si disconnect
    $si connect [[$end findITerm QN] getNet]
    $last_pin disconnect
    $last_pin connect [[$best findITerm QN] getNet]
    dict set chains $index [concat $chain [list $best]]
    set ends [lreplace $ends [lsearch -exact $ends $end] [lsearch -exact $ends $end] $best]
    incr scan_ends::moved
    utl::info FLW 953 [format "Chain %d ends on %s from chain %d, %.1f um from its port (was %.1f um)" \
      $index [$best getName] $best_owner [ord::dbu_to_microns $best_distance] \
      [ord::dbu_to_microns $end_distance]]
  }

  # Trace every chain again through its ports
  set after 0
  foreach index $indices {
    set chain [scan_order::trace $index]
    if {$chain ne [dict get $chains $index]} {
      utl::error FLW 955 "Chain $index does not trace as it was stitched"
    }
    if {[llength $chain] > $::env(SCAN_CHAIN_LIMIT)} {
      utl::warn FLW 938 "Chain $index holds [llength $chain] flip-flops, over $::env(SCAN_CHAIN_LIMIT)"
    }
    set last_pin [scan_order::output_pin $index]
    if {[[$last_pin getNet] getName] ne [[[[lindex $chain end] findITerm QN] getNet] getName]} {
      utl::error FLW 956 "scan_out\[$index\] is not fed from its chain's last flip-flop"
    }
    incr after [llength $chain]
  }
  if {$after != $before} {
    utl::error FLW 957 "The $clock chains hold $after flip-flops after the moves, $before before"
  }
}
utl::info FLW 958 "Moved $scan_ends::moved chain ends beside their ports"
