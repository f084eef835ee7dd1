# Revision B RTL and synthesis

REVB_PATCH := eco/revb.patch
REVB_BUILD := build/revb
REVB_RTL := $(REVB_BUILD)/rtl
REVB_CORES ?= 2

REVB_SOURCES = $(sort $(shell find rtl -type f)) $(REVB_PATCH)
REVB_SUM := $(REVB_BUILD)/rtl.sha256
REVB_STAMP := $(REVB_BUILD)/rtl.done

REVB_STRIPE_FILES = $(patsubst rtl/%,$(REVB_RTL)/%,\
  $(sort $(wildcard rtl/stripe/*.v)) $(sort $(wildcard rtl/common/*.v)))
REVB_STRIPE_WORK := $(REVB_BUILD)/stripe
REVB_STRIPE_FLOW = $(ORFS) NUM_CORES=$(REVB_CORES) DESIGN_CONFIG=flow/stripe/config.mk \
  WORK_HOME=$(REVB_STRIPE_WORK) VERILOG_FILES='$(REVB_STRIPE_FILES)'
REVB_STRIPE_RESULTS := $(REVB_STRIPE_WORK)/results/asap7/stripe/base

.PHONY: revb-rtl revb-synth revb-sources

revb-rtl: $(REVB_STAMP)

# Rewrite the checksum only when rtl/ or the patch changed, so that the copy
# follows content rather than file times
$(REVB_SUM): revb-sources
	@mkdir -p $(REVB_BUILD)
	@sha256sum $(REVB_SOURCES) > $(REVB_SUM).new
	@if cmp -s $(REVB_SUM).new $(REVB_SUM); then rm $(REVB_SUM).new; \
	  else mv $(REVB_SUM).new $(REVB_SUM); fi

revb-sources:

# Patch a fresh copy of rtl/, with no fuzz, and swap it in whole
$(REVB_STAMP): $(REVB_SUM)
	@echo "revb-rtl: copying rtl/ and applying $(REVB_PATCH)"
	rm -rf $(REVB_BUILD)/rtl.new $(REVB_RTL) $(REVB_STAMP)
	mkdir -p $(REVB_BUILD)/rtl.new
	cp -r rtl $(REVB_BUILD)/rtl.new/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(REVB_BUILD)/rtl.new < $(REVB_PATCH)
	mv $(REVB_BUILD)/rtl.new/rtl $(REVB_RTL)
	rmdir $(REVB_BUILD)/rtl.new
	touch $(REVB_STAMP)
	@echo "revb-rtl: $(REVB_RTL) is revision B"

# Synthesize the patched stripe with the stripe's own configuration
revb-synth: revb-rtl
	$(REVB_STRIPE_FLOW) synth
	cp -p $(REVB_STRIPE_RESULTS)/1_2_yosys.v $(REVB_STRIPE_WORK)/synth.v
	python3 eco/netlist_delta.py build/stripe/synth.v $(REVB_STRIPE_WORK)/synth.v \
	  > $(REVB_STRIPE_WORK)/synth_delta.txt
	cat $(REVB_STRIPE_WORK)/synth_delta.txt

# Write revision B's sign-off configurations from revision A's, or compare them
.PHONY: revb-configs revb-configs-check

revb-configs:
	python3 scripts/revb_configs.py

revb-configs-check:
	python3 scripts/revb_configs.py --check
