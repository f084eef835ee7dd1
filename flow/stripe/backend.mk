# Stripe clock tree, routing and finishing

# Clock tree
# Timing is repaired in the tree step's own hook, once the port budgets have
# been measured again against the built tree.
export PRE_CTS_TCL = flow/scripts/stripe_cts_prepare.tcl
export POST_CTS_TCL = flow/scripts/stripe_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export STRIPE_SDC = constraints/stripe/flow.sdc

# Repair margins in ps
# Sign-off extracts afresh and times each corner alone, so hold repair keeps
# 5 ps in hand. Most hold buffers go on scan links between leaf clusters,
# which lose about 15 ps to derates on the clock branches that they do not
# share.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# Final report
export POST_FINAL_REPORT_TCL = flow/scripts/stripe_final.tcl
