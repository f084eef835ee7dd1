# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  utl::error FLW 921 "No scan_en port"
}
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# Replace every DFFHQN with the SDFH of the same drive and threshold
# The masters differ in their pins, so each flip-flop is rebuilt under its own
# name and reconnected. SI is left open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master_name -> drive threshold]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "No scan flip-flop for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 923 "Swapped $swapped flip-flops for scan flip-flops"

# Move every clock gate's test enable from its tie cell to scan_en
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable

  # Remove the tie cell that drove only this pin
  if {$tie_net eq "NULL"} {
    continue
  }
  set remaining [$tie_net getITerms]
  if {[llength $remaining] != 1} {
    continue
  }
  set tie [[lindex $remaining 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
utl::info FLW 924 "Connected [llength $gates] clock gates to scan_en"
