# Stripe port budgets

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Split each period in half
# Every port meets a register of the top beside the stripe, so each side of
# the boundary gets half of the period.
set core_outside [expr {$core_period / 2.0}]
set ring_outside [expr {$ring_period / 2.0}]

# Budget the core reset, writes, requests and grants
set core_inputs [get_ports {rst_n ring_rst_core wr_valid wr_last wr_skip wr_band* wr_addr* wr_data* rq_valid rq_seam rq_addr* rq_words* grant_valid grant_words*}]
set_input_delay {*}$core_clock -max $core_outside $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs

# Budget the credits, part count and pixel words
set core_outputs [get_ports {wr_credit part_done* rq_credit out_valid out_data*}]
set_output_delay {*}$core_clock -max $core_outside $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Budget the ring reset and ring bytes
set ring_inputs [get_ports {ring_rst_n core_rst_ring ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_clock -max $ring_outside $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_clock -max $ring_outside $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Budget scan chains 0 to 7 on clk and chain 8 on ring_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -max $core_outside $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_input_delay {*}$ring_clock -max $ring_outside [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -max $core_outside $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_output_delay {*}$ring_clock -max $ring_outside [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# Budget the scan enable
# It reaches both domains but is timed from clk alone. Its paths into the ring
# domain are then held to the crossing bound, which the port's half period meets.
set_input_delay {*}$core_clock -max $core_outside [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
