# Stripe drivers and loads

# Drive inputs as the top's boundary registers do
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Load outputs with a top register and its short wire
set_load 5 [all_outputs]
