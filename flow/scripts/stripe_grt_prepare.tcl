# Stripe before global routing

# Ask more hold margin at the bank pins
# Their hold slack dropped up to 13 ps more than at any flip-flop between the
# global route estimate and the extraction after routing, so the bank clock
# pins get that much more hold uncertainty for the repair here. The global
# route hook takes it off again before the constraints are written.
set bank_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name==fakeram_256x64"] -filter "lib_pin_name==clk"]
if {[llength $bank_clocks] != 12} {
  utl::error FLW 991 "Expected 12 bank clock pins, found [llength $bank_clocks]"
}
set_clock_uncertainty -hold [expr {8.0 + $::env(STRIPE_BANK_HOLD_EXTRA)}] $bank_clocks
