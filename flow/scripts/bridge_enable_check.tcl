# Bridge clock gate enables

# Report the ten worst enables and stop on a miss
# A gate fed from a tap clocks ahead of the registers that launch its enable,
# by its own stage and its leaf's levels, so its enables are held at every
# stage of the structure. The slow corner sets every worst setup slack here.
set enables {}
foreach gate [get_cells * -filter "ref_name =~ ICG*"] {
  set pin [get_pins [get_full_name $gate]/ENA]
  set slack [expr {[get_property $pin slack_max] * [sta::unit_scale time] * 1e12}]
  set clock [get_property [get_pins [get_full_name $gate]/CLK] arrival_max_rise]
  lappend enables [list $slack [get_full_name $gate] $clock]
}
if {![llength $enables]} {
  utl::error FLW 990 "No clock gate found"
}
set enables [lsort -real -index 0 $enables]
foreach enable [lrange $enables 0 9] index {1 2 3 4 5 6 7 8 9 10} {
  if {$enable eq ""} {
    break
  }
  lassign $enable slack gate clock
  utl::info FLW 991 [format "%s: enable %d, %+.1f ps into %s, gate clocked at %.1f ps" \
    $::enable_stage $index $slack $gate $clock]
}
# Only the clock tree and global route stop on a miss. The routed database
# ahead of its repairs reports its enables alone: it misses setup elsewhere
# too, which the routed repairs are there to mend, and sign-off judges the
# result.
set worst [lindex $enables 0 0]
if {$worst < 0} {
  set message [format "%s: a clock gate enable misses setup by %.1f ps" $::enable_stage [expr {-$worst}]]
  if {[info exists ::enable_report_only] && $::enable_report_only} {
    utl::warn FLW 1000 $message
  } else {
    utl::error FLW 992 $message
  }
}
