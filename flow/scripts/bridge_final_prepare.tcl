# Bridge before the final report

# Give M8 and M9 a resistance
# The platform leaves both without one, which stops the drop analysis
# (PSM-0021). The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
