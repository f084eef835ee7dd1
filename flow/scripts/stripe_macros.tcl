# Stripe bank placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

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
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]

# Set the four columns
# Half 0 takes the two west columns and half 1 the two east ones. The west
# column of each pair is turned R180 and the east one MX, so that the pins of
# both face the channel between them and the address and control pins sit at
# the south end of every bank. The two inner columns stand back to back.
set site_width 0.054
set middle [expr {($core_left + $core_right) / 2.0}]
set gap [expr {2 * $::env(MACRO_ROWS_HALO_X)}]
set columns [list \
  [list $core_left R180] \
  [list [expr {$middle - $gap / 2.0 - $bank_width}] MX] \
  [list [expr {$middle + $gap / 2.0}] R180] \
  [list [expr {$core_right - $bank_width}] MX]]

# Place three banks a column, stacked down from the north edge
# The south band under the columns is left for the queue, pick, sequencer and FIFO.
foreach entry $banks {
  lassign $entry index inst
  lassign [lindex $columns [expr {$index / 3}]] x orientation
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {$core_top - (($index % 3) + 1) * $bank_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  utl::info FLW 903 "Bank $index at ([format %.3f $x], [format %.3f $y]) $orientation"
}
