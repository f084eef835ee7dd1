# Clock tree database for timing

# Writes the netlist of a database from the clock tree step and its
# parasitics estimated from placement, under ESTIMATE_NAME in CHECK_OUT. The
# parasitics go to SS.spef and FF.spef alike, because the estimate does not
# change with the corner.
set check_name tree-estimate
set database $::env(ESTIMATE_DB)
set name $::env(ESTIMATE_NAME)
set out $::env(CHECK_OUT)
if {![file readable $database]} {
  puts "$check_name: missing input $database"
  puts "$check_name: FAIL"
  exit 1
}
file mkdir $out/$name

# Read the slow cells and the memories
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach threshold {R L SL} {
  foreach file [glob $library_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${threshold}VT_SS_nldm_*.lib*] {
    read_liberty $file
  }
}
foreach memory {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
  read_liberty $library_dir/$memory.lib
}
puts "$check_name: reading $database"
read_db $database

# Estimate the wires as the tree step does
# The tree step charges clock wires at M5's resistance, not at the platform's
# clock wire value, which is about 2.7 times higher.
puts "$check_name: estimating the parasitics of $name"
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out/$name/SS.spef
file copy -force $out/$name/SS.spef $out/$name/FF.spef
write_verilog $out/$name.v
puts "$check_name: wrote $out/$name.v and $out/$name/SS.spef, FF.spef"
