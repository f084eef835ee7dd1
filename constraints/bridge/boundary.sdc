# Bridge drivers and loads

# Drive every input, clocks included, as the PHY and the board do
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Load the pixel bus with the transmitter's input, the others with a tester pin
set_load 10 [get_ports {pix_valid pix_line* pix_col* pix_data*}]
set_load 5 [get_ports {ring_out_valid ring_out_data* scan_out*}]
