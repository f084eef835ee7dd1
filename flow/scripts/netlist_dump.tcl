# Netlist dump for the revision B patch generator

# Write every instance with its place, then its signal pins, then the ports
proc revb_dump_netlist {path} {
  set block [ord::get_db_block]
  set dump [open $path w]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $dump [join [list I [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getPlacementStatus] [$inst isDoNotTouch]] \t]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      puts $dump [join [list P [$inst getName] [[$iterm getMTerm] getName] [$net getName]] \t]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [string tolower [$bterm getIoType]]
    puts $dump [join [list T [string map {\\ {}} [$bterm getName]] $direction [$net getName]] \t]
  }
  close $dump
}

# Compare the database's logic with the changed synthesis
proc revb_check_netlist {dump_path} {
  revb_dump_netlist $dump_path
  if {[catch {exec $::env(REVB_PYTHON) $::env(REVB_PATCH_SCRIPT) --check --routed $dump_path \
      --synth $::env(REVB_SYNTH) --liberty {*}$::env(SLOW_LIB_FILES) >@ stdout 2>@ stderr}]} {
    utl::error FLW 996 "The patched netlist differs from $::env(REVB_SYNTH)"
  }
}
