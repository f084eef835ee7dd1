# Hand-off views of both revisions

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 1
HANDOFF_REVISIONS ?= reva revb
HANDOFF_LEVELS = stripe bridge
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(HANDOFF_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Sources of each revision
# They are named by absolute path, so that a hand-off never runs the
# stripe-views rule of flow.mk. The views must stay those that the top was
# built and signed off on, even where a script is newer than they are.
handoff_source_reva_stripe = $(abspath build/stripe)
handoff_source_reva_bridge = $(abspath build/bridge)
handoff_views_reva = $(abspath build/stripe/views)
handoff_source_revb_stripe = $(abspath build/stripe_revb)
handoff_source_revb_bridge = $(abspath build/bridge_revb)
handoff_views_revb = $(abspath build/stripe_revb/views)

handoff_finals = $(foreach kind,odb v gds spef,$(handoff_source_$(1)_$(2))/final.$(kind))
handoff_stripe_views = $(handoff_views_$(1))/stripe.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(handoff_views_$(1))/stripe_$(corner).lib)

# Views of a level, relative to its revision's folder
handoff_files = $(1)/$(1).odb $(1)/$(1).v $(1)/$(1).gds $(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib $(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)/$(1)_$(mode).sdc)
handoff_revision_files = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

.PHONY: handoff handoff-reva handoff-revb handoff-check

handoff: handoff-reva handoff-revb

handoff-reva handoff-revb: handoff-%: $(HANDOFF_DIR)/%/manifest.txt

# Constraints of each level's timing views
handoff_view_sdc_stripe = constraints/stripe/abstract.sdc
handoff_view_sdc_bridge = constraints/bridge/clocks.sdc constraints/bridge/ports.sdc

# Measure the flip-flop clock arrivals of a revision's views, flat
# One session a level and corner, in sta, which links the stripe's netlist below
# the top. A session that fails leaves no record, and the check then fails.
HANDOFF_STA = $(abspath $(FLOW_HOME)/../tools/install/OpenROAD/bin/sta)
HANDOFF_SRAM_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeregfile_64x64.lib fakeram7_128x64.lib fakeram_256x64.lib)
handoff_arrivals = $(HANDOFF_DIR)/work/$(1)/arrivals
handoff_measure = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_ORFS) DESIGN_CONFIG=flow/$(level)/config.mk WORK_HOME=$(HANDOFF_DIR)/work/$(1) OPENROAD_EXE=$(HANDOFF_STA) \
    HANDOFF_LEVEL=$(level) HANDOFF_CORNER=$(corner) HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) \
    HANDOFF_SRAM_LIBS='$(HANDOFF_SRAM_LIBS)' HANDOFF_VIEW_SDC='$(handoff_view_sdc_$(level))' \
    HANDOFF_ARRIVALS=$(call handoff_arrivals,$(1))/$(level)_$(corner).txt \
    RUN_SCRIPT=flow/scripts/handoff_arrivals.tcl RUN_LOG_NAME_STEM=$(level)_arrivals_$(corner) run;)) true;

# Check the views against each other and against the measured arrivals
# The tolerance of the clock tree path arcs is in ps, derived in the Integration
# chapter (Clock tree path arcs).
HANDOFF_ARC_TOLERANCE = 10
HANDOFF_CHECK = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ARC_TOLERANCE=$(HANDOFF_ARC_TOLERANCE) \
  tclsh flow/scripts/handoff_check.tcl
handoff_check_inputs = flow/scripts/handoff_check.tcl flow/scripts/handoff_arrivals.tcl flow/scripts/handoff_arcs.tcl \
  $(handoff_view_sdc_stripe) $(handoff_view_sdc_bridge)

# Check the views of each revision in HANDOFF_REVISIONS as they stand
handoff-check:
	rm -rf $(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_arrivals,$(revision)))
	$(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_measure,$(revision)))
	@status=0; \
	for revision in $(HANDOFF_REVISIONS); do \
	  HANDOFF_REVISION=$$revision HANDOFF_FILES='$(handoff_revision_files)' $(HANDOFF_CHECK) || status=1; \
	done; \
	exit $$status

# One revision: its manifest after every view
define handoff_revision
$(HANDOFF_DIR)/$(1)/manifest.txt: $(addprefix $(HANDOFF_DIR)/$(1)/,$(handoff_revision_files)) $(handoff_check_inputs)
	rm -rf $$@ $(call handoff_arrivals,$(1))
	$$(call handoff_measure,$(1))
	HANDOFF_REVISION=$(1) HANDOFF_FILES='$(handoff_revision_files)' $$(HANDOFF_CHECK)
endef

# One level of one revision: database, netlist, layout, parasitics and constraints
# The third argument holds the flow settings of the level's sessions.
define handoff_level
$(HANDOFF_DIR)/$(1)/$(2)/$(2).odb $(HANDOFF_DIR)/$(1)/$(2)/$(2).v $(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: \
    $(HANDOFF_DIR)/$(1)/$(2)/$(2).%: $(handoff_source_$(1)_$(2))/final.%
	mkdir -p $$(@D)
	cp -p $$< $$@

# Extract each corner in its own session
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.spef: $(handoff_source_$(1)_$(2))/final.odb flow/scripts/handoff_extract.tcl
	mkdir -p $$(@D)
	$$(HANDOFF_ORFS) DESIGN_CONFIG=flow/$(2)/config.mk WORK_HOME=$(HANDOFF_DIR)/work/$(1) $(3) \
	  HANDOFF_DB=$(handoff_source_$(1)_$(2))/final.odb HANDOFF_CORNER=$$* HANDOFF_SPEF=$$@ \
	  RUN_SCRIPT=flow/scripts/handoff_extract.tcl RUN_LOG_NAME_STEM=$(2)_extract_$$* run

# Write each mode's constraints as read on the routed level
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.sdc: $(handoff_source_$(1)_$(2))/final.odb $(handoff_source_$(1)_$(2))/final.spef \
    flow/scripts/handoff_sdc.tcl $(wildcard constraints/$(2)/*.sdc)
	mkdir -p $$(@D)
	$$(HANDOFF_ORFS) DESIGN_CONFIG=flow/$(2)/config.mk WORK_HOME=$(HANDOFF_DIR)/work/$(1) $(3) \
	  HANDOFF_DB=$(handoff_source_$(1)_$(2))/final.odb HANDOFF_PARASITICS=$(handoff_source_$(1)_$(2))/final.spef \
	  HANDOFF_MODE_SDC=constraints/$(2)/$$*.sdc HANDOFF_SDC=$$@ \
	  RUN_SCRIPT=flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=$(2)_sdc_$$* run
endef

# The stripe's own views, as the top was built on them
define handoff_stripe
$(addprefix $(HANDOFF_DIR)/$(1)/stripe/,$(notdir $(call handoff_stripe_views,$(1)))): \
    $(HANDOFF_DIR)/$(1)/stripe/%: $(handoff_views_$(1))/%
	mkdir -p $$(@D)
	cp -p $$< $$@
endef

# The top's views, written as flow/scripts/views.tcl writes the stripe's
# Its flow configuration has no typical corner, so the corner's libraries are
# given here, with the stripe's typical view.
define handoff_top
$(HANDOFF_DIR)/$(1)/bridge/bridge_%.lib: $(handoff_source_$(1)_bridge)/final.odb $(handoff_source_$(1)_bridge)/final.spef \
    $(call handoff_stripe_views,$(1)) flow/scripts/handoff_liberty.tcl flow/scripts/handoff_arcs.tcl $(handoff_view_sdc_bridge)
	mkdir -p $$(@D)
	$$(HANDOFF_ORFS) DESIGN_CONFIG=flow/bridge/config.mk WORK_HOME=$(HANDOFF_DIR)/work/$(1) \
	  STRIPE_VIEWS=$(handoff_views_$(1)) \
	  TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $$$$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(handoff_views_$(1))/stripe_typical.lib' \
	  HANDOFF_DB=$(handoff_source_$(1)_bridge)/final.odb HANDOFF_PARASITICS=$(handoff_source_$(1)_bridge)/final.spef \
	  HANDOFF_VIEW_SDC='$(handoff_view_sdc_bridge)' \
	  HANDOFF_CORNER=$$* HANDOFF_VIEWS=$$(@D) \
	  RUN_SCRIPT=flow/scripts/handoff_liberty.tcl RUN_LOG_NAME_STEM=bridge_liberty_$$* run

$(HANDOFF_DIR)/$(1)/bridge/bridge.lef: $(handoff_source_$(1)_bridge)/final.odb flow/scripts/handoff_lef.tcl
	mkdir -p $$(@D)
	$$(HANDOFF_ORFS) DESIGN_CONFIG=flow/bridge/config.mk WORK_HOME=$(HANDOFF_DIR)/work/$(1) \
	  HANDOFF_DB=$(handoff_source_$(1)_bridge)/final.odb HANDOFF_LEF=$$@ \
	  RUN_SCRIPT=flow/scripts/handoff_lef.tcl RUN_LOG_NAME_STEM=bridge_lef run
endef

$(foreach revision,reva revb,$(eval $(call handoff_revision,$(revision))))
$(foreach revision,reva revb,$(eval $(call handoff_level,$(revision),stripe,)))
$(foreach revision,reva revb,$(eval $(call handoff_level,$(revision),bridge,STRIPE_VIEWS=$(handoff_views_$(revision)))))
$(foreach revision,reva revb,$(eval $(call handoff_stripe,$(revision))))
$(foreach revision,reva revb,$(eval $(call handoff_top,$(revision))))

# Revision A comes from make signoff and is never rebuilt here
$(call handoff_finals,reva,stripe) $(call handoff_finals,reva,bridge) $(call handoff_stripe_views,reva):
	@echo "handoff: $@ is missing; build revision A first (make signoff)"; exit 1

# Revision B comes from its ECO stage
# The top waits for the stripe, so that parallel jobs never run the stripe's
# ECO twice.
$(call handoff_finals,revb,stripe) $(call handoff_stripe_views,revb) &:
	$(MAKE) --no-print-directory stripe-revb-final

$(call handoff_finals,revb,bridge) &: | $(call handoff_finals,revb,stripe) $(call handoff_stripe_views,revb)
	$(MAKE) --no-print-directory bridge-revb-final
