# Deliberate bad input for check_vt.tcl
# Swaps two cells in five of a placed stripe to their SLVT twins.
read_db build/stripe/placed.odb
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin]} {
    continue
  }
  incr index
  set master [[ord::get_db] findMaster $twin]
  if {$index % 5 < 2 && $master ne "NULL" && ![$inst isDoNotTouch]} {
    $inst swapMaster $master
    incr swapped
  }
}
puts "slvt_swap: $swapped cells swapped"
file mkdir build/faults
write_db build/faults/stripe_slvt.odb
