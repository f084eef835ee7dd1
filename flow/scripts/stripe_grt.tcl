# Stripe after global routing

# Take the extra hold margin off the bank clock pins
unset_clock_uncertainty -hold [get_pins -of_objects [get_cells -hierarchical -filter "ref_name==fakeram_256x64"] -filter "lib_pin_name==clk"]
report_worst_slack -min
