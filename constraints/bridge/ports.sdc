# Bridge port budgets

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Budget the link from the adjacent PHY
set link [get_ports {link_valid link_start link_data*}]
set_input_delay {*}$core_clock -max 375 $link
set_input_delay {*}$core_clock -min 0 $link

# Budget the pixel bus to the transmitter across the die
set pixels [get_ports {pix_valid pix_line* pix_col* pix_data*}]
set_output_delay {*}$core_clock -max 470 $pixels
set_output_delay {*}$core_clock -min 0 $pixels

# Budget the register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_clock -max 4500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Bound the reset pins and the tearing pulse
# Each gets an arrival at its own clock's edge, so the bound below has a start.
set asynchronous [get_ports {rst_n ring_rst_n panel_te}]
set_input_delay {*}$core_clock 0 [get_ports {rst_n panel_te}]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
# These are asynchronous and meet two-flop synchronisers, so they are bounded
# to one core period of wire.
set_max_delay -ignore_clock_latency -from $asynchronous $core_period
# No hold check on them either
set_false_path -hold -from $asynchronous

# Budget the scan chains
# Bit 9s+8 of each stripe's nine and bit 46 are ring_clk chains, the rest are clk chains.
# Each port takes half of its chain's period, as the stripes' ports do.
set core_scan_inputs {}
set ring_scan_inputs {}
set core_scan_outputs {}
set ring_scan_outputs {}
for {set bit 0} {$bit < 57} {incr bit} {
  if {($bit < 36 && $bit % 9 == 8) || $bit == 46} {
    lappend ring_scan_inputs "scan_in\[$bit\]"
    lappend ring_scan_outputs "scan_out\[$bit\]"
  } else {
    lappend core_scan_inputs "scan_in\[$bit\]"
    lappend core_scan_outputs "scan_out\[$bit\]"
  }
}
set core_outside [expr {$core_period / 2.0}]
set ring_outside [expr {$ring_period / 2.0}]
set_input_delay {*}$core_clock -max $core_outside [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_input_delay {*}$ring_clock -max $ring_outside [get_ports $ring_scan_inputs]
set_input_delay {*}$ring_clock -min 0 [get_ports $ring_scan_inputs]
set_output_delay {*}$core_clock -max $core_outside [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_output_delay {*}$ring_clock -max $ring_outside [get_ports $ring_scan_outputs]
set_output_delay {*}$ring_clock -min 0 [get_ports $ring_scan_outputs]

# Budget the scan enable
# It reaches both domains but is timed from clk alone, so its paths into the
# ring domain are held to the crossing bound. It gets a tenth of the period
# outside, because it then crosses the top to every stripe, whose own enable
# tree takes the half that the stripe's budget leaves it.
set_input_delay {*}$core_clock -max [expr {$core_period / 10.0}] [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
