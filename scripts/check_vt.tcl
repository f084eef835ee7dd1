# Threshold flavour check
# Holds one level's placed or routed database to the SLVT limit of 28% of its
# standard cells. CHECK_DB names LEVEL=DATABASE.
set limit 28.0
set failures 0

foreach pair [list $::env(CHECK_DB)] {
  lassign [split $pair =] level path
  if {![file exists $path]} {
    puts "check_vt: $level: no database at $path: FAIL"
    incr failures
    continue
  }
  read_db $path
  set block [ord::get_db_block]

  # Count standard cells by flavour, taps and fill aside
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      puts "check_vt: $level: unknown flavour of [$master getName]: FAIL"
      incr failures
      continue
    }
    dict incr counts $flavour
    incr total
  }
  if {$total == 0} {
    puts "check_vt: $level: no standard cells: FAIL"
    incr failures
  } else {
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
    puts [format "check_vt: %s: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%, at most %.0f%%): %s" \
      $level $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $limit $verdict]
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
}

if {$failures} {
  puts "check_vt: $failures failed"
  exit 1
}
puts "check_vt: $level passes"
