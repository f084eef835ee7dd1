# Stripe through the clock tree, routing and finishing
include flow/stripe/config.mk
include flow/stripe/backend.mk
