# ASAP7 cell models for simulation

set platform $::env(FLOW_HOME)/platforms/asap7
set output $::env(MODEL_FILE)

# Convert the functions of every slow-corner library
# Clock gates are described by a state table, which read_liberty skips; their
# models are written by hand in tb/cells/asap7_icg.v.
set libraries {}
foreach threshold {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "cell_models: expected one $group $threshold library, found [llength $found]"
    }
    lappend libraries [lindex $found 0]
  }
}
yosys read_liberty -ignore_miss_func {*}$libraries
yosys opt_clean -purge
yosys write_verilog -noattr $output

# Add empty modules for taps, fillers and decaps, which have no function
set physical {}
foreach threshold {R L SL} {
  set lef [open $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef]
  set macro ""
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      set macro $name
    } elseif {$macro ne "" && [regexp {^\s*CLASS\s+CORE\s+(WELLTAP|SPACER|ENDCAP)} $line]} {
      lappend physical $macro
    }
  }
  close $lef
}
set file [open $output a]
foreach macro $physical {
  puts $file "module $macro;\nendmodule"
}
close $file
puts "cell_models: [llength $libraries] libraries and [llength $physical] physical cells in $output"
