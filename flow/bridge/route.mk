# Bridge through the clock tree, routing and finishing
include flow/bridge/config.mk
include flow/bridge/backend.mk
