# Stripe pin placement

# List the ports that match a pattern, bus bits in index order
proc stripe_ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    set index 0
    regexp {\[([0-9]+)\]$} $name -> index
    lappend found [list $index $name]
  }
  set names {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# Order the ports from west to east
# The ring and scan chains enter at the west end and leave at the east end,
# toward the next stripe. Writes and requests come up from the top's taps under
# the middle of the edge, and pixel words leave toward the merge in the east.
set order {}
foreach pattern {
  ring_clk ring_rst_n core_rst_ring ring_in_valid ring_in_data*
  scan_en scan_in*
  wr_valid wr_last wr_skip wr_band* wr_addr* wr_data*
  wr_credit part_done*
  clk rst_n ring_rst_core
  rq_valid rq_seam rq_addr* rq_words* rq_credit
  grant_valid grant_words*
  out_valid out_data*
  scan_out*
  ring_out_valid ring_out_data*
} {
  set names [stripe_ports $pattern]
  if {![llength $names]} {
    utl::error FLW 911 "No port matches $pattern"
  }
  lappend order {*}$names
}

# Check that every signal port has a place
set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  if {[$bterm getName] ni $order} {
    utl::error FLW 912 "Port [$bterm getName] has no place on the south edge"
  }
}
if {$signal_ports != [llength $order]} {
  utl::error FLW 913 "Pin order lists [llength $order] ports for $signal_ports"
}

# Spread the pins evenly along the south edge on M5 tracks
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [expr {[ord::dbu_to_microns [$core xMin]] + 2.0}]
set right [expr {[ord::dbu_to_microns [$core xMax]] - 2.0}]
set step [expr {($right - $left) / ([llength $order] - 1)}]
set track_pitch 0.048
set track_offset 0.012
set position 0
foreach name $order {
  set x [expr {$left + $position * $step}]
  set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.288} -force_to_die_boundary
  incr position
}
utl::info FLW 914 "Placed [llength $order] pins on the south edge, [format %.3f $step] um apart"
