# Net routes from text

# Count a wire's shapes with its patches
# bridge_wire_sum walks the paths only and misses the router's patch
# rectangles. Each patch is one entry of odb's opcode 14 followed by three
# operands, holding its four offsets.
proc bridge_route_sum {net} {
  set sum [bridge_wire_sum $net]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $sum
  }
  set rects 0
  set offsets 0
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      incr rects
      set offsets [expr {$offsets + [$wire getData $index] + 3 * [$wire getData [expr {$index + 1}]] \
        + 5 * [$wire getData [expr {$index + 2}]] + 7 * [$wire getData [expr {$index + 3}]]}]
    }
  }
  return "$sum $rects $offsets"
}

# Build wires from the steps that bridge_def_net_routes.py writes
# The file is read line by line and split on blanks, because net names hold
# brackets and backslashes.
proc bridge_read_routes {block file} {
  set tech [[$block getDb] getTech]
  set encoder [odb::dbWireEncoder]
  set net "NULL"
  set begun 0
  set count 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set fields [split $line " "]
    set step [lindex $fields 0]
    if {$step eq "net"} {
      if {$begun} {
        $encoder end
      }
      set begun 0
      set name [string range $line 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 1105 "Routed net $name is not in the design"
      }
      if {[$net getWire] ne "NULL" || [$net isSpecial]} {
        utl::error FLW 1106 "Routed net $name already has wires"
      }
      incr count
      continue
    }
    if {$net eq "NULL" || (!$begun && $step ne "path")} {
      utl::error FLW 1107 "Route step before a net or path in $file: $line"
    }
    switch $step {
      path {
        lassign $fields step layer_name type
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
          utl::error FLW 1108 "Unknown layer $layer_name on net [$net getName]"
        }
        if {!$begun} {
          $encoder begin [odb::dbWire_create $net]
          set begun 1
        }
        $encoder newPath $layer $type
      }
      point {
        $encoder addPoint [lindex $fields 1] [lindex $fields 2]
      }
      ext {
        $encoder addPoint [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
      }
      via {
        set via [$tech findVia [lindex $fields 1]]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia [lindex $fields 1]]
          if {$via eq "NULL"} {
            utl::error FLW 1109 "Unknown via [lindex $fields 1] on net [$net getName]"
          }
          $encoder addVia $via
        }
      }
      rect {
        $encoder addRect {*}[lrange $fields 1 4]
      }
      default {
        utl::error FLW 1110 "Unknown route step on net [$net getName]: $line"
      }
    }
  }
  close $stream
  if {$begun} {
    $encoder end
  }
  return $count
}
