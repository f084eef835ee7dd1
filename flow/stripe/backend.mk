# Stripe clock tree, routing and finishing

# Clock tree
# Timing is repaired in the tree step's own hook, once the port budgets have
# been measured again against the built tree.
export PRE_CTS_TCL = flow/scripts/stripe_cts_prepare.tcl
export POST_CTS_TCL = flow/scripts/stripe_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export STRIPE_SDC = constraints/stripe/flow.sdc

# Repair margins in ps
# Sign-off extracts afresh and times the fast corner alone, which read a few
# ps worse than the flow on other blocks, so hold keeps 10 ps in hand.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
