# Stripe clock tree, routing and finishing

# Clock tree
# Timing is repaired in the tree step's own hook, once the port budgets have
# been measured again against the built tree.
export PRE_CTS_TCL = flow/scripts/stripe_cts_prepare.tcl
export POST_CTS_TCL = flow/scripts/stripe_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export STRIPE_SDC = constraints/stripe/flow.sdc

# Repair margins in ps
# Extraction after routing read hold up to about 17 ps worse at the fast
# corner than the global route estimate. The repair at global route asks for
# 20 ps, which the resizer met only to about 10 ps, and the hold repair on the
# routed database takes the rest.
# The tree step repairs to 5 ps, because most of its hold buffers go on scan
# links between leaf clusters, and at 10 ps it runs into the resizer's buffer
# limit.
export HOLD_SLACK_MARGIN = 20
export STRIPE_CTS_HOLD_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# Final report
export POST_FINAL_REPORT_TCL = flow/scripts/stripe_final.tcl

# Hold repair on the routed database, in ps
# Flat timing at the top reads hold inside a block a few ps worse than the
# block alone, so the repair keeps 5 ps in hand.
export STRIPE_ECO_HOLD_MARGIN = 5

# Streaming
# The banks have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
