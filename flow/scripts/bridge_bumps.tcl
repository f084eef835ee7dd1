# Bridge bump feed points

# Read the top with its grid
# Run as: openroad -exit -no_splash flow/scripts/bridge_bumps.tcl, with
# BUMP_DB naming a database that holds the grid (the floorplan's will do).
if {![info exists ::env(BUMP_DB)]} {
  puts stderr "Set BUMP_DB to the top's database"
  exit 1
}
read_db $::env(BUMP_DB)
set block [ord::get_db_block]

# Collect the M9 straps of each rail as centre lines
set straps {}
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    utl::error FLW 991 "No net $rail"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      dict lappend straps $rail [list $centre [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}] \
        [expr {([$box xMax] - [$box xMin]) / 1000.0}]]
    }
  }
  if {![dict exists $straps $rail]} {
    utl::error FLW 992 "$rail has no M9 strap"
  }
}

# Lay out the bumps
# Bumps alternate between the rails every 25 um along each row, so each rail's
# bumps stand 50 um apart in a row. Four rows divide the core height evenly,
# about 46 um apart. The array is centred on the die.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_height [expr {([$core yMax] - [$core yMin]) / 1000.0}]
set step 25.0
set columns [expr {int(floor(($die_width - 16.0) / $step)) + 1}]
set first [expr {($die_width - ($columns - 1) * $step) / 2.0}]
set rows 4
set pad 16.0

# Give each bump a point every 2 um along each strap of its rail under the pad
set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$core_bottom + $core_height * (2 * $row + 1) / (2.0 * $rows)}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first + $column * $step}]
    set rail [expr {$column % 2 ? "VSS" : "VDD"}]
    set found 0
    foreach strap [dict get $straps $rail] {
      lassign $strap centre bottom top width
      if {abs($centre - $x) > ($pad - $width) / 2.0} {
        continue
      }
      incr found
      for {set offset -7.0} {$offset <= 7.0} {set offset [expr {$offset + 2.0}]} {
        set point_y [expr {$y + $offset}]
        if {$point_y >= $bottom && $point_y <= $top} {
          dict lappend points $rail [format {["M9", %.3f, %.3f]} $centre $point_y]
        }
      }
    }
    if {!$found} {
      utl::error FLW 993 "No $rail strap lies under the bump at ([format %.1f $x], [format %.1f $y])"
    }
    dict incr bumps $rail
  }
}

# Print the points as the sign-off configuration's power sources
foreach rail {VDD VSS} {
  puts "# $rail: [dict get $bumps $rail] bumps, [llength [dict get $points $rail]] points"
  puts "sources.$rail = \["
  set line {}
  foreach point [dict get $points $rail] {
    lappend line $point
    if {[llength $line] == 4} {
      puts "  [join $line {, }],"
      set line {}
    }
  }
  if {[llength $line]} {
    puts "  [join $line {, }],"
  }
  puts "\]"
}
