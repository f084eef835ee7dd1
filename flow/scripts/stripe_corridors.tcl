# Stripe: M6 corridors kept free for the top
#
# The stripes cover the top's die from the south strip upwards, so every
# horizontal wire of the top would otherwise run in the strip of about 30 um
# under them. Between each two of the stripe's M6 strap pairs, the middle of
# the gap is kept free of the stripe's own wiring by a routing obstruction,
# and the stripe's layout view (flow/scripts/views.tcl) leaves the same
# corridors open to the top, narrowed by STRIPE_CORRIDOR_GUARD on each side so
# that a top wire and a stripe wire never meet at the corridor's edge.
#
# STRIPE_CORRIDOR_KEEP is the width in um that the stripe keeps on each side
# of each strap pair for its own M6 wiring and its vias to the straps. Only
# gaps between two strap pairs inside the core become corridors, across the
# core's width, and of those every STRIPE_CORRIDOR_STEP-th from the south
# edge, where the top's strip lies.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set core [$block getCoreArea]
set keep [ord::microns_to_dbu $::env(STRIPE_CORRIDOR_KEEP)]

# Collect the y spans of the M6 straps across the core
set spans {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m6 || [$box isVia]} {
        continue
      }
      if {[$box getDX] < [$core dx] / 2} {
        continue
      }
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
}
set spans [lsort -integer -index 0 [lsort -unique $spans]]
if {[llength $spans] < 2} {
  utl::error FLW 959 "Found [llength $spans] M6 straps across the stripe's core"
}

# Merge each strap pair and take the gaps between pairs
set merged {}
foreach span $spans {
  lassign $span low high
  if {[llength $merged] && $low <= [lindex $merged end 1] + $keep} {
    lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
  } else {
    lappend merged [list $low $high]
  }
}
set count 0
set width 0
for {set i 1} {$i < [llength $merged]} {incr i $::env(STRIPE_CORRIDOR_STEP)} {
  set low [expr {[lindex $merged [expr {$i - 1}] 1] + $keep}]
  set high [expr {[lindex $merged $i 0] - $keep}]
  if {$high <= $low} {
    continue
  }
  odb::dbObstruction_create $block $m6 [$core xMin] $low [$core xMax] $high
  incr count
  incr width [expr {$high - $low}]
}
utl::info FLW 960 [format "Kept %d M6 corridors free for the top, %.2f um of %.2f um of the core's height" \
  $count [ord::dbu_to_microns $width] [ord::dbu_to_microns [$core dy]]]
