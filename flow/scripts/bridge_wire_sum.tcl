# Wire checksum

# Count a wire's shapes and length, to show that it is unchanged
proc bridge_wire_sum {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "none"
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set count 0
  set sum 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      incr count
      set sum [expr {$sum + [$shape xMin] + 3 * [$shape yMin] + 5 * [$shape xMax] + 7 * [$shape yMax]}]
    }
  }
  return "$count $sum"
}
