# Synthesis with clock gating

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep cells that only repair may place out of synthesis
# The platform's dont-use list reaches placement and repair as well, so a
# threshold kept for repair is barred here alone.
if {[env_var_exists_and_non_empty SYNTH_DONT_USE]} {
  foreach cell $::env(SYNTH_DONT_USE) {
    lappend lib_dont_use_args -dont_use $cell
    lappend abc_args -dont_use $cell
  }
}

# Keep hardened blocks as black boxes
if {[env_var_exists_and_non_empty SYNTH_BLACKBOXES]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    if {[llength [tee -q -s result.string select -list-mod $module]]} {
      blackbox $module
    }
  }
}

# Elaborate and flatten
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

# Drop assertions and prints
chformal -remove
delete t:\$print
opt -purge

# Name flip-flops after their registers
splitnets
yosys rename -wire t:*DFF*

# Gate register groups that share an enable
# SE is tied low here and moved to scan_en by the scan swap after floorplan.
set gate_cell ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
tee -o $::env(REPORTS_DIR)/synth_clockgate.txt \
  clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Map flip-flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# Map logic
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# Map constants and pass-through wires
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and check
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
