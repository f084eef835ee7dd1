# Display bridge implementation

SHELL := /bin/bash
JOBS ?= 8
export TMPDIR ?= /tmp

.PHONY: all ci signoff bench sweep cases model clean images check-vt

all: ci

include flow/flow.mk
-include tb/tb.mk
-include scripts/checks.mk
-include model/murphi/model.mk
-include flow/handoff.mk
-include eco/revb.mk
-include flow/stripe/revb.mk
-include tb/lockstep.mk
-include tb/revb/revb.mk

# Regenerate the bench's cases from the reference model
cases:
	python3 -m model.cases

# Run the bench on the RTL
bench:
	signoff run signoff/bridge.toml --only lock,design,bench -j $(JOBS) --out build/checks/bench

# Show throughput at the three FIFO depths
sweep:
	bash scripts/fifo_depth_sweep.sh

# Checks of every landing
ci:
	bash scripts/ci.sh

# Rebuild every level to GDS and sign each off, with the project's own checks
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf build/*

# Hold each placed level to the SLVT limit
VT_LEVELS ?= stripe bridge

check-vt:
	status=0; for level in $(VT_LEVELS); do \
	  CHECK_DB=$$level=build/$$level/placed.odb openroad -no_splash -exit scripts/check_vt.tcl || status=1; \
	done; exit $$status

# Layout pictures of the placed levels for runs/
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl

images:
	mkdir -p build/images
	IMAGE_DB=build/stripe/placed.odb IMAGE_FILE=build/images/stripe.png IMAGE_PIXELS=1600 $(IMAGE_RUN)
	IMAGE_DB=build/bridge/placed.odb IMAGE_FILE=build/images/bridge.png IMAGE_PIXELS=4000 $(IMAGE_RUN)
	convert build/images/stripe.png -resize 400x -colors 64 runs/stripe_placed.png
	convert build/images/bridge.png -resize 1000x -colors 64 runs/bridge_placed.png
