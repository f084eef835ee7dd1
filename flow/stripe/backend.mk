# Stripe clock tree, routing and finishing

# Clock tree
# Timing is repaired in the tree step's own hook, once the port budgets have
# been measured again against the built tree.
export PRE_CTS_TCL = flow/scripts/stripe_cts_prepare.tcl
export POST_CTS_TCL = flow/scripts/stripe_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export STRIPE_SDC = constraints/stripe/flow.sdc

# Bank clocks and scan order after the tree
# Weaker buffers than BUFx12f matched the registers in the tree step's
# estimate but arrived up to 70 ps late at global route, where the wires
# between the bank columns run longer.
export STRIPE_BANK_BUFFERS = BUFx24_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R
# Rise in ps allowed on a link between branches of the tree
export SCAN_ORDER_WINDOW = 10

# Repair margins in ps
# The routed stripe's hold slack at the fast corner is lower than the global
# route estimate by up to about 17 ps at flip-flop pins and 30 ps at bank pins.
# The repair at global route therefore asks for the 5 ps that the routed stripe
# must keep (see the routed repair below) plus 17 ps, and 13 ps more at the
# bank pins; a uniform margin of 35 ps would buffer thousands of scan links
# within a leaf, which keep about 25 ps. A hold buffer that the bank margin
# puts on a bank's write data can cost that path its setup after routing; the
# routed repair below takes it back by threshold swaps and sizing.
# The tree step repairs to 5 ps on placement estimates and leaves the rest to
# global route, which sees its own wires.
export HOLD_SLACK_MARGIN = 22
export STRIPE_BANK_HOLD_EXTRA = 13
export STRIPE_CTS_HOLD_MARGIN = 5
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/stripe_grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/stripe_grt.tcl
export SETUP_SLACK_MARGIN = 0

# Final report
export POST_FINAL_REPORT_TCL = flow/scripts/stripe_final.tcl

# Repair on the routed database, in ps
# Flat timing at the top reads hold inside a block a few ps worse than the
# block alone, so the repair keeps 5 ps in hand. Setup is repaired by
# threshold swaps and sizing alone, to a margin of 20 ps, since any change
# routes every signal net again, and the new routes move the worst setup slack
# by up to about 11 ps.
export STRIPE_ECO_HOLD_MARGIN = 5
export STRIPE_ECO_SETUP_MARGIN = 20
# Slew and capacitance margin in percent
export STRIPE_ECO_SLEW_MARGIN = 10

# Streaming
# The banks have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
