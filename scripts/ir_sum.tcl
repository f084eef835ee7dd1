# Static IR drop of both levels

package require json

set limit 3.0
set stripe_report [expr {[info exists ::env(IR_STRIPE_REPORT)] ? $::env(IR_STRIPE_REPORT) : "build/signoff/stripe/report.json"}]
set bridge_report [expr {[info exists ::env(IR_BRIDGE_REPORT)] ? $::env(IR_BRIDGE_REPORT) : "build/signoff/bridge/report.json"}]
set failures 0

proc fail {text} {
  global failures
  puts "ir-sum: $text: FAIL"
  incr failures
}

# Read each rail's drop from a level's sign-off report
proc rails {level path} {
  if {![file readable $path]} {
    fail "$level: missing input $path"
    return {}
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {[catch {json::json2dict $text} report]} {
    fail "$level: $path is not JSON"
    return {}
  }
  if {![dict exists $report top] || [dict get $report top] ne $level} {
    fail "$level: $path is not a report of $level"
    return {}
  }
  if {![dict exists $report checks ir status]} {
    fail "$level: $path has no ir check"
    return {}
  }
  set check [dict get $report checks ir]
  set status [dict get $check status]
  if {$status ni {pass fail}} {
    set reason ""
    foreach item [dict get $check items] {
      append reason " [dict get $item text]"
    }
    fail "$level: the ir check did not measure ($status):$reason"
    return {}
  }
  set drops {}
  foreach item [dict get $check items] {
    set name [dict get $item name]
    set text [dict get $item text]
    if {![regexp {^drop/(\S+)$} $name -> rail] || ![regexp {^([0-9.eE+-]+) %} $text -> percent]
        || ![string is double -strict $percent]} {
      fail "$level: unparsed ir item $name: $text"
      continue
    }
    dict set drops $rail $percent
    puts "ir-sum: $level $rail: $text"
  }
  if {[dict size $drops] == 0} {
    fail "$level: no rail in the ir check"
    return {}
  }

  # Hold the items to the level's own figure
  if {![dict exists $check figures ir_drop_pct value]} {
    fail "$level: no ir_drop_pct figure"
  } else {
    set worst [tcl::mathfunc::max {*}[dict values $drops]]
    set figure [dict get $check figures ir_drop_pct value]
    if {abs($worst - $figure) > 0.001 * max(1.0, $figure)} {
      fail "$level: worst rail $worst % differs from ir_drop_pct $figure %"
    }
  }
  return $drops
}

puts "ir-sum: reading $stripe_report and $bridge_report"
set stripe [rails stripe $stripe_report]
set bridge [rails bridge $bridge_report]

# Add the levels rail by rail
if {[dict size $stripe] && [dict size $bridge]} {
  foreach rail [lsort -unique [concat [dict keys $stripe] [dict keys $bridge]]] {
    if {![dict exists $stripe $rail] || ![dict exists $bridge $rail]} {
      fail "$rail is measured in one level only"
      continue
    }
    set sum [expr {[dict get $stripe $rail] + [dict get $bridge $rail]}]
    set text [format "%s: stripe %.3f %% + bridge %.3f %% = %.3f %%, at most %.1f %%" \
      $rail [dict get $stripe $rail] [dict get $bridge $rail] $sum $limit]
    if {$sum <= $limit} {
      puts "ir-sum: $text: pass"
    } else {
      fail $text
    }
  }
}

if {$failures} {
  puts "ir-sum: $failures failed"
  puts "ir-sum: FAIL"
  exit 1
}
puts "ir-sum: PASS"
