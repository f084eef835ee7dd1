# Stripe on-chip variation

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the banks by 10%
# They have a typical view only, so their arcs and checks take 10% each way.
set banks [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $banks
set_timing_derate -late 1.10 -cell_delay $banks
set_timing_derate -early 1.10 -cell_check $banks
set_timing_derate -late 1.10 -cell_check $banks
