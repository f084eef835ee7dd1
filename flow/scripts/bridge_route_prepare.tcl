# Bridge before global routing

# Derate every layer by 15%
# All horizontal wiring of the top runs in the south strip, since the stripes
# block M2 to M6, and at the platform's 25% the strip overflows on M6.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

# Route the clock trees on M4 to M7
# The tree was built and repaired with its wires estimated on M5. Routed on M2
# and M3, its arrivals move enough to break hold again at hundreds of
# endpoints.
set_routing_layers -clock M4-M7
