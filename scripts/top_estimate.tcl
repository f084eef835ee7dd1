# Placed top for flat timing

# Stand-in for the routed top: writes its netlist and parasitics estimated
# from placement. ESTIMATE_DB names the placed database, CHECK_OUT the folder.
set database $::env(ESTIMATE_DB)
set out $::env(CHECK_OUT)
if {![file readable $database]} {
  puts "top_estimate: missing input $database"
  puts "top_estimate: FAIL"
  exit 1
}
file mkdir $out

# Read the slow cells and the memories
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach threshold {R L SL} {
  foreach file [glob $library_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${threshold}VT_SS_nldm_*.lib*] {
    read_liberty $file
  }
}
foreach memory {fakeregfile_64x64 fakeram7_128x64} {
  read_liberty $library_dir/$memory.lib
}
read_db $database

# Estimate the wires with the platform's layer values
puts "top_estimate: estimating the parasitics of $database"
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $out/bridge_estimated.spef
write_verilog $out/bridge_estimated.v
puts "top_estimate: wrote $out/bridge_estimated.v and bridge_estimated.spef"
