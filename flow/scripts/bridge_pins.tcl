# Bridge pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_middle [expr {$die_right / 2.0}]

# List the ports that match a pattern, bus bits in index order
proc bridge_ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend found [list $index $name]
    }
  }
  if {![llength $found]} {
    utl::error FLW 971 "No port matches $pattern"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Put a pin on the track nearest a position along its edge
# South pins run on M5, east and west pins on M4.
set placed {}
set tracks {}
proc bridge_pin {name side position} {
  upvar placed placed tracks tracks
  set track [expr {round(($position - 0.012) / 0.048)}]
  if {[dict exists $tracks $side,$track]} {
    utl::error FLW 974 "$name would share a track with [dict get $tracks $side,$track]"
  }
  dict set tracks $side,$track $name
  if {$side eq "south"} {
    set x [expr {0.012 + $track * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.288} -force_to_die_boundary
  } else {
    set y [expr {0.012 + $track * 0.048}]
    set x [expr {$side eq "west" ? 0 : [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.288 0.024} -force_to_die_boundary
  }
  lappend placed $name
}

# Find the south strip under the stripes
set strip_top $die_top
set stripes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stripe"} {
    set strip_top [expr {min($strip_top, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
    lappend stripes $inst
  }
}

# Spread the link pins over the west edge of the strip, beside the decoder
set names [concat [bridge_ports link_valid] [bridge_ports link_start] [bridge_ports link_data*]]
set step [expr {($strip_top - 6.0) / ([llength $names] - 1)}]
set position 0
foreach name $names {
  bridge_pin $name west [expr {3.0 + $position * $step}]
  incr position
}

# Stack the pixel bus and the tearing pulse up the east edge
set names [concat [bridge_ports panel_te] [bridge_ports pix_valid] [bridge_ports pix_line*] \
  [bridge_ports pix_col*] [bridge_ports pix_data*]]
set step 0.48
set position 0
foreach name $names {
  bridge_pin $name east [expr {3.0 + $position * $step}]
  incr position
}

# Put each stripe's scan pins straight under the stripe's own
foreach inst $stripes {
  regexp {([0-9])$} [$inst getName] -> index
  set origin [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  foreach pin {scan_in scan_out} {
    for {set bit 0} {$bit < 9} {incr bit} {
      set mterm [[$inst getMaster] findMTerm "$pin\[$bit\]"]
      set box [$mterm getBBox]
      set x [expr {$origin + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      bridge_pin "$pin\[[expr {9 * $index + $bit}]\]" south $x
    }
  }
}

# Put the ring input at the west end of the south edge and its output at the east end
# The input starts east of stripe 0's scan inputs, which end near x = 21 um.
set position 0
foreach name [concat [bridge_ports ring_clk] [bridge_ports ring_rst_n] [bridge_ports ring_in_valid] [bridge_ports ring_in_data*]] {
  bridge_pin $name south [expr {24.0 + $position * 1.0}]
  incr position
}
set position 0
foreach name [concat [bridge_ports ring_out_valid] [bridge_ports ring_out_data*]] {
  bridge_pin $name south [expr {$die_right - 30.0 + $position * 1.0}]
  incr position
}

# Gather the clock, reset, scan enable and the top's own chains at the middle
# The 45 pins stand 0.5 um apart, between stripe 1's and stripe 2's scan pins.
set names [list clk rst_n scan_en]
for {set bit 36} {$bit < 57} {incr bit} {
  lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set position 0
foreach name $names {
  bridge_pin $name south [expr {$die_middle - 11.0 + $position * 0.5}]
  incr position
}

# Check that every signal port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    utl::error FLW 972 "Port [$bterm getName] has no place"
  }
}
utl::info FLW 973 "Placed [llength $placed] pins"
