# Stripe bank placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

# Find the banks in index order
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {store\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 901 "Bank [$inst getName] has no index"
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 12} {
  utl::error FLW 902 "Expected 12 banks, found [llength $banks]"
}

set master [[lindex $banks 0 1] getMaster]
set bank_width [$master getWidth]
set bank_height [$master getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Read the routing grid around the bank pins
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] m4_origin m4_count m4_pitch
lassign [[$block findTrackGrid $m5] getGridPatternX 0] m5_origin m5_count m5_pitch

# Set the four columns
# Half 0 takes the two west columns and half 1 the two east ones. The west
# column of each pair is turned R180 and the east one MX, so that the pins of
# both face the channel between them and the address and control pins sit at
# the south end of every bank. The two inner columns stand back to back.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set gap [ord::microns_to_dbu [expr {2 * $::env(MACRO_ROWS_HALO_X)}]]
set columns [list \
  [list [$core xMin] R180] \
  [list [expr {$middle - $gap / 2 - $bank_width}] MX] \
  [list [expr {$middle + $gap / 2}] R180] \
  [list [expr {[$core xMax] - $bank_width}] MX]]

# Try three banks a column, stacked down from the north edge
# The south band under the columns is left for the queue, pick, sequencer and FIFO.
foreach entry $banks {
  lassign $entry index inst
  lassign [lindex $columns [expr {$index / 3}]] x orientation
  set x [expr {round(double($x) / $site_width) * $site_width}]
  set y [expr {[$core yMax] - (($index % 3) + 1) * $bank_height}]
  $inst setPlacementStatus NONE
  $inst setOrient $orientation
  $inst setLocation $x $y
}

# Measure the pins of each placed bank
# Every pin is on M4. Signal pins lie along one side edge, and the supply rails
# run across the bank, the VSS rail flush with one end.
set pin_of {}
set end_clearance $bank_height
foreach entry $banks {
  lassign $entry index inst
  set box [$inst getBBox]
  set signal_pins {}
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m4} {
          utl::error FLW 904 "Bank pin [[$iterm getMTerm] getName] is not on M4"
        }
      }
    }
    set pin [$iterm getBBox]
    set end_clearance [expr {min($end_clearance, [$box yMax] - [$pin yMax], [$pin yMin] - [$box yMin])}]
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend signal_pins $pin
    }
  }
  set phases {}
  set pin_left [$box xMax]
  set pin_right [$box xMin]
  foreach pin $signal_pins {
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lappend phases [expr {($centre - $m4_origin) % $m4_pitch}]
    set pin_left [expr {min($pin_left, [$pin xMin])}]
    set pin_right [expr {max($pin_right, [$pin xMax])}]
  }
  set phases [lsort -unique -integer $phases]
  if {[llength $phases] != 1} {
    utl::error FLW 905 "Pins of bank $index lie at [llength $phases] offsets to the M4 tracks"
  }
  dict set pin_of $index [dict create phase [lindex $phases 0] \
    left [expr {$pin_left - [$box xMin]}] right [expr {$pin_right - [$box xMin]}] \
    east [expr {$pin_left > ([$box xMin] + [$box xMax]) / 2}]]
}

# Stack the banks apart by the M4 spacing of their supply rails
# The VSS rail of a bank ends flush with its edge, against the obstruction of
# the bank next to it, so the two keep the wide-metal spacing of M4. The gap is
# a whole number of M4 pitches, so that every bank's pins share one track offset.
set rail_spacing [$m4 getSpacing [$m4 getWidth]]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set width [expr {min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      set rail_spacing [expr {max($rail_spacing, [$m4 getSpacing $width])}]
    }
  }
}
set stack_gap [expr {max(0, $rail_spacing - $end_clearance)}]
set stack_gap [expr {(($stack_gap + $m4_pitch - 1) / $m4_pitch) * $m4_pitch}]
utl::info FLW 906 "Banks stacked [ord::dbu_to_microns $stack_gap] um apart for [ord::dbu_to_microns $rail_spacing] um of M4 spacing"

# Lay out the M5 straps as the power grid will
# pdngen counts the offset to the centre of the first strap of each pair.
lassign $::env(STRIPE_M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
set strap_width [ord::microns_to_dbu $strap_width]
set strap_pitch [ord::microns_to_dbu $strap_pitch]
set strap_start [expr {[$core xMin] + [ord::microns_to_dbu $strap_offset] - $strap_width / 2}]
set strap_end [expr {$strap_start + 2 * $strap_width + [ord::microns_to_dbu $strap_spacing]}]
set strap_clearance [$m5 getSpacing $strap_width]

# Shift each column along the rows, clear of the M5 tracks and straps
# A via from an M5 track onto a bank pin lands its M4 enclosure on the bank's
# obstruction. While the pins were off the M4 tracks such vias were their only
# access, and pins that an M5 track crossed stopped detailed routing with
# DRT-0255. Each column takes the site step, within two cycles of the site and
# track grids, that puts its pin centres farthest from the M5 tracks, with no
# strap pair over or beside the pins. On a tie it moves away from the channel
# that its pins face, so that channel keeps its planned width, and then takes
# the shorter step.
set common $site_width
set other $m5_pitch
while {$other} {
  lassign [list $other [expr {$common % $other}]] common other
}
set steps [expr {2 * $m5_pitch / $common}]
set shift_of {}
foreach column {0 1 2 3} {
  set index [expr {$column * 3}]
  set inst [lindex $banks $index 1]
  set pin [dict get $pin_of $index]
  set x [lindex [$inst getLocation] 0]
  set best {}
  for {set step -$steps} {$step <= $steps} {incr step} {
    set left [expr {$x + $step * $site_width}]
    if {$left < [$core xMin] || $left + $bank_width > [$core xMax]} {
      continue
    }
    set pin_left [expr {$left + [dict get $pin left]}]
    set pin_right [expr {$left + [dict get $pin right]}]
    set cycle [expr {($pin_left - $strap_start) / $strap_pitch}]
    set clear 1
    foreach strap [list [expr {$cycle - 1}] $cycle [expr {$cycle + 1}]] {
      set band_left [expr {$strap_start + $strap * $strap_pitch - $strap_clearance}]
      set band_right [expr {$strap_end + $strap * $strap_pitch + $strap_clearance}]
      if {$pin_right > $band_left && $pin_left < $band_right} {
        set clear 0
      }
    }
    if {!$clear} {
      continue
    }
    set phase [expr {(($pin_left + $pin_right) / 2 - $m5_origin) % $m5_pitch}]
    set distance [expr {min($phase, $m5_pitch - $phase)}]
    set away [expr {[dict get $pin east] ? $step <= 0 : $step >= 0}]
    if {$best eq ""} {
      set best [list $distance $away $step]
      continue
    }
    lassign $best best_distance best_away best_step
    if {$distance > $best_distance || ($distance == $best_distance
        && ($away > $best_away || ($away == $best_away && abs($step) < abs($best_step))))} {
      set best [list $distance $away $step]
    }
  }
  if {$best eq ""} {
    utl::error FLW 907 "No place in the rows keeps column $column clear of the M5 straps"
  }
  dict set shift_of $column [expr {[lindex $best 2] * $site_width}]
}

# Place the banks on their tracks
# Each bank moves down by its pins' offset to the M4 tracks, so that every pin
# is reached along a track.
foreach entry $banks {
  lassign $entry index inst
  set column [expr {$index / 3}]
  lassign [$inst getLocation] x y
  set x [expr {$x + [dict get $shift_of $column]}]
  set y [expr {$y - ($index % 3) * $stack_gap - [dict get $pin_of $index phase]}]
  place_macro -macro_name [$inst getName] -orientation [$inst getOrient] -exact \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  utl::info FLW 903 [format "Bank %d at (%.3f, %.3f) %s, moved %.3f um along the rows" $index \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] \
    [ord::dbu_to_microns [dict get $shift_of $column]]]
}
