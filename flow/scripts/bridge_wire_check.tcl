# Layout check of the threshold swaps

source [file join [file dirname [info script]] bridge_wire_sum.tcl]

# Read both databases
proc bridge_read_block {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  return [[$database getChip] getBlock]
}
set source [bridge_read_block $::env(BRIDGE_WIRE_SOURCE)]
set result [bridge_read_block $::env(BRIDGE_WIRE_RESULT)]
puts "bridge_wire_check: $::env(BRIDGE_WIRE_RESULT) against $::env(BRIDGE_WIRE_SOURCE)"

# Compare every cell's place and function
# Only the threshold suffix of a cell's master may differ.
set pattern {_ASAP7_75t_(R|L|SL)$}
set errors 0
set swapped 0
if {[llength [$source getInsts]] != [llength [$result getInsts]]} {
  utl::warn FLW 1131 "[llength [$result getInsts]] cells against [llength [$source getInsts]]"
  incr errors
}
foreach inst [$source getInsts] {
  set name [$inst getName]
  set other [$result findInst $name]
  if {$other eq "NULL"} {
    utl::warn FLW 1131 "Cell $name is missing"
    incr errors
    continue
  }
  set before [[$inst getMaster] getName]
  set after [[$other getMaster] getName]
  if {[regsub $pattern $before {}] ne [regsub $pattern $after {}]} {
    utl::warn FLW 1132 "Cell $name changed from $before to $after"
    incr errors
  } elseif {$before ne $after} {
    incr swapped
  }
  if {[$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient]} {
    utl::warn FLW 1132 "Cell $name moved"
    incr errors
  }
}

# Compare every net's wires
set nets 0
foreach net [$source getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set other [$result findNet [$net getName]]
  if {$other eq "NULL" || [bridge_wire_sum $net] ne [bridge_wire_sum $other]} {
    utl::warn FLW 1133 "The wires of net [$net getName] differ"
    incr errors
    continue
  }
  incr nets
}

if {$errors} {
  puts "bridge_wire_check: $errors differences: FAIL"
  exit 1
}
puts "bridge_wire_check: $swapped cells swapped, $nets nets with the same wires, no cell moved: PASS"
