# Display bridge implementation

SHELL := /bin/bash
JOBS ?= 8
export TMPDIR ?= /tmp

.PHONY: all ci bench sweep cases model signoff clean

all: ci

include flow/flow.mk
-include model/murphi/model.mk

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

# Whole sign-off of both levels
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf build/*
