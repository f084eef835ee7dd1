# Stripe constraints for its views

# Leave out driving cells and derates
# A driving cell would be counted into every arc of the view, and the top
# derates the view's arcs itself.
source constraints/stripe/clocks.sdc
source constraints/stripe/ports.sdc
