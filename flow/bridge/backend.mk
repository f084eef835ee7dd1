# Bridge clock tree, routing and finishing

# Clock tree
# Timing is repaired in the tree step's own hook, once the stripes' branch,
# the memories' chains and the register tree's delay are in place and the port
# budgets have been measured again against them.
export PRE_CTS_TCL = flow/scripts/bridge_cts_prepare.tcl
export POST_CTS_TCL = flow/scripts/bridge_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BRIDGE_SDC = constraints/bridge/flow.sdc

# Repair margins in ps
# The tree step repairs hold to 10 ps. At 20 ps its repair gave up on one
# scan link and undid every buffer (RSZ-0064).
# Global routing repairs only true hold misses. The routed clock moves hold
# at about 500 endpoints by up to 10 ps, and repairing them all there, where
# each buffer is routed again, took over half an hour. What is left within
# 5 ps is repaired on the routed and extracted database.
export BRIDGE_CTS_HOLD_MARGIN = 10
export HOLD_SLACK_MARGIN = 0
export SETUP_SLACK_MARGIN = 0

# Global route
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/bridge_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/bridge_report.tcl

# Finishing
# The stripe's own layout is merged into the top's GDS.
export STRIPE_GDS ?= build/stripe/final.gds
export ADDITIONAL_GDS = $(STRIPE_GDS)
export PRE_FINAL_REPORT_TCL = flow/scripts/bridge_final_prepare.tcl
export POST_FINAL_REPORT_TCL = flow/scripts/bridge_final.tcl

# Hold repair on the routed database, in ps
# Flat timing reads hold inside a stripe a few ps worse than its view, and
# the top's own paths keep the same 5 ps in hand.
export BRIDGE_ECO_HOLD_MARGIN = 5
