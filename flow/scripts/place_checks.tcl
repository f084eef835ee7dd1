# Placement checks

# Read the flow constraints again and stop on a name that matches nothing
utl::redirectStringBegin
read_sdc $::env(FLOW_SDC)
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp {not found} $messages]} {
  utl::error FLW 981 "A constraint in $::env(FLOW_SDC) matches nothing"
}

# Stop on an unconstrained endpoint or any other gap in the constraints
if {![check_setup -verbose]} {
  utl::error FLW 982 "The constraints leave paths untimed"
}

# Stop on a macro off the core or over another
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 983 "Macro [$macro getName] is not fixed inside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]
        && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 984 "Macros [$macro getName] and [$other getName] overlap"
    }
  }
}

# Tie the supplies of cells added by repair, and stop on any supply pin left on no net
# global_connect skips dont_touch cells, which must be tied when they are made.
global_connect
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  utl::error FLW 986 "[llength $open_pins] supply pins are on no net: [lrange $open_pins 0 4]"
}

# Stop on a scan port that meets a cell other than a buffer
# A hardened block at the top has its own port buffers inside.
set bare_ports {}
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      lappend bare_ports [$bterm getName]
      break
    }
  }
}
if {[llength $bare_ports]} {
  utl::error FLW 987 "[llength $bare_ports] scan ports have no port buffer: [lrange $bare_ports 0 4]"
}

# Stop on an illegal cell or an unconnected supply
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
utl::info FLW 985 "Constraints, macros, placement and supplies checked"
